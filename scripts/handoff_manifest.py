#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

SOURCES = "sources.tsv"
MANIFEST = "MANIFEST"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"commit {head}" + (" with uncommitted changes" if changed else "")


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes the MANIFEST of a hand-off folder from its sources list.")
    parser.add_argument("folder")
    args = parser.parse_args()

    sources = os.path.join(args.folder, SOURCES)
    rows = []
    listed = set()
    problems = []
    try:
        lines = open(sources).read().splitlines()
    except OSError as error:
        print(f"FAIL manifest: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            problems.append(f"{SOURCES} line {number} is not NAME, SOURCE and MADE FROM")
            continue
        name, source, made_from = fields
        listed.add(name)
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing or empty")
            continue
        rows.append((name, os.path.getsize(path), digest(path), source, made_from))

    # Every file in the folder must come from a listed source.
    for root, _, files in os.walk(args.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), args.folder)
            if name not in listed and name not in (SOURCES, MANIFEST):
                problems.append(f"{name} is not listed")

    if problems or not rows:
        for problem in problems or ["no files listed"]:
            print(f"FAIL manifest: {problem}")
        return 1

    with open(os.path.join(args.folder, MANIFEST), "w") as handle:
        handle.write(f"Hand-off views, {commit()}\n\n")
        width = max(len(row[0]) for row in rows)
        for name, size, hashed, source, made_from in sorted(rows):
            handle.write(f"{name:<{width}}  {size:>11,} bytes  sha256 {hashed}\n")
            handle.write(f"{'':<{width}}  copied from {source}\n")
            handle.write(f"{'':<{width}}  made from {made_from}\n")
    os.remove(sources)
    print(f"PASS manifest: {len(rows)} files, {sum(row[1] for row in rows):,} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
