#!/usr/bin/env python3
"""Idle engine power from a sign-off power run, with the SRAMs by their views alone."""
import argparse
import csv
import json
import sys
import tomllib


def fail(message):
    sys.exit(f"FAIL idle_power: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="folder of the engine's power run")
    parser.add_argument("--tile", required=True, help="folder of the tile's power run")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--max-mw", type=float, help="the figure must not exceed this")
    args = parser.parse_args()

    try:
        engine = json.load(open(f"{args.engine}/report.json"))["figures"]
        tile = json.load(open(f"{args.tile}/report.json"))["figures"]
        estimates = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
        rows = list(csv.DictReader(open(f"{args.engine}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the runs: {error}")
    for name, figures in (("engine", engine), ("tile", tile)):
        if "power_mw" not in figures:
            fail(f"the {name} run has no power_mw")

    # PARTS
    # The engine's power is its own cells, the SRAMs' views, the
    # specification's SRAM estimates and each tile at its own run's power.
    tiles = [row for row in rows if row["cell"] == "mac_tile"]
    srams = [row for row in rows if row["cell"] in estimates]
    if len(tiles) != 8 or len(srams) != 10:
        fail(f"{len(tiles)} tiles and {len(srams)} SRAMs in the instance report, expected 8 and 10")
    views_mw = sum(float(row["total_w"]) for row in srams) * 1e3
    estimates_mw = sum(estimates[row["cell"]] for row in srams)
    tiles_mw = len(tiles) * tile["power_mw"]
    own_mw = sum(float(row["total_w"]) for row in rows if row["cell"] != "mac_tile"
                 and row["cell"] not in estimates) * 1e3
    # A run that is not judged as a whole may leave the tiles out of its
    # figure, and then they are added here from the tile's own run.
    without_tiles_mw = own_mw + views_mw + estimates_mw
    if abs(without_tiles_mw + tiles_mw - engine["power_mw"]) <= 0.005 * engine["power_mw"]:
        counted = "counted by the run"
        total_mw = engine["power_mw"]
    elif abs(without_tiles_mw - engine["power_mw"]) <= 0.005 * engine["power_mw"]:
        counted = "added from the tile's run"
        total_mw = engine["power_mw"] + tiles_mw
    else:
        fail(f"the run reads {engine['power_mw']:.2f} mW, which is neither {without_tiles_mw:.2f} mW "
             f"without the tiles nor {without_tiles_mw + tiles_mw:.2f} mW with them")

    idle_mw = total_mw - estimates_mw
    print(f"idle_power: tiles {tiles_mw:.2f} mW (8 x {tile['power_mw']:.3f}, {counted}), SRAM views {views_mw:.2f} mW, "
          f"own cells {own_mw:.2f} mW")
    print(f"idle_power: {idle_mw:.2f} mW without the SRAM estimates ({estimates_mw:.1f} mW), "
          f"{total_mw:.2f} mW with them, over {engine.get('workload_ns', 0):.0f} ns")
    if args.max_mw is not None and idle_mw > args.max_mw:
        fail(f"{idle_mw:.2f} mW is above {args.max_mw:.2f} mW")


if __name__ == "__main__":
    main()
