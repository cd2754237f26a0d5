#!/usr/bin/env python3
"""The ECO round's judgement against sign-off's, before any repair.

Compares each of sign-off's figures (signoff_slacks.py: MODE CORNER KIND NS)
with the ECO judgement of the same mode, corner and kind (eco_judge.tcl:
MODE CORNER KIND PS). Fails when one differs by more than the limit, when
sign-off has a figure that the judgement lacks, or on a line it can't read.
"""
import argparse
import sys


def read(path, scale):
    figures = {}
    bad = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                mode, corner, kind, value = words
                if kind not in ("setup", "hold"):
                    raise ValueError(kind)
                figures[(mode, corner, kind)] = float(value) * scale
            except ValueError:
                bad.append(f"{path}:{number}: {line.strip()}")
    return figures, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="sign-off's figures in ns")
    parser.add_argument("judged", help="the ECO judgement in ps")
    parser.add_argument("--limit-ps", type=float, default=0.5)
    args = parser.parse_args()
    theirs, bad_theirs = read(args.signoff, 1000.0)
    ours, bad_ours = read(args.judged, 1.0)
    failures = bad_theirs + bad_ours
    for line in failures:
        print(f"agreement: unread line {line}")
    if not theirs:
        failures.append("no sign-off figures")
        print("agreement: no sign-off figures")
    for key in sorted(theirs):
        mode, corner, kind = key
        if key not in ours:
            failures.append(key)
            print(f"agreement: {mode} {corner} {kind}: sign-off {theirs[key]:.2f} ps, not judged")
            continue
        gap = abs(ours[key] - theirs[key])
        verdict = "agrees" if gap <= args.limit_ps else "differs"
        if gap > args.limit_ps:
            failures.append(key)
        print(f"agreement: {mode} {corner} {kind}: judged {ours[key]:.2f} ps, sign-off {theirs[key]:.2f} ps, "
              f"{verdict} (off by {gap:.2f} ps)")
    if failures:
        print(f"agreement: failed, {len(failures)} of {len(theirs)} figures differ from sign-off's by more than "
              f"{args.limit_ps} ps, are not judged or are unread")
        sys.exit(1)
    print(f"agreement: {len(theirs)} figures within {args.limit_ps} ps of sign-off's")


if __name__ == "__main__":
    main()
