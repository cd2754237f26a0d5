#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

TOLERANCE_UM = 0.001
CORNERS = {"northeast": (1, 1), "northwest": (0, 1), "southeast": (1, 0), "southwest": (0, 0)}


class ViewError(Exception):
    pass


# LEF
def read_lef(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path} has no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", text)
        use = re.search(r"USE\s+(\S+)\s*;", text)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(text),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = shapes(obstruction.group(1)) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, blocked


def shapes(text):
    found = []
    layer = None
    for words in (line.split() for line in text.splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise ViewError(f"unreadable shape: {' '.join(words)}")
            found.append((layer, *(float(word) for word in words[1:5])))
    return found


def overlaps(shape, other):
    return (shape[0] == other[0] and min(shape[3], other[3]) - max(shape[1], other[1]) > TOLERANCE_UM
            and min(shape[4], other[4]) - max(shape[2], other[2]) > TOLERANCE_UM)


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= TOLERANCE_UM:
        return "west", (y0 + y1) / 2
    if x1 >= width - TOLERANCE_UM:
        return "east", (y0 + y1) / 2
    if y0 <= TOLERANCE_UM:
        return "south", (x0 + x1) / 2
    if y1 >= height - TOLERANCE_UM:
        return "north", (x0 + x1) / 2
    return "inside", 0.0


def check_lef(args, report):
    width, height, pins, blocked = read_lef(args.lef, args.macro)
    print(f"lef size: {width:g} x {height:g} um, {len(pins)} pins")

    # PINS BY EDGE
    rules = []
    for words in args.edge:
        edge, _, layers = words[0].partition(":")
        rules.append((edge, set(layers.split(",")) if layers else set(), words[1:]))
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_edge = {}
    misplaced = []
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        edge, along = edge_of(pin["shapes"][0], width, height)
        layers = {shape[0] for shape in pin["shapes"]}
        wanted = [rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[2])]
        if len(wanted) != 1:
            misplaced.append(f"{name} matches {len(wanted)} edge rules")
            continue
        want_edge, want_layers, _ = wanted[0]
        if edge != want_edge or (want_layers and not layers <= want_layers):
            misplaced.append(f"{name} on {edge} {','.join(sorted(layers))}, wanted {want_edge} "
                             f"{','.join(sorted(want_layers))}")
        entry = by_edge.setdefault(edge, {"count": 0, "layers": set(), "from": along, "to": along})
        entry["count"] += 1
        entry["layers"] |= layers
        entry["from"] = min(entry["from"], along)
        entry["to"] = max(entry["to"], along)
        pin["edge"], pin["along"] = edge, along
    for edge, entry in sorted(by_edge.items()):
        print(f"pins {edge}: {entry['count']} on {','.join(sorted(entry['layers']))}, "
              f"from {entry['from']:.3f} to {entry['to']:.3f} um along the edge")
    report(not misplaced, "lef pins", f"{len(signal)} signal pins on their edges and layers" if not misplaced
           else f"{len(misplaced)} misplaced, first {'; '.join(misplaced[:5])}")

    # CORNER PINS
    for words in args.corner:
        name, corner, reach = words.split(":")
        pin = signal.get(name)
        if pin is None or "edge" not in pin:
            report(False, f"lef corner {name}", "no such signal pin")
            continue
        east, north = CORNERS[corner]
        along = pin["along"]
        end = (width if east else 0.0) if pin["edge"] in ("north", "south") else (height if north else 0.0)
        on_side = pin["edge"] in (("north" if north else "south"), ("east" if east else "west"))
        distance = abs(end - along)
        report(on_side and distance <= float(reach), f"lef corner {name}",
               f"{pin['edge']} edge at {along:.3f} um, {distance:.3f} um from the {corner} corner (at most {reach})")

    # SUPPLY PINS
    for words in args.supply:
        name, layer = words.split(":")
        pin = pins.get(name)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        report(pin is not None and pin["use"] in ("POWER", "GROUND") and layers == {layer}, f"lef supply {name}",
               f"{len(pin['shapes'])} shapes on {','.join(sorted(layers))}" if pin else "no such pin")

    # SUPPLY PINS CLEAR OF OBSTRUCTIONS
    # The bump pads land on the supply pins, so no obstruction may overlap them.
    for layer in args.open_supply:
        supply = [shape for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                  for shape in pin["shapes"] if shape[0] == layer]
        covered = [shape for shape in supply if any(overlaps(shape, other) for other in blocked)]
        report(bool(supply) and not covered, f"lef supply open {layer}",
               f"{len(supply)} supply shapes, none under an obstruction" if supply and not covered
               else f"{len(covered)} of {len(supply)} supply shapes under an obstruction" if supply
               else "no supply shapes")

    # OBSTRUCTIONS
    open_layers = []
    for layer in args.blocked:
        whole = any(shape[0] == layer and shape[1] <= TOLERANCE_UM and shape[2] <= TOLERANCE_UM
                    and shape[3] >= width - TOLERANCE_UM and shape[4] >= height - TOLERANCE_UM for shape in blocked)
        if not whole:
            open_layers.append(layer)
    report(not open_layers, "lef obstructions", f"{' '.join(args.blocked)} blocked over the whole outline"
           if not open_layers else f"not blocked over the whole outline: {' '.join(open_layers)}")
    return signal


