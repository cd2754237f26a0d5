#!/usr/bin/env python3
import argparse
import re
import sys

# Registers of the broadcasts by level, as patterns on the register name
# without its bit index.
GROUPS = {
    "mac_engine": {
        "feed_wgt": r"u_feeder\.feed_wgt",
        "feed_mode": r"u_feeder\.feed_mode",
        "feed_clear": r"u_feeder\.feed_clear",
    },
    "mac_tile": {
        "wgt_in": r"wgt_in",
        "stage_mode": r"stage_mode",
        "stage_clear": r"stage_clear",
        "stage_first": r"stage_first",
        "last_mode": r"last_mode",
        "accumulators": r"gen_lane\[\d+\]\.u_lane\.acc",
    },
}
FLOP_CELL = re.compile(r"^(SDF|DFF)")


class CountError(Exception):
    pass


def split_name(name):
    """Register name and bit of a flop instance such as \\u_feeder.feed_wgt[5]$_DFFE_PP_."""
    name = name.lstrip("\\").split("$")[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def netlist_flops(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error}")
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CountError(f"no module {module} in {path}")
    return [split_name(name) for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M)
            if FLOP_CELL.match(cell)]


def reference_flops(path, module):
    """Register bits of the RTL as the equivalence reference holds them, one word-level register a cell."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error}")
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CountError(f"no module {module} in {path}")
    flops = []
    for kind, parameters, connections in re.findall(r"\\\$(\w*dff\w*)\s*#\((.*?)\)\s*\S+\s*\((.*?)\);",
                                                    body.group(1), re.S):
        width = re.search(r"\.WIDTH\((?:\d+'d)?(\d+)\)", parameters)
        output = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*\)", connections)
        # A word of a wider register, such as a register behind one clock gate
        # per 16-bit word: Q names a part select, NAME[HI:LO].
        part = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]\s*\)", connections)
        if width and part and not output:
            high, low = int(part.group(2)), int(part.group(3))
            if high - low + 1 != int(width.group(1)):
                raise CountError(f"unread ${kind} cell in {path}: part select of another width: "
                                 f"{connections.strip()[:120]}")
            flops += [(part.group(1).lstrip("\\"), bit) for bit in range(low, high + 1)]
            continue
        if not width or not output:
            raise CountError(f"unread ${kind} cell in {path}: {connections.strip()[:120]}")
        flops += [(output.group(1).lstrip("\\"), bit) for bit in range(int(width.group(1)))]
    if not flops:
        raise CountError(f"no register in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Copies of the broadcast registers in the RTL and netlists")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--reference", required=True, help="the RTL as the equivalence check's reference")
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--routed", required=True)
    args = parser.parse_args()

    try:
        rtl = reference_flops(args.reference, args.level)
        netlists = {kind: netlist_flops(path, args.level)
                    for kind, path in (("synthesized", args.synthesized), ("routed", args.routed))}
    except CountError as error:
        print(f"FAIL broadcast registers: {error}")
        return 1

    failed = False
    for group, pattern in GROUPS[args.level].items():
        counts = [sum(1 for name, _ in rtl if re.fullmatch(pattern, name))]
        text = [f"RTL {counts[0]} bits"]
        for kind, flops in netlists.items():
            bits = [(name, bit) for name, bit in flops if re.fullmatch(pattern, name)]
            counts.append(len(bits))
            copies = max((bits.count(bit) for bit in set(bits)), default=0)
            text.append(f"{kind} {len(bits)} flops for {len(set(bits))} bits, at most {copies} per bit")
        if not all(counts):
            failed = True
        print(f"REGISTERS {args.level} {group}: {', '.join(text)}")
    totals = [len(rtl)] + [len(flops) for flops in netlists.values()]
    print(f"REGISTERS {args.level} all: RTL {totals[0]} bits, synthesized {totals[1]} flops, routed {totals[2]} flops")

    # The flow may duplicate a register on placed timing, so extra copies are
    # reported, not failed. A group that is not found at all fails.
    if failed:
        print(f"FAIL broadcast registers {args.level}: a group has no register in one of the sources")
    elif len(set(totals)) == 1:
        print(f"PASS broadcast registers {args.level}: as many flops as RTL register bits at every stage")
    else:
        print(f"PASS broadcast registers {args.level}: the flops differ in number from the RTL's bits, see above")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
