#!/usr/bin/env python3
import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"


def pin(connections, name):
    match = re.search(rf"\.{name}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
    return match.group(1).strip() if match else None


def bypass(match, pattern, counter):
    cell, name, connections = match.group(1), match.group(2), match.group(3)
    if not pattern.fullmatch(name.lstrip("\\")):
        return match.group(0)
    data = pin(connections, "D")
    inverted = pin(connections, "QN")
    plain = pin(connections, "Q")
    if data is None or (inverted is None) == (plain is None):
        sys.exit(f"FAIL bypass: {name} ({cell}) has no D pin and exactly one output")
    counter.append(name)
    if inverted:
        return f" {INVERTER} {name} (.A({data} ), .Y({inverted} ));"
    return f" {BUFFER} {name} (.A({data} ), .Y({plain} ));"


def main():
    parser = argparse.ArgumentParser(description="A netlist copy in which one tile instance has some flops "
                                                 "replaced by wires, so its pipeline is one stage short")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--module", required=True, help="tile module")
    parser.add_argument("--instance", required=True, help="tile instance in the top that gets the copy")
    parser.add_argument("--flops", required=True, help="regular expression of the flop instance names")
    parser.add_argument("--out-tile", required=True)
    parser.add_argument("--out-top", required=True)
    args = parser.parse_args()

    renamed = f"{args.module}_bypassed"
    text = open(args.tile_netlist).read()
    module = re.search(rf"^module\s+{args.module}\b.*?^endmodule\s*$", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL bypass: no module {args.module} in {args.tile_netlist}")
    replaced = []
    body = re.sub(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", lambda match: bypass(match, re.compile(args.flops),
                  replaced), module.group(0), flags=re.S | re.M)
    if not replaced:
        sys.exit(f"FAIL bypass: no flop matches {args.flops}")
    body = re.sub(rf"^module\s+{args.module}\b", f"module {renamed}", body, flags=re.M)
    open(args.out_tile, "w").write(body + "\n")

    top, count = re.subn(rf"^(\s*){args.module}(\s+\\?{re.escape(args.instance)}\s)", rf"\1{renamed}\2",
                         open(args.top_netlist).read(), flags=re.M)
    if count != 1:
        sys.exit(f"FAIL bypass: {count} instances named {args.instance} of {args.module}")
    open(args.out_top, "w").write(top)
    print(f"{len(replaced)} flops of {args.instance} bypassed in {renamed}, from {replaced[0]}")


if __name__ == "__main__":
    main()
