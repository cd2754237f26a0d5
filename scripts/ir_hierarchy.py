#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import sys

BUDGET_PERCENT = 3.0
RAILS = ("VDD", "VSS")
TILES = [f"u_tile_{index}" for index in range(8)]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failure(Exception):
    pass


def supply_mv(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        drop_mv, drop_percent = float(figures["ir_drop_mv"]), float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no IR drop figures ({error})")
    if drop_mv <= 0 or drop_percent <= 0:
        raise Failure(f"{path}: IR drop figures {drop_mv} mV and {drop_percent}% give no supply")
    # The report gives the supply only through its worst drop, in mV and in percent.
    return 100 * drop_mv / drop_percent


def read_drops(folder, rail, supply):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    level = supply if rail == "VDD" else 0.0
    nodes = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                raise Failure(f"{path}: the first line is not the header {','.join(HEADER)}")
            for row in rows:
                if len(row) != len(HEADER):
                    raise Failure(f"{path}, line {rows.line_num}: cannot parse {','.join(row)!r}")
                if row[1] != rail:
                    raise Failure(f"{path}, line {rows.line_num}: terminal {row[1]} in the {rail} report")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                    if not math.isfinite(volts):
                        raise ValueError(row[5])
                except ValueError:
                    raise Failure(f"{path}, line {rows.line_num}: cannot parse {','.join(row)!r}")
                nodes.append((abs(1000 * volts - level), row[0].replace("\\", ""), x, y))
    except OSError as error:
        raise Failure(f"no {rail} report: {error}")
    if not nodes:
        raise Failure(f"{path}: no nodes")
    return path, nodes


def tile_terminals(path, nodes):
    terminals = {}
    for drop, name, x, y in nodes:
        if name in TILES:
            if name in terminals:
                raise Failure(f"{path}: two terminals for {name}")
            terminals[name] = drop
    missing = [name for name in TILES if name not in terminals]
    if missing:
        raise Failure(f"{path}: no terminal for {', '.join(missing)}")
    return terminals


def worst_node(nodes):
    return max(nodes, key=lambda node: node[0])


def where(node):
    drop, name, x, y = node
    return f"{drop:.2f} mV at {name} ({x:.1f}, {y:.1f})"


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top at each tile plus the tile's own worst drop.")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off run folder")
    parser.add_argument("--budget", type=float, default=BUDGET_PERCENT, help="percent of the supply, both levels")
    args = parser.parse_args()

    try:
        supply, tile_supply = supply_mv(args.top), supply_mv(args.tile)
        if abs(tile_supply - supply) > 0.5:
            raise Failure(f"the levels were analysed at different supplies ({supply:.1f} and {tile_supply:.1f} mV)")

        # SUMS PER RAIL
        worst = None
        for rail in RAILS:
            top_path, top_nodes = read_drops(args.top, rail, supply)
            _, tile_nodes = read_drops(args.tile, rail, supply)
            terminals = tile_terminals(top_path, top_nodes)
            tile_worst = worst_node(tile_nodes)
            print(f"{rail}: supply {supply:.1f} mV, budget {args.budget:g}% ({supply * args.budget / 100:.2f} mV)")
            print("  instance   top mV  tile mV   sum mV   sum %")
            sums = []
            for name in TILES:
                total = terminals[name] + tile_worst[0]
                sums.append((total, name, terminals[name]))
                print(f"  {name}  {terminals[name]:7.2f}  {tile_worst[0]:7.2f}  {total:7.2f}  {100 * total / supply:5.2f}%")
            total, name, top_drop = max(sums, key=lambda item: item[0])
            print(f"  worst {name}: {top_drop:.2f} + {tile_worst[0]:.2f} = {total:.2f} mV, {100 * total / supply:.2f}%")
            print(f"  top's worst node {where(worst_node(top_nodes))}")
            print(f"  tile's worst node {where(tile_worst)}")
            if worst is None or total > worst[0]:
                worst = (total, rail, name)
    except Failure as error:
        print(f"FAIL ir_hierarchy: {error}")
        return 1

    # VERDICT
    total, rail, name = worst
    percent = 100 * total / supply
    verdict = "PASS" if percent <= args.budget else "FAIL"
    print(f"{verdict} ir_hierarchy: worst {rail} at {name}, {total:.2f} mV = {percent:.2f}% (budget {args.budget:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
