#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODE = "func"
SIGNOFF_CHECKS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))
FLAT_CHECKS = (("setup", "slow"), ("hold", "fast"))
PS_PER_UNIT = {"ps": 1.0, "ns": 1000.0}
SIGNOFF_UNIT = "ns"          # the sign-off command reports with -digits 4 in ns
BUFFER_CELL = re.compile(r"^(BUF|HB)")

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^(?P<numbers>(?:\s+{NUMBER})+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^()]+)\)$")
EDGE_LINE = re.compile(rf"^(?P<numbers>(?:\s+{NUMBER})+)\s+(?P<edge>[\^v])\s+(?P<what>input external delay)$")
SUMMARY_LINE = re.compile(rf"^(?P<numbers>(?:\s+{NUMBER})+)\s+(?P<what>clock \S+ \((rise|fall) edge\)|clock source latency"
                          r"|clock uncertainty|clock reconvergence pessimism|library \w+ time|max_delay|min_delay"
                          r"|output external delay|data arrival time|data required time|time borrowed from endpoint"
                          r"|slack \((MET|VIOLATED)\))$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
SEPARATOR = re.compile(r"^-{20,}$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
# The one timer message that may stand outside a path: at 833.3 ps clk and the
# 5 ns pclk have no common period, and the paths between them are bounded by
# set_max_delay, so no reported path uses one. It is printed as a note; any
# other text outside a path fails.
KNOWN_WARNING = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$")
NOTES = []


class ReportError(Exception):
    pass


# PARSING
def split_paths(lines, source):
    """Path blocks of a report, each a list of (line number, text)."""
    blocks = []
    current = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{source}:{number}: a path starts before the one at line {current[0][0]} ends")
            current = []
        if current is None:
            if KNOWN_WARNING.match(line):
                NOTES.append(f"note: {source}:{number}: {line}")
                continue
            if line.strip():
                raise ReportError(f"{source}:{number}: text outside a path: {line.strip()[:80]}")
            continue
        current.append((number, line))
        if re.search(r"\sslack \((MET|VIOLATED)\)$", line):
            blocks.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{source}: the path at line {current[0][0]} ends without a slack line")
    if not blocks:
        raise ReportError(f"{source}: no path")
    return blocks


def numbers_of(text):
    return [float(value) for value in text.split()]


def parse_path(block, source, unit):
    scale = PS_PER_UNIT[unit]
    path = {"source": source, "points": {}, "lines": [], "required": None}
    section = "header"
    pending = None
    for number, line in block:
        where = f"{source}:{number}"
        if section == "header":
            if match := POINT.match(line):
                pending = match.group(1)
                path["points"][pending] = [match.group(2), match.group(3)]
            elif match := re.match(r"^\s+\((.*)\)$", line):
                if pending is None or path["points"][pending][1] is not None:
                    raise ReportError(f"{where}: description without a start or end point")
                path["points"][pending][1] = match.group(1)
            elif match := re.match(r"^Path (Group|Type): (.+)$", line):
                path[match.group(1).lower()] = match.group(2)
            elif COLUMNS.match(line):
                section = "columns"
            elif line.strip():
                raise ReportError(f"{where}: cannot parse header line: {line.strip()[:80]}")
            continue
        if section == "columns":
            if not SEPARATOR.match(line):
                raise ReportError(f"{where}: no separator under the column titles")
            section = "arrival"
            continue
        if not line.strip() or SEPARATOR.match(line):
            continue
        if match := PIN_LINE.match(line):
            values = numbers_of(match.group("numbers"))
            if len(values) not in (3, 5):
                raise ReportError(f"{where}: expected 3 or 5 numbers: {line.strip()[:80]}")
            entry = {"pin": match.group("pin"), "cell": match.group("cell"), "driver": len(values) == 5,
                     "delay": values[-2] * scale, "time": values[-1] * scale, "line": number}
        elif match := EDGE_LINE.match(line):
            values = numbers_of(match.group("numbers"))
            entry = {"pin": None, "cell": None, "driver": False, "what": match.group("what"),
                     "delay": values[-2] * scale, "time": values[-1] * scale, "line": number}
        elif match := SUMMARY_LINE.match(line):
            what = match.group("what")
            value = numbers_of(match.group("numbers"))[-1] * scale
            if what == "data arrival time" and section == "arrival":
                path["arrival"] = value
                section = "required"
            elif what == "data required time":
                path["required"] = value
            elif what.startswith("slack"):
                path["slack"] = value
            if section == "arrival":
                path["lines"].append({"pin": None, "cell": None, "driver": False, "what": what, "line": number})
            continue
        else:
            raise ReportError(f"{where}: cannot parse path line: {line.strip()[:80]}")
        if section == "arrival":
            path["lines"].append(entry)

    for key in ("Startpoint", "Endpoint"):
        if key not in path["points"]:
            raise ReportError(f"{source}:{block[0][0]}: path without {key.lower()}")
    for key in ("group", "type", "arrival", "slack"):
        if key not in path:
            raise ReportError(f"{source}:{block[0][0]}: path without {key}")
    if path["required"] is None:
        raise ReportError(f"{source}:{block[0][0]}: path without data required time")
    # Setup slack is required minus arrival, hold slack the other way round.
    sign = 1 if path["type"] == "max" else -1
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > 2e-4 * scale:
        raise ReportError(f"{source}:{block[0][0]}: slack {path['slack']:.1f} ps does not follow from "
                          f"required {path['required']:.1f} ps and arrival {path['arrival']:.1f} ps")
    return path


def worst_path(lines, source, unit, path_type):
    paths = [parse_path(block, source, unit) for block in split_paths(lines, source)]
    for path in paths:
        if path["type"] != path_type:
            raise ReportError(f"{source}: a path of type {path['type']} among the {path_type} paths")
    return min(paths, key=lambda path: path["slack"])


# PATH FIGURES
def instance_of(pin):
    return pin.rpartition("/")[0]


def block_of(entry, tile_cell, own):
    if entry["cell"] in ("in", "out"):
        return "port"
    if entry["cell"] == tile_cell:
        return instance_of(entry["pin"])
    instance = instance_of(entry["pin"])
    return instance.split("/")[0] if "/" in instance else own


def clock_of(description):
    match = re.search(r"clocked by (\S+)", description or "")
    return match.group(1) if match else "none"


def describe(path, tile_cell, own):
    start, start_text = path["points"]["Startpoint"]
    end, end_text = path["points"]["Endpoint"]
    lines = path["lines"]
    where = f"{path['source']}: path {start} -> {end}"

    # Data path from the start point's output to the end pin
    if "input port" in (start_text or ""):
        first = max((index for index, entry in enumerate(lines) if entry["pin"] == start and entry["cell"] == "in"),
                    default=None)
    else:
        first = next((index for index, entry in enumerate(lines)
                      if entry["pin"] and entry["driver"] and instance_of(entry["pin"]) == start), None)
    if first is None:
        raise ReportError(f"{where}: the start point has no output line")
    last = len(lines) - 1
    while last > first and lines[last]["pin"] is None:
        last -= 1
    ending = lines[last]
    if not ending["pin"] or (ending["pin"] != end and instance_of(ending["pin"]) != end):
        raise ReportError(f"{where}: the last line of the data path is not the end point")
    data = lines[first:last + 1]

    # Stages and the largest delay
    logic = buffers = 0
    largest = None
    for index, entry in enumerate(data):
        if entry["pin"] is None:
            continue
        if entry["cell"] == "in":
            kind = "input port"
        elif not entry["driver"]:
            kind = "wire"
        elif index > 0 and data[index - 1]["pin"] and not data[index - 1]["driver"] \
                and instance_of(data[index - 1]["pin"]) == instance_of(entry["pin"]):
            kind = "cell"
        elif index == 0:
            kind = "cell"
        else:
            kind = "cell with input wire"
        if entry["driver"] and index > 0 and entry["cell"] not in ("in", "out"):
            if BUFFER_CELL.match(entry["cell"]):
                buffers += 1
            else:
                logic += 1
        if largest is None or entry["delay"] > largest[0]:
            largest = (entry["delay"], entry["pin"], entry["cell"], kind)

    crossed = []
    for entry in data:
        if entry["pin"] is not None:
            block = block_of(entry, tile_cell, own)
            if not crossed or crossed[-1] != block:
                crossed.append(block)

    return {
        "Slack": f"{path['slack']:.1f} ps",
        "Start point": f"``{start}``",
        "End point": f"``{end}``",
        "Clocks": f"{clock_of(start_text)} to {clock_of(end_text)}",
        "Path group": path["group"],
        "Logic stages": str(logic),
        "Buffers": str(buffers),
        "Largest delay": f"{largest[0]:.1f} ps, {largest[3]} ``{largest[1]}`` ({largest[2]})",
        "Crosses a block": ("yes, " + " > ".join(crossed)) if len(crossed) > 1 else f"no, within {crossed[0]}",
    }


# READING
def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    with open(path) as file:
        return file.readlines()


def signoff_level(folder, tile_cell, own):
    columns = {}
    for check, corner, name in SIGNOFF_CHECKS:
        report = os.path.join(folder, "timing", MODE, corner, name)
        path = worst_path(read_lines(report), report, SIGNOFF_UNIT, "max" if check == "setup" else "min")
        columns[f"{check.capitalize()}, {corner}"] = describe(path, tile_cell, own)
    return columns


def flat_section(log, check, corner):
    lines = read_lines(log)
    title = re.compile(rf"^worst {check} path {MODE} {corner}, times in (\w+)$")
    starts = [index for index, line in enumerate(lines) if title.match(line.strip())]
    if len(starts) != 1:
        raise ReportError(f"{log}: {len(starts)} sections 'worst {check} path {MODE} {corner}', expected one")
    unit = title.match(lines[starts[0]].strip()).group(1)
    if unit not in PS_PER_UNIT:
        raise ReportError(f"{log}: unknown time unit {unit}")
    stop = next((index for index in range(starts[0] + 1, len(lines))
                 if lines[index].strip() == f"end of worst {check} path"), None)
    if stop is None:
        raise ReportError(f"{log}: the worst {check} path section has no end")
    verdict = next((line for line in lines if re.match(rf"^(PASS|FAIL) {check} {MODE} {corner}: WNS ", line)), None)
    if verdict is None:
        raise ReportError(f"{log}: no {check} {MODE} {corner} verdict line")
    worst = float(re.search(rf"WNS ({NUMBER}) ps", verdict).group(1))
    return lines[starts[0] + 1:stop], unit, worst, starts[0] + 1


def flat_level(logs, tile_cell):
    columns = {}
    for log, (check, corner) in zip(logs, FLAT_CHECKS):
        section, unit, worst, offset = flat_section(log, check, corner)
        # Blank lines keep the report's own line numbers in messages.
        padded = ["\n"] * offset + section
        path = worst_path(padded, log, unit, "max" if check == "setup" else "min")
        if abs(path["slack"] - worst) > 0.051:
            raise ReportError(f"{log}: worst {check} path slack {path['slack']:.1f} ps differs from WNS {worst} ps")
        columns[f"{check.capitalize()}, {corner}"] = describe(path, tile_cell, "top")
    return columns


# OUTPUT
def print_table(title, columns):
    print(title)
    print("-" * len(title))
    print()
    names = list(columns)
    rows = [["Item"] + names] + [[item] + [columns[name][item] for name in names] for item in columns[names[0]]]
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Worst setup (SS) and hold (FF) path of each level.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL=FOLDER", help="a level's sign-off run folder")
    parser.add_argument("--flat", nargs=2, metavar=("SLOW_LOG", "FAST_LOG"),
                        help="flat timing logs of the function mode at the slow and fast corners")
    parser.add_argument("--tile-cell", default="mac_tile", help="the tile's cell at the top level")
    args = parser.parse_args()
    if not args.levels and not args.flat:
        parser.error("no level and no flat logs")

    failed = False
    for level in args.levels:
        name, _, folder = level.partition("=")
        if not folder:
            print(f"FAIL worst_paths {level}: expected LEVEL=FOLDER")
            failed = True
            continue
        try:
            columns = signoff_level(folder, args.tile_cell, name)
        except ReportError as error:
            print(f"FAIL worst_paths {name}: {error}")
            failed = True
            continue
        print_table(f"{name} sign-off ({folder})", columns)

    if args.flat:
        try:
            columns = flat_level(args.flat, args.tile_cell)
        except ReportError as error:
            print(f"FAIL worst_paths flat: {error}")
            failed = True
        else:
            print_table(f"flat ({' and '.join(args.flat)})", columns)

    print("Sign-off delays of a cell include the wire into it, and the flat logs list wires apart.")
    for note in NOTES:
        print(note)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
