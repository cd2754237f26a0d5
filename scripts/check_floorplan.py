#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
TILE_DIE_AREA = "0 0 79.328 79.328"   # frozen at release 2.0's RTL freeze
TOP_DIE_UM = (429.408, 211.68)        # release 1.1's outline, kept for the chip floorplan
PLACED_UTILIZATION = (0.56, 0.66)   # outline at 58%, plus taps and repair buffers
TILE_PIN_LAYERS = {"M3", "M5"}
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = {"tile": "M6", "top": "M9"}
CHANNEL_UM = 12.0
TOP_SCAN_CHAINS = 17
CORNER_SHARE = 0.1                  # clk within this share of the width from the northeast corner
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Spare clusters: kinds and counts of a complete cluster, the cell of each
# (the repair may size a spare flop up, since it is left free),
# the reach from a function flop to a complete cluster of its clock, the
# regions that must hold one, and the share of the function's cell area.
SPARE_KINDS = {"inverter": 4, "buffer": 1, "delay": 1, "nand2": 1, "nand3": 1, "nor2": 1, "nor3": 1,
               "andor": 1, "orand": 1, "mux": 1, "xor": 1, "flop": 1, "tielow": 1, "tiehigh": 1}
SPARE_EXTRAS = {"spine": {"strong": 1}, "result": {"strong": 1}, "command": {"flop": 1},
                "registers": {"flop": 1}, "reset": {"flop": 1}}
SPARE_CELLS = {"inverter": "INVx2", "buffer": "BUFx4", "delay": "HB4xp67", "nand2": "NAND2x1", "nand3": "NAND3x1",
               "nor2": "NOR2x1", "nor3": "NOR3x1", "andor": "AO21x1", "orand": "OA21x2", "mux": "AO22x1",
               "xor": "XOR2x2", "flop": "SDFHx[1-4]", "strong": "BUFx12", "tielow": "TIELOx1", "tiehigh": "TIEHIx1"}
SPARE_TIE_FANOUT = 15
SPARE_REACH_UM = {"tile": 20.0, "top": 40.0}
SPARE_REGIONS = {"tile": ["core"], "top": ["column", "command", "spine", "result", "registers", "reset"]}
SPARE_SHARE = (0.005, 0.025)
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$")
CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

# DEF orientations against the plan's names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

