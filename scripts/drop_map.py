#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Hot spots and a coarse map of a static drop from sign-off's voltage file.")
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, for percentages")
    parser.add_argument("--bin", type=float, default=25.0, help="map bin in um")
    parser.add_argument("--top", type=int, default=5, help="hot spots to list")
    args = parser.parse_args()

    worst = defaultdict(float)
    pins = []
    try:
        with open(args.voltages) as handle:
            for row in csv.DictReader(handle):
                x, y = float(row["X location"]), float(row["Y location"])
                voltage = float(row["Voltage"])
                pins.append((voltage, row["Instance"].replace("\\", ""), x, y))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"drop_map: cannot read {args.voltages}: {error}")
    if not pins:
        sys.exit(f"drop_map: no pins in {args.voltages}")

    # A ground net rises and a supply net falls, so the drop is the distance
    # from the rail's own level at the feed points.
    level = 0.0 if max(pin[0] for pin in pins) < args.supply / 2 else args.supply
    for voltage, name, x, y in pins:
        key = (int(x // args.bin), int(y // args.bin))
        worst[key] = max(worst[key], abs(voltage - level))

    pins.sort(key=lambda pin: -abs(pin[0] - level))
    print("hot spots (mV, % of supply, instance, x, y):")
    for voltage, name, x, y in pins[:args.top]:
        drop = abs(voltage - level)
        print(f"  {1000 * drop:6.2f}  {100 * drop / args.supply:5.2f}%  {name}  ({x:.1f}, {y:.1f})")

    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    print(f"worst drop in mV per {args.bin:g} um bin, north at the top:")
    for row in range(rows - 1, -1, -1):
        cells = [f"{1000 * worst[(column, row)]:5.1f}" if (column, row) in worst else "    ." for column in range(columns)]
        print(f"  y {row * args.bin:5.0f}  " + " ".join(cells))
    print("  x        " + " ".join(f"{column * args.bin:5.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
