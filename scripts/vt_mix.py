#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PREFIXES = {"fill": "FILLER", "tap": "TAPCELL", "decap": "DECAP"}


def netlist_masters(path):
    text = open(path).read()
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: COMPONENTS section has no end")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path}: neither a DEF with COMPONENTS nor a Verilog netlist")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in each level.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level's netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        name, _, path = level.partition("=")
        if not path:
            print(f"FAIL vt_mix {level}: expected LEVEL=FILE")
            failed = True
            continue
        try:
            masters = netlist_masters(path)
        except (OSError, ValueError) as error:
            print(f"FAIL vt_mix {name}: {error}")
            failed = True
            continue

        # COUNT
        excluded = Counter()
        counted = Counter()
        for master in masters:
            kind = next((kind for kind, prefix in PHYSICAL_PREFIXES.items() if master.startswith(prefix)), None)
            if kind:
                excluded[kind] += 1
            elif STANDARD_CELL.search(master):
                counted[STANDARD_CELL.search(master).group(1)] += 1
        total = sum(counted.values())
        if total == 0:
            print(f"FAIL vt_mix {name}: no standard cells found in {path}")
            failed = True
            continue

        share = 100.0 * counted["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        left_out = ", ".join(f"{excluded[kind]} {kind}" for kind in PHYSICAL_PREFIXES)
        print(f"{verdict} vt_mix {name}: SLVT {counted['SL']} of {total} standard cells = {share:.1f}% "
              f"(limit {args.limit:g}%), LVT {counted['L']}, RVT {counted['R']}, excluded {left_out}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
