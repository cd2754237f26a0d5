#!/usr/bin/env python3
"""Sign-off's worst setup and hold slack for each mode at SS and FF.

Reads a sign-off report.json and prints one line per mode, corner and kind,
`MODE CORNER KIND SLACK_NS`, with the flow's corner names (slow for SS, fast
for FF), for the ECO round to compare with its own timing before it repairs.
Every mode named must have all four figures; a missing one is an error.
"""
import argparse
import json
import sys

CORNERS = {"SS": "slow", "FF": "fast"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("modes", nargs="+")
    args = parser.parse_args()
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_slacks: no figures in {args.report}: {error}")
    missing = []
    for mode in args.modes:
        for corner, flow_corner in CORNERS.items():
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    missing.append(key)
                    continue
                print(f"{mode} {flow_corner} {kind} {value}")
    if missing:
        sys.exit(f"signoff_slacks: {args.report} lacks {' '.join(missing)}")


if __name__ == "__main__":
    main()