TOP_PIN_EDGES = [
    ("act_*", "west"), ("wgt_*", "west"), ("cmd_*", "west"),
    ("res_*", "east"),
    ("apb_*", "south"), ("scan_*", "south"), ("pclk", "south"), ("presetn", "south"),
]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, sites, step = (int(value) for value in found.groups())
            self.rows.append((x / self.units, y / self.units, (x + sites * step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[self.unescape(words[1])] = {
                "net": words[4],
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "layers": {layer[0] for layer in layers},
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            }
        self.nets = {}
        self.routed = False
        for statement in self.section(text, "NETS"):
            self.routed |= "+ ROUTED" in statement
            name = statement.split()[1]
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"area": 0.0, "class": "", "inputs": [], "outputs": []}
                pin = None
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                direction = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(words[1].rstrip(";"))
                if direction:
                    macros[name][direction].append(pin)
            elif name and pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
                for direction in ("inputs", "outputs"):
                    if pin in macros[name][direction]:
                        macros[name][direction].remove(pin)
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["area"] = float(words[1]) * float(words[3])
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
    return macros


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def edge_of(design, pin):
    left, bottom, right, top = design.die
    distances = {"west": pin["x"] - left, "east": right - pin["x"],
                 "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# CHECKS SHARED BY BOTH LEVELS

def check_layers(design, settings, top_layer, faults):
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        faults.append(f"routing layer: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top_layer}")
    for name, pin in design.pins.items():
        if pin["use"] == "SIGNAL" and any(layer_index(layer) > layer_index(top_layer) for layer in pin["layers"]):
            faults.append(f"routing layer: pin {name} on {sorted(pin['layers'])}, above {top_layer}")


def check_supply_pins(design, level, faults):
    supply = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    if not supply:
        faults.append("supply: no supply pins")
    for pin in supply:
        if SUPPLY_PIN_LAYER[level] not in pin["layers"]:
            faults.append(f"supply: pin of {pin['net']} on {sorted(pin['layers'])}, not {SUPPLY_PIN_LAYER[level]}")


def core_box(design):
    heights = sorted({row[1] for row in design.rows})
    pitch = heights[1] - heights[0]
    return (min(row[0] for row in design.rows), heights[0],
            max(row[2] for row in design.rows), heights[-1] + pitch)


def check_utilization(design, macros, faults):
    left, bottom, right, top = core_box(design)
    area = sum(macros[part["master"]]["area"] for part in design.components.values()
               if not part["master"].startswith(PHYSICAL_CELLS))
    utilization = area / ((right - left) * (top - bottom))
    low, high = PLACED_UTILIZATION
    if not low <= utilization <= high:
        faults.append(f"utilization: {utilization:.1%} of the core, outside {low:.0%} to {high:.0%}")
    return utilization


# TILE

def check_tile(design, settings, macros, faults):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    if abs(width - height) > 0.01 * width:
        faults.append(f"outline: {width:.2f} x {height:.2f} um is not square")
    if settings.get("DIE_AREA") != TILE_DIE_AREA or "CORE_UTILIZATION" in settings:
        faults.append(f"outline: the settings do not fix the die at {TILE_DIE_AREA}")
    utilization = check_utilization(design, macros, faults)

    # Keep-outs: no macro, and no cell outside the rows
    for name, part in design.components.items():
        if macros.get(part["master"], {}).get("class", "").startswith("BLOCK"):
            faults.append(f"keep-out: macro {name} in the tile")
        if part["status"] == "UNPLACED":
            faults.append(f"keep-out: {name} is not placed")
    core_left, core_bottom, core_right, core_top = core_box(design)
    if min(core_left - left, core_bottom - bottom, right - core_right, top - core_top) < 1.0:
        faults.append("keep-out: less than 1 um between the die edge and the rows")

    # Pins: every signal on the south edge, on M3 or M5
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            faults.append(f"pins: {name} is not placed")
            continue
        if edge_of(design, pin) != "south":
            faults.append(f"pins: {name} on the {edge_of(design, pin)} edge")
        if not pin["layers"] <= TILE_PIN_LAYERS:
            faults.append(f"pins: {name} on {sorted(pin['layers'])}")

    check_layers(design, settings, TILE_TOP_LAYER, faults)
    check_supply_pins(design, "tile", faults)
    lengths, chained = check_chains(design, faults, int(settings["SCAN_CHAINS"]), settings)
    spares = check_spares(design, "tile", macros, faults, chained)
    return f"utilization {utilization:.1%}, outline {width:.2f} x {height:.2f} um, chains {lengths}\n{spares}"


def check_chains(design, faults, count, settings, through_tiles=False):
    scan_flop = settings["SCAN_FLOP"]
    loads = defaultdict(list)
    driven = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
            driven[(owner, pin)] = net
    pin_nets = {name: pin["net"] for name, pin in design.pins.items()}

    def sinks(net, inverted=False):
        # Loads of a net, seen through buffers and inverters
        found = []
        for owner, pin in loads[net]:
            master = design.components.get(owner, {}).get("master", "")
            if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                found.extend(sinks(driven[(owner, "Y")], inverted != master.startswith(("INV", "CKINV"))))
            elif owner == "PIN" and design.pins[Def.unescape(pin)]["direction"] == "INPUT":
                continue
            else:
                found.append((owner, pin, inverted))
        return found

    for name, part in design.components.items():
        if part["master"].startswith(settings["SCAN_PLAIN_FLOP"]):
            faults.append(f"chains: {name} is still a plain flop")
    flops = {name for name, part in design.components.items() if part["master"].startswith(scan_flop)}

    enabled = {owner for owner, pin, inverted in sinks(pin_nets[settings["SCAN_ENABLE_PORT"]])
               if pin == "SE" and not inverted}
    if flops - enabled:
        faults.append(f"chains: {len(flops - enabled)} scan flops without the scan enable")

    seen = set()
    lengths = []
    for chain in range(count):
        head = pin_nets.get(f"{settings.get('SCAN_IN_PORT', 'scan_in')}[{chain}]")
        tail = f"{settings.get('SCAN_OUT_PORT', 'scan_out')}[{chain}]"
        net, length, last = head, 0, None
        while True:
            following = [(owner, Def.unescape(pin)) for owner, pin, inverted in sinks(net)
                         if pin == "SI" or (owner == "PIN" and Def.unescape(pin) == tail)
                         or (through_tiles and Def.unescape(pin).startswith("scan_in[")
                             and design.components.get(owner, {}).get("master") == "mac_tile")]
            if len(following) != 1:
                faults.append(f"chains: chain {chain} breaks after {length} flops")
                break
            owner, pin = following[0]
            if owner == "PIN":
                break
            if pin.startswith("scan_in["):
                # Through the tile's own chain to its scan_out of the same bit
                bit = pin[len("scan_in"):]
                net = next((net for (part, out), net in driven.items()
                            if part == owner and Def.unescape(out) == f"scan_out{bit}"), None)
                continue
            if owner in seen:
                faults.append(f"chains: chain {chain} meets {owner} twice")
                break
            seen.add(owner)
            length += 1
            last = owner
            net = driven.get((owner, "QN"))
        if last and "SCAN_NOT_LAST" in settings and match(settings["SCAN_NOT_LAST"], Def.unescape(last)):
            faults.append(f"chains: chain {chain} ends on a synchronizer's first stage {last}")
        lengths.append(length)
    if flops - seen:
        faults.append(f"chains: {len(flops - seen)} scan flops on no chain")
    if not through_tiles and lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains: lengths {lengths} are not balanced")
    return lengths, seen


# SPARES

def flop_region(level, name, x, tiles_west, tiles_east):
    if level == "tile":
        return "core"
    if name.startswith("u_cmd"):
        return "command"
    if name.startswith("u_regs"):
        return "registers"
    if "reset_sync" in name or name.startswith("tile_reset"):
        return "reset"
    if name.startswith("u_result") and x > tiles_east:
        return "result"
    if name.startswith(("u_act_load", "u_wgt_load", "u_feeder")) or x < tiles_west:
        return "column"
    return "spine"


def check_spares(design, level, macros, faults, chained, changed=False):
    parts = design.components
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pins_of[owner][pin] = net
            loads[net].append((owner, pin))
    port_nets = {pin["net"]: name for name, pin in design.pins.items()}

    def root(net):
        # The port behind a net, through buffers, inverters and clock gates,
        # with the count of inversions
        inversions = 0
        for _ in range(40):
            if net in port_nets:
                return port_nets[net], inversions
            sources = [(owner, pin) for owner, pin in loads[net]
                       if owner in parts and pin in OUTPUT_PINS]
            if len(sources) != 1:
                return None, inversions
            owner = sources[0][0]
            master = parts[owner]["master"]
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            elif not master.startswith(("BUF", "HB", "ICG")):
                return None, inversions
            net = pins_of[owner].get("CLK" if master.startswith("ICG") else "A")
        return None, inversions

    def tied(net, tie):
        sources = [owner for owner, out in loads.get(net, []) if out in OUTPUT_PINS]
        return len(sources) == 1 and parts.get(sources[0], {}).get("master", "").startswith(tie)

    # A spare that a metal-only change used has left its ties, and its gate
    # drives a load. Without --changed, every spare must still be untouched.
    def is_used(name, kind, master):
        pins = pins_of[name]
        if kind == "flop":
            return not tied(pins.get("D"), "TIEHI")
        return any(not tied(pins.get(pin), "TIELO") for pin in macros[master]["inputs"]) or \
            any(len(loads.get(pins.get(pin), [])) > 1 for pin in macros[master]["outputs"])

    # CLUSTERS
    clusters = defaultdict(lambda: defaultdict(list))
    used = defaultdict(list)
    for name in parts:
        found = SPARE_NAME.match(Def.unescape(name))
        if found:
            region, index, kind, _ = found.groups()
            clusters[(region, int(index))][kind].append(name)
    if not clusters:
        faults.append("spares: no spare cells")
        return "no spares"

    complete = {}
    counts = defaultdict(lambda: defaultdict(int))
    spare_area = 0.0
    for (region, index), kinds in sorted(clusters.items()):
        clock = None
        for kind, names in kinds.items():
            counts[region][kind] += len(names)
            for name in names:
                master = parts[name]["master"]
                spare_area += macros.get(master, {}).get("area", 0.0)
                if kind not in SPARE_CELLS or not re.match(SPARE_CELLS[kind] + "_ASAP7", master):
                    faults.append(f"spares: {name} is {master}, not {SPARE_CELLS.get(kind, 'a known kind')}")
                    continue
                if parts[name]["status"] == "UNPLACED":
                    faults.append(f"spares: {name} is not placed")
                if kind.startswith("tie"):
                    net = pins_of[name].get(macros[master]["outputs"][0])
                    if len(loads.get(net, [])) - 1 > SPARE_TIE_FANOUT:
                        faults.append(f"spares: {name} holds more than {SPARE_TIE_FANOUT} inputs")
                    continue
                pins = pins_of[name]
                if changed and is_used(name, kind, master):
                    used[(region, index)].append(name)
                    for pin in macros[master]["inputs"]:
                        if pin in ("SI", "SE", "CLK"):
                            continue
                        if pins.get(pin) is None:
                            faults.append(f"spares: input {pin} of used {name} is open")
                        elif tied(pins.get(pin), "TIE"):
                            faults.append(f"spares: input {pin} of used {name} is still tied")
                    if kind != "flop" and not any(len(loads.get(pins.get(pin), [])) > 1
                                                  for pin in macros[master]["outputs"]):
                        faults.append(f"spares: used {name} drives nothing")
                    if kind != "flop":
                        continue
                for pin in macros[master]["inputs"]:
                    net = pins.get(pin)
                    if kind == "flop" and pin == "SI":
                        if name not in chained:
                            faults.append(f"spares: {name} is on no scan chain")
                    elif kind == "flop" and pin == "SE":
                        # The repair may build scan_en's tree of inverter pairs.
                        port, inversions = root(net)
                        if port != "scan_en" or inversions % 2:
                            faults.append(f"spares: {name} has no scan enable")
                    elif kind == "flop" and pin == "CLK":
                        port, inversions = root(net)
                        if port not in CLOCK_PORTS or inversions:
                            faults.append(f"spares: {name} is on no clock tree")
                        elif design.routed and net in port_nets:
                            faults.append(f"spares: {name} is clocked from the port, not from a tree")
                        elif clock and clock != port:
                            faults.append(f"spares: cluster {region} {index} has flops of two clocks")
                        clock = port
                    elif name in used[(region, index)]:
                        continue
                    else:
                        tie = "TIEHI" if kind == "flop" else "TIELO"
                        sources = [owner for owner, out in loads.get(net, []) if out in OUTPUT_PINS]
                        if len(sources) != 1 or not parts.get(sources[0], {}).get("master", "").startswith(tie):
                            faults.append(f"spares: input {pin} of {name} is not on a {tie} cell")
                if kind != "flop":
                    for pin in macros[master]["outputs"]:
                        if len(loads.get(pins.get(pin), [])) > 1:
                            faults.append(f"spares: output {pin} of {name} is not open")
        wanted = dict(SPARE_KINDS)
        for kind, count in SPARE_EXTRAS.get(region, {}).items() if level == "top" else ():
            wanted[kind] = wanted.get(kind, 0) + count
        free = {kind: [name for name in names if name not in used[(region, index)]] for kind, names in kinds.items()}
        missing = [kind for kind, count in wanted.items() if len(free.get(kind, [])) < count]
        if missing and used[(region, index)]:
            pass
        elif missing:
            faults.append(f"spares: cluster {region} {index} lacks {', '.join(missing)}")
        else:
            members = [parts[name] for names in kinds.values() for name in names]
            complete[(region, index)] = (clock, [(part["x"], part["y"]) for part in members])

    # REGIONS
    # After a metal-only change, no cell can be added, so the regions and reach
    # that the used clusters served are reported instead of judged.
    shortfalls = []
    for region in SPARE_REGIONS[level]:
        if not any(key[0] == region for key in complete):
            shortfalls.append(f"spares: region {region} has no complete cluster")
    for region in counts:
        if region not in SPARE_REGIONS[level]:
            faults.append(f"spares: cluster in unknown region {region}")

    # REACH
    tiles = [part for part in parts.values() if part["master"] == "mac_tile"]
    tiles_west = min((part["x"] for part in tiles), default=0.0)
    tiles_east = max((part["x"] + macros["mac_tile"]["width"] for part in tiles), default=0.0)
    reach = SPARE_REACH_UM[level]
    farthest = defaultdict(float)
    for name, part in parts.items():
        if not part["master"].startswith("SDFH") or SPARE_NAME.match(Def.unescape(name)):
            continue
        port, _ = root(pins_of[name].get("CLK"))
        region = flop_region(level, Def.unescape(name), part["x"], tiles_west, tiles_east)
        distance = min((max(abs(part["x"] - x) + abs(part["y"] - y) for x, y in members)
                        for clock, members in complete.values() if clock == port), default=float("inf"))
        farthest[region] = max(farthest[region], distance)
    for region, distance in sorted(farthest.items()):
        if distance > reach:
            shortfalls.append(f"spares: a function flop of region {region} lies {distance:.1f} um from a complete "
                              f"cluster of its clock, more than {reach:g} um")
    if changed and used:
        report = shortfalls
    else:
        faults.extend(shortfalls)
        report = []

    # AREA
    function_area = sum(macros[part["master"]]["area"] for name, part in parts.items()
                        if not part["master"].startswith(PHYSICAL_CELLS) and not SPARE_NAME.match(Def.unescape(name))
                        and not macros[part["master"]]["class"].startswith("BLOCK"))
    heights = sorted({row[1] for row in design.rows})
    row_area = sum(right - x for x, y, right in design.rows) * (heights[1] - heights[0])
    # The share is judged on the routed layout, whose function area holds the
    # tree and the repair's buffers.
    share = spare_area / function_area
    low, high = SPARE_SHARE
    if design.routed and not low <= share <= high:
        faults.append(f"spares: {share:.2%} of the function's cell area, outside {low:.1%} to {high:.1%}")

    lines = [f"spares: {len(complete)} complete clusters of {len(clusters)}, {spare_area:.1f} um2, "
             f"{share:.2%} of the function's {function_area:.1f} um2 and {spare_area / row_area:.2%} of the rows"]
    for region in sorted(counts):
        clocks = sorted({complete[key][0] or "none" for key in complete if key[0] == region})
        kinds = " ".join(f"{kind} {counts[region][kind]}" for kind in SPARE_CELLS if counts[region][kind])
        whole = sum(1 for key in complete if key[0] == region)
        lines.append(f"spares: {region}: {sum(1 for key in clusters if key[0] == region)} clusters, {whole} complete, on "
                     f"{'/'.join(clocks) or 'no clock'}, farthest function flop {farthest.get(region, 0.0):.1f} um; {kinds}")
    for (region, index), names in sorted((key, names) for key, names in used.items() if names):
        lines.append(f"spares: used in {region} {index}: {' '.join(sorted(Def.unescape(name) for name in names))}")
    if changed:
        lines.append(f"spares: {sum(len(names) for names in used.values())} cells used by the change")
    lines.extend(f"{line} (after the change)" for line in report)
    return "\n".join(lines)


# TOP

def lanes():
    with open("rtl/mac_pkg.sv") as package:
        found = re.search(r"localparam int LANES = (\d+);", package.read())
    if not found:
        raise SystemExit("floorplan: LANES not found in rtl/mac_pkg.sv")
    return int(found.group(1))


def check_top(design, settings, macros, faults, changed=False):
    left, bottom, right, top = design.die
    parts = design.components
    if abs(right - left - TOP_DIE_UM[0]) > 0.001 or abs(top - bottom - TOP_DIE_UM[1]) > 0.001:
        faults.append(f"outline: {right - left:.3f} x {top - bottom:.3f} um, not {TOP_DIE_UM[0]} x {TOP_DIE_UM[1]}")

    def of_master(prefix):
        return sorted(((name, part) for name, part in parts.items() if part["master"].startswith(prefix)),
                      key=lambda item: (item[1]["x"], item[1]["y"]))

    tiles = of_master("mac_tile")
    activation = of_master("fakeram_256x128")
    weights = of_master("fakeram7_256x32")
    weight_srams = 2 * ((lanes() + 1) // 2)
    if len(tiles) != 8 or len(activation) != 2 or len(weights) != weight_srams:
        faults.append(f"macros: {len(tiles)} tiles, {len(activation)} and {len(weights)} SRAMs, "
                      f"not 8, 2 and {weight_srams}")
        return "incomplete"

    # SRAM column on the west edge
    west_of_tiles = min(part["x"] for name, part in tiles)
    for name, part in activation + weights:
        if part["x"] + macros[part["master"]]["width"] > west_of_tiles:
            faults.append(f"macros: {name} is not in the west column")
    for name, part in activation:
        if ORIENT.get(part["orient"]) != "MY":
            faults.append(f"macros: {name} is {ORIENT.get(part['orient'])}, not MY")
    bank_split = sorted(part["x"] for name, part in weights)[weight_srams // 2]
    for name, part in weights:
        wanted = "R0" if part["x"] < bank_split else "MY"
        if ORIENT.get(part["orient"]) != wanted:
            faults.append(f"macros: {name} is {ORIENT.get(part['orient'])}, not {wanted}")

    # Tiles in two rows of four, the south row mirrored
    rows = sorted({round(part["y"], 2) for name, part in tiles})
    if len(rows) != 2:
        faults.append(f"tiles: in {len(rows)} rows, not 2")
    for row, wanted in zip(rows, ("MX", "R0")):
        members = sorted((part["x"], name, part) for name, part in tiles if round(part["y"], 2) == row)
        if len(members) != 4:
            faults.append(f"tiles: {len(members)} in the row at y {row}")
        for x, name, part in members:
            if ORIENT.get(part["orient"]) != wanted:
                faults.append(f"tiles: {name} is {ORIENT.get(part['orient'])}, not {wanted}")
        for (x, name, part), (next_x, next_name, next_part) in zip(members, members[1:]):
            gap = next_x - (x + macros[part["master"]]["width"])
            if gap > CHANNEL_UM:
                faults.append(f"tiles: {gap:.1f} um between {name} and {next_name}")

    # Pins by edge, clk at the northeast corner
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        for pattern, edge in TOP_PIN_EDGES:
            if match(pattern, name) and edge_of(design, pin) != edge:
                faults.append(f"pins: {name} on the {edge_of(design, pin)} edge, not {edge}")
    clock = design.pins.get("clk")
    corner = CORNER_SHARE * (right - left)
    if not clock or clock["x"] is None or right - clock["x"] > corner or top - clock["y"] > corner:
        faults.append("pins: clk is not at the northeast corner")

    check_layers(design, settings, TOP_TOP_LAYER, faults)
    check_supply_pins(design, "top", faults)
    lengths, chained = check_chains(design, faults, TOP_SCAN_CHAINS, settings, through_tiles=True)
    spares = check_spares(design, "top", macros, faults, chained, changed)
    return f"{len(tiles)} tiles, {len(activation) + len(weights)} SRAMs, top flops by chain {lengths}\n{spares}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", action="store_true",
                        help="a metal-only change has used spare cells of the top")
    args = parser.parse_args()

    design = Def(args.def_file)
    settings = flow_settings(args.config)
    macros = lef_macros(args.lef)
    faults = []
    if args.level == "tile":
        summary = check_tile(design, settings, macros, faults)
    else:
        summary = check_top(design, settings, macros, faults, args.changed)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan {args.level}: {summary}")
    print(f"floorplan {args.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
