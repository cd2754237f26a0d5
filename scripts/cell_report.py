#!/usr/bin/env python3
import math
import re
import sys
from collections import Counter

UTILIZATION = 0.58


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    netlist, *lefs = sys.argv[1:]
    sizes = lef_sizes(lefs)
    cells = Counter()
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(netlist).read(), re.M):
        cells[match.group(1)] += 1

    total = sum(cells.values())
    area = sum(sizes[name] * count for name, count in cells.items())
    scan_area = sum(sizes[name.replace("DFFHQN", "SDFH")] * count for name, count in cells.items())
    flops = sum(count for name, count in cells.items() if name.startswith("DFF"))
    slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
    side = math.sqrt(scan_area / UTILIZATION)

    print(f"cells            {total}")
    print(f"flops            {flops}")
    print(f"slvt cells       {slvt} ({100.0 * slvt / total:.1f}%)")
    print(f"cell area        {area:.1f} um2")
    print(f"with scan flops  {scan_area:.1f} um2")
    print(f"core at {UTILIZATION:.0%}      {side:.1f} x {side:.1f} um")


if __name__ == "__main__":
    main()
