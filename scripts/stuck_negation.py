#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The prefix OR's input line in the drain's ones_below function
WIDTH = 80
ORIGINAL = "    found = bits;\n"


class CheckError(Exception):
    pass


def parse_faults(text):
    """'sa0:56-79 sa1:79' -> {('sa0', 56), ..., ('sa1', 79)}"""
    faults = set()
    for word in text.split():
        match = re.fullmatch(r"(sa[01]):(\d+)(?:-(\d+))?", word)
        if not match:
            raise CheckError(f"unreadable fault range '{word}'")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        if not 0 <= first <= last < WIDTH:
            raise CheckError(f"fault range '{word}' lies outside bits 0 to {WIDTH - 1}")
        faults.update((match.group(1), bit) for bit in range(first, last + 1))
    return faults


def ranges(bits):
    """[0, 1, 2, 5] -> '0-2, 5'"""
    parts = []
    for bit in sorted(bits):
        if parts and parts[-1][1] == bit - 1:
            parts[-1][1] = bit
        else:
            parts.append([bit, bit])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in parts) or "none"


def patched(source, fault):
    kind, bit = fault
    if source.count(ORIGINAL) != 1:
        raise CheckError(f"the drain has {source.count(ORIGINAL)} lines '{ORIGINAL.strip()}', not one")
    if kind == "sa0":
        line = f"    found = bits & ~({WIDTH}'d1 << {bit});\n"
    else:
        line = f"    found = bits | ({WIDTH}'d1 << {bit});\n"
    return source.replace(ORIGINAL, line)


def run(args, bench, files, work, name):
    """'pass' or 'fail'; a run without the bench's verdict raises."""
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{f}\n" for f in files))
    command = args.simulate.format(files=shlex.quote(str(file_list)), top=bench)
    try:
        done = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: the simulation ran out of its {args.timeout} s")
    log = done.stdout + done.stderr
    (work / f"{name}.log").write_text(log)
    lines = [line for line in log.splitlines() if line.strip()]
    printed = [line for line in done.stdout.splitlines() if line.strip()]
    passed = printed and printed[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in log
    if done.returncode == 0 and passed:
        return "pass"
    if done.returncode != 0 and ("BENCH FAIL" in log or "ERROR:" in log):
        return "fail"
    tail = " | ".join(lines[-3:])
    raise CheckError(f"{name}: exit {done.returncode} and no verdict of the bench: {tail}")


def main():
    parser = argparse.ArgumentParser(description="Stuck inputs of the drain negation's prefix OR.")
    parser.add_argument("--drain", required=True, help="the drain's RTL")
    parser.add_argument("--files", nargs="+", required=True, help="the other RTL and models, in order")
    parser.add_argument("--bench", action="append", required=True,
                        help="TOP=FILE[,FILE...]: a bench's top and its files, after the RTL")
    parser.add_argument("--redundant", default="", help="faults that no result shows, such as 'sa0:56-79 sa1:79'")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    args = parser.parse_args()

    try:
        redundant = parse_faults(args.redundant)
        source = Path(args.drain).read_text()
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        benches = []
        for text in args.bench:
            top, _, files = text.partition("=")
            if not top or not files:
                raise CheckError(f"unreadable bench '{text}'")
            benches.append((top, files.split(",")))
        for path in [args.drain, *args.files] + [f for _, files in benches for f in files]:
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")

        for top, files in benches:
            if run(args, top, [*args.files, args.drain, *files], work, f"{top}.clean") != "pass":
                raise CheckError(f"{top} fails on the unchanged RTL")
            print(f"{top}: passes on the unchanged RTL")

        caught = {top: set() for top, _ in benches}
        faults = [(kind, bit) for kind in ("sa0", "sa1") for bit in range(WIDTH)]
        for fault in faults:
            copy = work / f"{fault[0]}_{fault[1]}" / Path(args.drain).name
            copy.parent.mkdir(exist_ok=True)
            copy.write_text(patched(source, fault))
            for top, files in benches:
                name = f"{fault[0]}_{fault[1]}/{top}"
                if run(args, top, [*args.files, str(copy), *files], work, name) == "fail":
                    caught[top].add(fault)
    except CheckError as error:
        print(f"FAIL stuck-negation: {error}")
        return 1

    for top, _ in benches:
        for kind in ("sa0", "sa1"):
            bits = [bit for k, bit in caught[top] if k == kind]
            print(f"{top}: stuck at {kind[-1]} caught on bits {ranges(bits)}")
    # A listed redundant fault that a bench catches means the reasoning was wrong.
    anyone = set().union(*caught.values())
    missed = [fault for fault in faults if fault not in anyone and fault not in redundant]
    wrong = [fault for fault in faults if fault in anyone and fault in redundant]
    for kind in ("sa0", "sa1"):
        print(f"listed as redundant, stuck at {kind[-1]}: bits {ranges([b for k, b in redundant if k == kind])}")
    status = 0
    for kind in ("sa0", "sa1"):
        bits = [bit for k, bit in missed if k == kind]
        if bits:
            print(f"FAIL stuck-negation: stuck at {kind[-1]} on bits {ranges(bits)} caught by no bench")
            status = 1
        bits = [bit for k, bit in wrong if k == kind]
        if bits:
            print(f"FAIL stuck-negation: stuck at {kind[-1]} on bits {ranges(bits)} listed as redundant but caught")
            status = 1
    if status == 0:
        print(f"PASS stuck-negation: {len(anyone)} of {len(faults)} caught, "
              f"the other {len(faults) - len(anyone)} listed as redundant")
    return status


if __name__ == "__main__":
    sys.exit(main())
