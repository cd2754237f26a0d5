#!/usr/bin/env python3
"""Compare the pins and size of two LEF abstracts of one macro."""
import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        found[match.group(1)] = lines
    if not size or not found:
        sys.exit(f"FAIL lef_pins: {path} has no SIZE or no PIN")
    return size.groups(), found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py BEFORE.lef AFTER.lef")
    size_before, before = pins(sys.argv[1])
    size_after, after = pins(sys.argv[2])
    faults = []
    if size_before != size_after:
        faults.append(f"size {' x '.join(size_before)} against {' x '.join(size_after)}")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"{name} is missing")
        elif name not in before:
            faults.append(f"{name} is new")
        elif before[name] != after[name]:
            faults.append(f"{name} differs")
    for fault in faults[:20]:
        print(f"FAIL lef_pins: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS lef_pins: {len(after)} pins and the size ({' x '.join(size_after)} um) are equal")


if __name__ == "__main__":
    main()