# LIBERTY
def write_wrapper(path, macro, signal):
    buses = {}
    for name, pin in signal.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    with open(path, "w") as handle:
        handle.write(f"module views_wrapper ({', '.join(sorted(buses))});\n")
        for base, entry in sorted(buses.items()):
            width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
            handle.write(f"  {entry['direction']} {width}{base};\n")
        connections = ", ".join(f".{base}({base})" for base in sorted(buses))
        handle.write(f"  {macro} u_view ({connections});\nendmodule\n")


STA_DECK = """\
read_liberty {liberty}
read_verilog {wrapper}
link_design views_wrapper
foreach port [get_lib_pins */{macro}/*] {{
    puts "libpin [get_property $port name] [get_property $port direction]"
}}
{clocks}
{groups}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {{
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}}
set_input_transition 0 [all_inputs]
set_load {load} [all_outputs]

proc worst {{side port delay}} {{
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {{![llength $paths]}} {{
        return {{}}
    }}
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    list [get_property $path slack] $arrival [get_property [get_property $path endpoint_clock] period]
}}

foreach port [all_outputs] {{
    foreach delay {{max min}} {{
        set found [worst -to $port $delay]
        if {{[llength $found]}} {{
            puts "output [get_full_name $port] $delay [lindex $found 1]"
        }}
    }}
}}
foreach port [all_inputs -no_clocks] {{
    set found [worst -from $port max]
    if {{[llength $found]}} {{
        lassign $found slack arrival period
        puts "setup [get_full_name $port] [expr {{$period - $slack}}]"
    }}
    set found [worst -from $port min]
    if {{[llength $found]}} {{
        puts "hold [get_full_name $port] [expr {{-[lindex $found 0]}}]"
    }}
}}
puts "deck done"
"""


