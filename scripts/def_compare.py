#!/usr/bin/env python3
"""Compare the routed DEF of a metal-only change with its start: cells, pins,
supply wiring, and the wires and vias of each signal net by layer."""
import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or not found["COMPONENTS"] or not found["NETS"]:
        sys.exit("FAIL def_compare: %s has no units, components or nets" % path)
    return found, int(units.group(1))


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def components(body):
    cells = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            sys.exit("FAIL def_compare: unparsed component %r" % statement[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def via_layers(vias_body, lefs):
    layers = {}
    for statement in statements(vias_body):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        if found:
            layers[match.group(1)] = found.group(2)
        else:
            cuts = re.findall(r"\+ RECT (\S+)", match.group(2)) + re.findall(r"\n\s*(\S+) \(", match.group(2))
            layers[match.group(1)] = next((c for c in cuts if c.startswith("V")), "?")
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            cuts = [layer for layer in re.findall(r"LAYER (\S+)", match.group(0)) if layer.startswith("V")]
            layers.setdefault(match.group(1), cuts[0] if cuts else "?")
    return layers


def net_shapes(body, vias):
    """Each net's wiring as a sorted list of shapes for each layer."""
    nets = {}
    for statement in statements(body):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            sys.exit("FAIL def_compare: unparsed net %r" % statement[:80])
        name, rest = match.groups()
        shapes = collections.defaultdict(list)
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)
        if len(routed) == 2:
            for element in re.split(r"\bNEW\b", routed[1]):
                element = re.split(r"\+ (?!MASK|RECT)", element)[0]
                tokens = element.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                previous = None
                position = 1
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        x, y = tokens[position + 1], tokens[position + 2]
                        ext = tokens[position + 3] if tokens[position + 3] != ")" else None
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        previous = (x, y)
                        points.append(previous)
                        position += 4 if ext is None else 5
                    elif token == "RECT":
                        shapes[layer].append(("rect",) + tuple(tokens[position + 2:position + 6]))
                        position += 7
                    elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                        position += 1 if token == "TAPER" else 2
                    elif token == "VIRTUAL":
                        position += 5
                    else:
                        cut = vias.get(token)
                        if cut is None:
                            sys.exit("FAIL def_compare: net %s: unknown via or token %r" % (name, token))
                        shapes[cut].append(("via", token, previous))
                        position += 1
                for start, end in zip(points, points[1:]):
                    shapes[layer].append(("wire", min(start, end), max(start, end)))
        nets[name] = {layer: sorted(items) for layer, items in shapes.items()}
    return nets


def length(items, units):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for kind, a, b in
               (item for item in items if item[0] == "wire")) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--held", nargs="*", default=[],
                        help="layers that must be unchanged: FAIL if any shape on them differs")
    args = parser.parse_args()

    before, units = sections(args.before)
    after, _ = sections(args.after)

    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(n for n in cells_before.keys() & cells_after.keys() if cells_before[n][0] != cells_after[n][0])
    moved = sorted(n for n in cells_before.keys() & cells_after.keys() if cells_before[n][1] != cells_after[n][1])
    print("cells: %d, added %d, removed %d, resized %d, moved %d" %
          (len(cells_after), len(added), len(removed), len(resized), len(moved)))
    print("pins: %s" % ("unchanged" if before["PINS"] == after["PINS"] else "CHANGED"))
    print("supply wiring: %s" % ("unchanged" if before["SPECIALNETS"] == after["SPECIALNETS"] else "CHANGED"))

    vias = via_layers(before["VIAS"] + after["VIAS"], args.lef)
    nets_before = net_shapes(before["NETS"], vias)
    nets_after = net_shapes(after["NETS"], vias)
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    changed = sorted(n for n in nets_before.keys() & nets_after.keys() if nets_before[n] != nets_after[n])
    print("nets: %d new, %d removed, %d with changed wiring" % (len(new_nets), len(gone_nets), len(changed)))

    layers = sorted({layer for name in new_nets + changed + gone_nets
                     for nets in (nets_before, nets_after) if name in nets for layer in nets[name]})
    touched = []
    print("%-6s %12s %12s %10s %8s %8s" % ("layer", "wire before", "wire after", "vias b/a", "", "changed"))
    for layer in layers:
        items_before = [s for n in changed + gone_nets for s in nets_before.get(n, {}).get(layer, [])]
        items_after = [s for n in changed + new_nets for s in nets_after.get(n, {}).get(layer, [])]
        same = sorted(items_before) == sorted(items_after)
        if not same:
            touched.append(layer)
        vias_before = sum(1 for s in items_before if s[0] == "via")
        vias_after = sum(1 for s in items_after if s[0] == "via")
        print("%-6s %10.1f um %10.1f um %5d/%-5d %8s %8s" % (layer, length(items_before, units), length(items_after, units),
                                                        vias_before, vias_after, "", "yes" if not same else "no"))
    print("layers changed: %s" % (" ".join(touched) or "none"))
    print("changed nets: %s" % " ".join(new_nets + changed + gone_nets))

    failures = []
    if added or removed or resized or moved:
        failures.append("cells added, removed, resized or moved")
    if before["PINS"] != after["PINS"]:
        failures.append("pins changed")
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        failures.append("supply wiring changed")
    held = [layer for layer in args.held if layer in touched]
    if held:
        failures.append("held layers changed: %s" % " ".join(held))
    if failures:
        print("FAIL def_compare: " + "; ".join(failures))
        sys.exit(1)
    print("PASS def_compare")


if __name__ == "__main__":
    main()
