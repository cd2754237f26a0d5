#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_UM = 12.0
TILE = "mac_tile"
ROWS = 2
PER_ROW = 4


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"{path} has no SIZE for MACRO {macro}")


def placed_tiles(path, macro):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    tiles = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != macro:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError(f"{words[1]} is not placed")
        tiles.append((words[1], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Plain channels between neighbouring tiles.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed DEF")
    parser.add_argument("--lef", required=True, help="the tile's abstract LEF")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="um")
    args = parser.parse_args()

    try:
        width, height = lef_size(args.lef, TILE)
        tiles = placed_tiles(args.def_file, TILE)
    except (OSError, ValueError) as error:
        print(f"FAIL channels: {error}")
        return 1

    # ROWS
    # A tile turned by 90 degrees would swap its sides, which the plan never does.
    turned = [name for name, x, y, orient in tiles if orient in ("E", "W", "FE", "FW")]
    if turned:
        print(f"FAIL channels: tiles turned by 90 degrees: {', '.join(turned)}")
        return 1
    rows = {}
    for name, x, y, orient in tiles:
        rows.setdefault(round(y, 3), []).append((x, name))
    shape = sorted(len(row) for row in rows.values())
    if len(tiles) != ROWS * PER_ROW or shape != [PER_ROW] * ROWS:
        print(f"FAIL channels: expected {ROWS} rows of {PER_ROW} {TILE} instances, "
              f"found {len(tiles)} in rows of {shape}")
        return 1

    # GAPS
    worst = float("-inf")
    failed = False
    for y in sorted(rows):
        row = sorted(rows[y])
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - (left_x + width)
            worst = max(worst, gap)
            bad = gap > args.limit + 1e-6 or gap < 0
            failed |= bad
            print(f"  row y={y:.3f}  {left} .. {right}  {gap:.3f} um{'  <<' if bad else ''}")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} channels: widest plain channel {worst:.3f} um (limit {args.limit:g} um, "
          f"tile {width:g} x {height:g} um, {ROWS * (PER_ROW - 1)} channels)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
