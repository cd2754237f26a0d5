#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TARGET_PERCENT = 58.0
TOLERANCE_POINTS = 0.5
SITE = "asap7sc7p5t"


def lef_macros(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, site = words[1], None
            elif words[:1] == ["SITE"] and len(words) == 2 and not macro:
                site = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
    return sizes, sites


def netlist_cells(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} is not a Verilog netlist")
    return Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))


def def_outline(path, row_height):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and die and rows):
        raise ValueError(f"{path} has no UNITS, DIEAREA or ROW lines")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + int(count_x) * int(step_x) / scale)
        top = max(top, y + (int(count_y) - 1) * int(step_y) / scale + row_height)
    return die, (left, bottom, right, top), {row[0] for row in rows}, len(rows)


def def_spares(path):
    text = open(path).read()
    # A floorplan DEF may hold no cells yet, and then no spares.
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return set()
    return set(re.findall(r"^\s*- (spare_\S+) (\S+)", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description="Tile utilization and shape.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-swap", default="DFFHQN:SDFH",
                        help="PLAIN:SCAN, plain flops counted at their scan twin's size")
    parser.add_argument("--target", type=float, default=TARGET_PERCENT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_POINTS)
    args = parser.parse_args()

    try:
        sizes, sites = lef_macros(args.lef)
        cells = netlist_cells(args.netlist)
        if SITE not in sites:
            raise ValueError(f"no SITE {SITE} in the LEF files")
        die, core, row_sites, row_count = def_outline(args.def_file, sites[SITE][1])
        spares = def_spares(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL utilization: {error}")
        return 1
    if row_sites != {SITE}:
        print(f"FAIL utilization: rows use sites {sorted(row_sites)}, LEF sites {sorted(sites)}, expected {SITE}")
        return 1
    if not cells:
        print(f"FAIL utilization: no standard cells in {args.netlist}")
        return 1

    # CELL AREA
    plain, scan = args.scan_swap.split(":")
    area = 0.0
    swapped = 0
    missing = set()
    for name, count in cells.items():
        if name.startswith(plain):
            name = scan + name[len(plain):]
            swapped += count
        if name not in sizes:
            missing.add(name)
            continue
        width, height = sizes[name]
        area += width * height * count
    if missing:
        print(f"FAIL utilization: no LEF size for {', '.join(sorted(missing))}")
        return 1

    # CORE AND SHAPE
    site_width, site_height = sites[SITE]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = core_width * core_height
    percent = 100.0 * area / core_area
    failed = False

    print(f"cells {sum(cells.values())}, of which {swapped} plain flops counted as {scan}")
    print(f"cell area {area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um = {core_area:.1f} um2 "
          f"({row_count} rows), die {die_width:.3f} x {die_height:.3f} um")

    # Spare cells are counted apart, against the rows.
    spare_missing = sorted({master for name, master in spares if master not in sizes})
    if spare_missing:
        print(f"FAIL utilization: no LEF size for spare cells {', '.join(spare_missing)}")
        return 1
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, master in spares)
    print(f"spares {len(spares)} cells, {spare_area:.1f} um2, {100.0 * spare_area / core_area:.2f}% of the rows, "
          f"not counted in the utilization")

    verdict = "PASS" if abs(percent - args.target) <= args.tolerance else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} utilization: {percent:.2f}% (target {args.target:g}% +/- {args.tolerance:g} point)")

    # The tile is its outline, so the die is held square. The core's rows snap
    # to the row grid, and its sides are given for information.
    verdict = "PASS" if abs(die_width - die_height) <= site_width + 1e-6 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} square: die sides differ by {abs(die_width - die_height):.3f} um "
          f"(limit one site, {site_width:g} um), core sides by {abs(core_width - core_height):.3f} um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