def run_view(args, corner, liberty, wrapper):
    deck = os.path.join(args.work, f"{corner}.tcl")
    clocks = "\n".join(f"create_clock -name {name} -period {period} [get_ports {name}]"
                       for name, period in (word.split(":") for word in args.clock))
    groups = ""
    if len(args.clock) > 1:
        groups = "set_clock_groups -asynchronous " + " ".join(f"-group {word.split(':')[0]}" for word in args.clock)
    with open(deck, "w") as handle:
        handle.write(STA_DECK.format(liberty=os.path.abspath(liberty), wrapper=os.path.abspath(wrapper),
                                     macro=args.macro, clocks=clocks, groups=groups, load=args.load))
    log = os.path.join(args.work, f"{corner}.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([args.sta, "-no_init", "-exit", deck], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"{corner}: the timer did not run: {error}")
    lines = open(log).read().splitlines()
    if status != 0 or "deck done" not in lines:
        tail = "; ".join(lines[-3:])
        raise ViewError(f"{corner}: the timer stopped (status {status}): {tail}")
    problems = [line for line in lines if re.match(r"(Warning|Error)\b", line)]
    if problems:
        raise ViewError(f"{corner}: {len(problems)} timer warnings, first: {problems[0]}")
    figures = {"libpin": {}, "output": {}, "setup": {}, "hold": {}}
    for line in lines:
        words = line.split()
        try:
            if words[:1] == ["libpin"] and len(words) == 3:
                figures["libpin"][words[1]] = words[2]
            elif words[:1] == ["output"] and len(words) == 4:
                figures["output"][(words[1], words[2])] = float(words[3])
            elif words[:1] in (["setup"], ["hold"]) and len(words) == 3:
                figures[words[0]][words[1]] = float(words[2])
            elif words[:1] in (["libpin"], ["output"], ["setup"], ["hold"]):
                raise ValueError
        except ValueError:
            raise ViewError(f"{corner}: unreadable line in {log}: {line}")
    return figures


def expand_ranges(words):
    names = set()
    for word in words:
        bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if bits:
            low, high = sorted((int(bits.group(2)), int(bits.group(3))))
            names.update(f"{bits.group(1)}[{index}]" for index in range(low, high + 1))
        else:
            names.add(word)
    return names


def group_of(name, groups):
    for group, patterns in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return "other"


def check_liberty(args, signal, report):
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "views_wrapper.v")
    write_wrapper(wrapper, args.macro, signal)
    groups = [(words[0], words[1:]) for words in args.group]
    clocks = {word.split(":")[0] for word in args.clock}
    order = []
    for word in args.liberty:
        corner, _, liberty = word.partition("=")
        if not os.path.isfile(liberty) or os.path.getsize(liberty) == 0:
            report(False, f"liberty {corner}", f"cannot read '{liberty}'")
            continue
        try:
            figures = run_view(args, corner, liberty, wrapper)
        except ViewError as error:
            report(False, f"liberty {corner}", str(error))
            continue

        # PINS
        bits = {name: direction for name, direction in figures["libpin"].items()
                if name in signal or not any(other.startswith(name + "[") for other in signal)}
        missing = sorted(set(signal) - set(bits))
        extra = sorted(set(bits) - set(signal))
        turned = sorted(name for name in set(signal) & set(bits) if bits[name] != signal[name]["direction"])
        report(not (missing or extra or turned), f"liberty {corner} pins",
               f"{len(bits)} pins as in the LEF" if not (missing or extra or turned)
               else f"missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}")

        # ARCS
        outputs = [name for name, pin in signal.items() if pin["direction"] == "output"]
        inputs = [name for name, pin in signal.items() if pin["direction"] == "input" and name not in clocks]
        untimed = [name for name in outputs if (name, "max") not in figures["output"]]
        untimed += [name for name in inputs if name not in figures["setup"]]
        unread = [name for name in untimed if name in expand_ranges(args.unread)]
        untimed = sorted(set(untimed) - set(unread))
        report(not untimed, f"liberty {corner} arcs",
               f"every output has a clock arc and every input but {len(unread)} unread ones a setup check"
               if not untimed else f"{len(untimed)} pins without timing, first {', '.join(untimed[:8])}")

        summary = {}
        for (name, delay), arrival in figures["output"].items():
            key = (group_of(name, groups), "clock to output " + delay)
            pick = max if delay == "max" else min
            summary[key] = pick(summary.get(key, arrival), arrival)
        for check in ("setup", "hold"):
            for name, value in figures[check].items():
                key = (group_of(name, groups), check)
                summary[key] = max(summary.get(key, value), value)
        for (group, figure), value in sorted(summary.items()):
            print(f"view {corner} {group}: {figure} {value:.1f} ps")
        for name in args.show:
            for key, value in ((f"{name} clock to output max", figures["output"].get((name, "max"))),
                               (f"{name} clock to output min", figures["output"].get((name, "min"))),
                               (f"{name} setup", figures["setup"].get(name)),
                               (f"{name} hold", figures["hold"].get(name))):
                if value is not None:
                    print(f"view {corner} {key} {value:.1f} ps")
        order.append((corner, summary))

    # CORNERS
    # Each view must be faster than the one before it. A fast view written in
    # a session with the slow libraries loaded carries the slow delays.
    for (slower, slow), (faster, fast) in zip(order, order[1:]):
        keys = [key for key in slow if key[1] == "clock to output max" and key in fast]
        wrong = [f"{key[0]} {fast[key]:.1f} against {slow[key]:.1f} ps" for key in keys if fast[key] >= slow[key]]
        report(bool(keys) and not wrong, f"liberty order {slower} {faster}",
               f"clock to output faster at {faster} in {len(keys)} groups" if keys and not wrong
               else f"not faster at {faster}: {'; '.join(wrong) or 'no common figure'}")


def main():
    parser = argparse.ArgumentParser(description="Checks a block's abstract LEF and its Liberty views.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--edge", nargs="+", action="append", default=[],
                        help="EDGE[:LAYER,...] then the pin patterns that lie on that edge")
    parser.add_argument("--corner", nargs="*", default=[], help="PIN:CORNER:REACH_UM, such as clk:northeast:15")
    parser.add_argument("--supply", nargs="*", default=[], help="PIN:LAYER")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole outline")
    parser.add_argument("--open-supply", nargs="*", default=[], help="layers on which no obstruction overlaps a supply pin")
    parser.add_argument("--liberty", nargs="*", default=[], help="CORNER=FILE, slowest first")
    parser.add_argument("--clock", nargs="*", default=[], help="NAME:PERIOD in the Liberty's time unit")
    parser.add_argument("--group", nargs="+", action="append", default=[], help="NAME then pin patterns")
    parser.add_argument("--unread", nargs="*", default=[], help="inputs that no register reads, as NAME or NAME[HIGH:LOW]")
    parser.add_argument("--show", nargs="*", default=[], help="pins whose arcs are printed")
    parser.add_argument("--load", type=float, default=4.0, help="output load in the Liberty's unit")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []

    def report(passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures.append(name)

    try:
        signal = check_lef(args, report)
    except (OSError, ViewError) as error:
        report(False, "lef", str(error))
        return 1
    if args.liberty:
        check_liberty(args, signal, report)
    print(f"views: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
