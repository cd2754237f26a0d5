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
CORNER_SHARE = 0.1                  # clk within this share of the width from the northeast corner
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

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
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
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
                macros[name] = {"area": 0.0, "class": ""}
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
    lengths = check_chains(design, settings, faults)
    return f"utilization {utilization:.1%}, outline {width:.2f} x {height:.2f} um, chains {lengths}"


def check_chains(design, settings, faults):
    scan_flop = settings["SCAN_FLOP"]
    count = int(settings["SCAN_CHAINS"])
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
        head = pin_nets.get(f"{settings['SCAN_IN_PORT']}[{chain}]")
        tail = f"{settings['SCAN_OUT_PORT']}[{chain}]"
        net, length, last = head, 0, None
        while True:
            following = [(owner, pin) for owner, pin, inverted in sinks(net)
                         if pin == "SI" or (owner == "PIN" and Def.unescape(pin) == tail)]
            if len(following) != 1:
                faults.append(f"chains: chain {chain} breaks after {length} flops")
                break
            owner, pin = following[0]
            if owner == "PIN":
                break
            if owner in seen:
                faults.append(f"chains: chain {chain} meets {owner} twice")
                break
            seen.add(owner)
            length += 1
            last = owner
            net = driven.get((owner, "QN"))
        if last and match(settings["SCAN_NOT_LAST"], Def.unescape(last)):
            faults.append(f"chains: chain {chain} ends on a synchronizer's first stage {last}")
        lengths.append(length)
    if flops - seen:
        faults.append(f"chains: {len(flops - seen)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains: lengths {lengths} are not balanced")
    return lengths


# TOP

def lanes():
    with open("rtl/mac_pkg.sv") as package:
        found = re.search(r"localparam int LANES = (\d+);", package.read())
    if not found:
        raise SystemExit("floorplan: LANES not found in rtl/mac_pkg.sv")
    return int(found.group(1))


def check_top(design, settings, macros, faults):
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
    return f"{len(tiles)} tiles, {len(activation) + len(weights)} SRAMs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    design = Def(args.def_file)
    settings = flow_settings(args.config)
    macros = lef_macros(args.lef)
    faults = []
    if args.level == "tile":
        summary = check_tile(design, settings, macros, faults)
    else:
        summary = check_top(design, settings, macros, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan {args.level}: {summary}")
    print(f"floorplan {args.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
