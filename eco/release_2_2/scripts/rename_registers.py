#!/usr/bin/env python3
"""Copy a routed netlist with some flops renamed to the registers that they
hold, for the equivalence check of a metal-only change.

Each line of the map names a flop, the register, and 'true' or 'inverted'.
An inverted flop holds the register's complement, so the copy takes the
complement of its D through a new inverter and gives its old QN net the
register's complement again through a second one. The copy is only the
middle step of a proof: it is proved equal to the RTL, and to the netlist.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_registers.py MAP NETLIST COPY")
    map_path, netlist_path, copy_path = sys.argv[1:]
    entries = []
    for line in open(map_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[2] not in ("true", "inverted"):
            sys.exit(f"FAIL rename_registers: cannot read map line {line.strip()!r}")
        entries.append(words)

    text = open(netlist_path).read()
    extra = []
    wires = []
    for flop, register, polarity in entries:
        pattern = re.compile(r"^(\s*)(SDFH\w+)\s+%s\s*\((.*?)\);" % re.escape(flop), re.S | re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"FAIL rename_registers: {flop} found {len(found)} times")
        indent, cell, body = found[0]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if set(pins) != {"CLK", "D", "QN", "SE", "SI"}:
            sys.exit(f"FAIL rename_registers: {flop} has pins {sorted(pins)}")
        if polarity == "inverted":
            data = f"rename_{flop}_d"
            state = f"rename_{flop}_qn"
            wires.append(f"  wire {data};\n  wire {state};\n")
            extra.append(f"  INVx1_ASAP7_75t_L rename_{flop}_in (.A({pins['D']}), .Y({data}));\n"
                         f"  INVx1_ASAP7_75t_L rename_{flop}_out (.A({state}), .Y({pins['QN']}));\n")
            pins["D"] = data
            pins["QN"] = state
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        text = pattern.sub(lambda _: f"{indent}{cell} \\{register} ({connections});", text)
    if extra:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(extra) + text[end:]
        first = re.search(r"^\s*wire\b", text, re.M)
        if not first:
            sys.exit("FAIL rename_registers: no wire declaration in the netlist")
        text = text[:first.start()] + "\n" + "".join(wires).rstrip("\n") + text[first.start():]
    open(copy_path, "w").write(text)
    print(f"rename_registers: {len(entries)} flops renamed in {copy_path}")


if __name__ == "__main__":
    main()
