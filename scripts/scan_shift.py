#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

SCAN_FLOP = "SDF"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
PLAIN_SEQUENTIAL = ("DFF", "DHL", "DLL", "ASYNC")
CLOCK_PERIOD_NS = 10
PATTERN = [index % 2 for index in range(16)] + [0] * 8 + [1] + [0] * 8   # alternating, then a walking one
PATTERN_AFTER_CAPTURE = [1 - bit for bit in PATTERN]
SCAN_EN_SETTLE_NS = 3.75                                                 # the shift mode's constraints on scan_en


class ChainError(Exception):
    pass


# VERILOG NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                   # in declaration order
        self.directions = {}
        self.ranges = {}                  # bus name to (msb, lsb)
        self.instances = []               # (cell, name, {pin: expression})
        self.assigns = []
        self.parameters = {}

    def value(self, expression):
        for name, value in self.parameters.items():
            expression = re.sub(rf"\b{name}\b", str(value), expression)
        if not re.fullmatch(r"[\d\s+*/()-]+", expression):
            raise ChainError(f"{self.name}: cannot evaluate {expression}")
        return int(eval(expression))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator=","):
    parts, depth, escaped, current = [], 0, False, []
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def statements(body):
    # Escaped names may hold a semicolon, so split with escapes in mind.
    return split_top(body, ";")


def parse_verilog(paths, structural=True):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            header, _, body = match.group(2).partition(";")
            ansi = re.search(r"\((.*)\)", header, re.S)
            if ansi:
                for item in split_top(ansi.group(1)):
                    declared = re.match(r"(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*(\S+)", item)
                    if declared:
                        add_declaration(module, declared.group(1), declared.group(2), declared.group(3))
                    else:
                        module.ports.append(item.lstrip("\\").strip())
            for statement in statements(body):
                parse_statement(module, statement, structural)
            modules[module.name] = module
    return modules


def add_declaration(module, kind, bus, names):
    for name in split_top(names):
        name = name.lstrip("\\").strip()
        if bus:
            msb, lsb = bus.strip("[] ").split(":")
            module.ranges[name] = (module.value(msb), module.value(lsb))
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
            if name not in module.ports:
                module.ports.append(name)


def parse_statement(module, statement, structural):
    declared = re.match(r"(input|output|inout|wire|reg|logic|supply0|supply1|tri)\s+(?:wire\s+|reg\s+|logic\s+)?"
                        r"(\[[^\]]*\])?\s*(.*)$", statement, re.S)
    if declared:
        add_declaration(module, declared.group(1), declared.group(2), declared.group(3))
        return
    parameter = re.match(r"(?:parameter|localparam)\s+(?:integer\s+)?(\w+)\s*=\s*(.+)$", statement, re.S)
    if parameter:
        module.parameters[parameter.group(1)] = module.value(parameter.group(2))
        return
    if not structural:
        return
    if statement.startswith("assign"):
        left, _, right = statement[len("assign"):].partition("=")
        module.assigns.append((left.strip(), right.strip()))
        return
    if re.match(r"(timescale|`|parameter|localparam|always|initial|specify|primitive|function|task)", statement):
        return
    instance = re.match(r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*(\[[^\]]*\])?\s*\((.*)\)\s*$",
                        statement, re.S)
    if not instance:
        raise ChainError(f"{module.name}: cannot read the statement '{' '.join(statement.split())[:80]}'")
    pins = {}
    for connection in split_top(instance.group(4)):
        pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
        if not pin:
            raise ChainError(f"{module.name}: instance {instance.group(2).strip()} is not connected by name")
        pins[pin.group(1)] = pin.group(2).strip()
    module.instances.append((instance.group(1).lstrip("\\"), instance.group(2).strip().lstrip("\\"), pins))


def bits(module, expression):
    """Net names of an expression, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(module, part))
        return result
    constant = re.match(r"(\d+)'[bB]([01xXzZ]+)$", expression)
    if constant:
        return [f"1'b{value}" for value in constant.group(2).rjust(int(constant.group(1)), "0")]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    selected = re.match(r"(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
    if selected:
        name, high = selected.group(1), int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in module.ranges:
        msb, lsb = module.ranges[expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
    return [expression]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                self.join(target, source)
        self.loads = defaultdict(list)    # net to [(instance, cell, pin bit)]
        self.pins = {}                    # (instance, pin bit) to net
        self.cells = {}
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            model = modules.get(cell)
            if model is None:
                raise ChainError(f"no model for cell {cell} ({name})")
            for pin, expression in connections.items():
                pin_bits = port_bits(model, pin)
                nets = bits(module, expression)
                if not nets:
                    continue
                if len(nets) != len(pin_bits):
                    raise ChainError(f"{module.name}: {name}.{pin} has {len(nets)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    if model.directions.get(pin) == "input":
                        self.loads[net].append((name, cell, pin_bit))
        self.outputs = defaultdict(list)
        for port in module.ports:
            if module.directions.get(port) == "output":
                for port_bit in port_bits(module, port):
                    self.outputs[self.find(port_bit)].append(port_bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def next_elements(graph, net, modules, scan_in, scan_out):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port_bit in graph.outputs.get(net, []):
            if port_bit.startswith(scan_out + "["):
                found.append(("out", port_bit, parity))
        for instance, cell, pin in graph.loads.get(net, []):
            if cell.startswith(SCAN_FLOP) and pin == "SI":
                found.append(("flop", instance, parity))
            elif cell in modules and modules[cell].instances and pin.startswith(scan_in + "["):
                found.append(("block", (instance, pin), parity))
            elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                flip = 1 if cell.startswith(INVERTERS) else 0
                frontier.append((graph.pins[(instance, "Y")], parity ^ flip))
    return found


def trace(modules, name, start, scan_in, scan_out, cache, used):
    """Length, inversion and end of the chain that enters module name at port bit start."""
    if (name, start) in cache:
        return cache[(name, start)]
    module = modules[name]
    graph = cache.setdefault(("graph", name), Graph(module, modules))
    net = graph.find(start)
    length = 0
    inversion = 0
    while True:
        found = next_elements(graph, net, modules, scan_in, scan_out)
        if len(found) != 1:
            where = f"{name}: chain from {start} after {length} flops"
            if not found:
                raise ChainError(f"{where} reaches no scan input or {scan_out} port (net {net})")
            raise ChainError(f"{where} branches to {', '.join(str(item[1]) for item in found)}")
        kind, target, parity = found[0]
        inversion ^= parity
        if kind == "out":
            cache[(name, start)] = (length, inversion, target)
            return length, inversion, target
        if kind == "flop":
            if target in used[name]:
                raise ChainError(f"{name}: chain from {start} reaches {target} a second time")
            used[name].add(target)
            cell = graph.cells[target]
            output = "QN" if (target, "QN") in graph.pins else "Q"
            if (target, output) not in graph.pins:
                raise ChainError(f"{name}: {target} ({cell}) has no Q or QN connection")
            inversion ^= 1 if output == "QN" else 0
            length += 1
            net = graph.pins[(target, output)]
        else:
            instance, pin = target
            block = graph.cells[instance]
            inner_length, inner_inversion, inner_end = trace(modules, block, pin, scan_in, scan_out, cache, used)
            length += inner_length
            inversion ^= inner_inversion
            if (instance, inner_end) not in graph.pins:
                raise ChainError(f"{name}: {instance}.{inner_end} is not connected")
            net = graph.pins[(instance, inner_end)]


def count_flops(modules, name, counts):
    total_scan, total_plain = 0, 0
    for cell, instance, _ in modules[name].instances:
        if cell in modules and modules[cell].instances:
            scan, plain = count_flops(modules, cell, counts)
            total_scan += scan
            total_plain += plain
        elif cell.startswith(SCAN_FLOP):
            total_scan += 1
        elif cell.startswith(PLAIN_SEQUENTIAL):
            total_plain += 1
            counts["plain"].append(f"{name}/{instance} ({cell})")
    return total_scan, total_plain


# SIMULATION MODELS
def build_models(libraries, work, cells):
    """Cell models from the Liberty files, with behavioural clock gates and empty physical cells."""
    models = os.path.join(work, "cells.v")
    plain = []
    for library in libraries:
        target = os.path.join(work, os.path.basename(library).removesuffix(".gz"))
        if library.endswith(".gz"):
            subprocess.run(f"gzip -dc {library} > {target}", shell=True, check=True)
        else:
            subprocess.run(["cp", library, target], check=True)
        plain.append(target)
    script = f"read_liberty -ignore_miss_func {' '.join(plain)}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError(f"cell models: yosys failed: {result.stderr.strip()[-400:]}")
    for path in plain:
        os.remove(path)

    known = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    extra = []
    for cell, has_pins in sorted(cells.items()):
        if cell in known:
            continue
        if cell.startswith("ICG"):
            # The clock gates have no function in the Liberty files. The enable
            # latch is transparent while CLK is low, and SE forces it open.
            extra.append(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;\n"
                         "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\nendmodule\n")
        elif not has_pins:
            extra.append(f"module {cell} ();\nendmodule\n")
    with open(models, "a") as handle:
        handle.write("\n".join(extra))
    return models


# TESTBENCH
def write_testbench(path, top, chains, hold_high, clocks, scan_in, scan_out, scan_enable, protocol):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in top.ports:
        width = ""
        if port in top.ranges:
            msb, lsb = top.ranges[port]
            width = f"[{msb}:{lsb}] "
        if top.directions.get(port) == "output":
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port == scan_enable:
            lines.append(f"  reg {port} = 1'b1;")
        elif port in hold_high:
            lines.append(f"  wire {width}{port} = '1;")
        elif port == scan_in:
            lines.append(f"  reg {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port} = '0;")
        connections.append(f".{port}({port})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")

    # SETTLING PROTOCOL
    # The shift mode's constraints time the scan enable's tree to settle within
    # SETTLE_NS, so no clock edge may come sooner after one of its changes. Both sides of the capture
    # are checked on every clock of the bench.
    lines += [
        "",
        f"  localparam real SETTLE_NS = {protocol['settle']:g};",
        f"  localparam real HALF_NS = {CLOCK_PERIOD_NS / 2:g};",
        f"  localparam real CAPTURE_DELAY_NS = {protocol['capture']:g};   // {scan_enable} falling to the capture edge",
        f"  localparam real SHIFT_DELAY_NS = {protocol['shift']:g};     // {scan_enable} rising to the first shift edge",
        "  realtime scan_en_changed = -1.0e9;",
        "  realtime last_edge = -1.0e9;",
        "  integer violations = 0;",
        "",
        f"  always @({scan_enable}) begin",
        "    scan_en_changed = $realtime;",
        "    assert (last_edge != $realtime)",
        "    else begin",
        "      violations = violations + 1;",
        f"      $display(\"protocol: {scan_enable} changed at %.3f ns, on a clock edge\", $realtime);",
        "    end",
        "  end",
    ]
    for clock in clocks:
        lines += [
            "",
            f"  always @(posedge {clock}) begin",
            "    last_edge = $realtime;",
            "    assert ($realtime - scan_en_changed >= SETTLE_NS)",
            "    else begin",
            "      violations = violations + 1;",
            f"      $display(\"protocol: {clock} edge at %.3f ns, %.3f ns after {scan_enable} changed\", $realtime,",
            "               $realtime - scan_en_changed);",
            "    end",
            "  end",
        ]

    # SHIFT
    length_max = max(length for _, length, _, _ in chains)
    first = "".join(str(bit) for bit in PATTERN)
    second = "".join(str(bit) for bit in PATTERN_AFTER_CAPTURE)
    cycles = length_max + len(PATTERN) + 1
    lines += [
        "",
        f"  localparam [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b{first[::-1]};",
        f"  localparam [{len(PATTERN) - 1}:0] PATTERN_AFTER_CAPTURE = {len(PATTERN)}'b{second[::-1]};",
        "",
        "  function automatic logic stimulus(input integer phase, input integer cycle);",
        f"    if (cycle < 0 || cycle >= {len(PATTERN)})",
        "      stimulus = 1'b0;",
        "    else",
        "      stimulus = phase ? PATTERN_AFTER_CAPTURE[cycle] : PATTERN[cycle];",
        "  endfunction",
        "",
        "  task automatic shift_cycle(input real lead_ns);",
        "    #(lead_ns);",
        f"    {' '.join(f'{clock} = 1;' for clock in clocks)}",
        "    #(HALF_NS);",
        f"    {' '.join(f'{clock} = 0;' for clock in clocks)}",
        "  endtask",
        "",
    ]
    for index, _, _, _ in chains:
        lines.append(f"  integer errors_{index} = 0;")
    lines += [
        "",
        "  // Chain contents before the first shift and after the capture are unknown, so",
        "  // each chain is compared from its length on.",
        "  task automatic flush(input integer phase, input real lead_ns);",
        "    integer cycle;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      shift_cycle(cycle == 0 ? lead_ns : HALF_NS);",
    ]
    for index, length, inversion, _ in chains:
        lines += [
            f"      if (cycle >= {length} && cycle < {length + len(PATTERN)} &&"
            f" {scan_out}[{index}] !== (stimulus(phase, cycle - {length}) ^ 1'b{inversion})) begin",
            f"        if (errors_{index} < 5) $display(\"chain {index} phase %0d cycle %0d: %b, expected %b\", phase,"
            f" cycle, {scan_out}[{index}], stimulus(phase, cycle - {length}) ^ 1'b{inversion});",
            f"        errors_{index} = errors_{index} + 1;",
            "      end",
            f"      {scan_in}[{index}] = stimulus(phase, cycle);",
        ]
    lines += ["    end", "  endtask", ""]

    # TEST SEQUENCE
    # Shift, capture with the scan enable low (one pulse a clock, in separate
    # cycles), then shift out the capture while a second pattern goes in and out.
    lines += [
        "  initial begin",
        "    flush(0, HALF_NS);",
        f"    #(HALF_NS) {scan_enable} = 1'b0;",
    ]
    for position, clock in enumerate(clocks):
        lead = "CAPTURE_DELAY_NS" if position == 0 else "HALF_NS"
        lines += [f"    #({lead}) {clock} = 1'b1;", f"    #(HALF_NS) {clock} = 1'b0;"]
    lines += [
        f"    #(HALF_NS) {scan_enable} = 1'b1;",
        "    flush(1, SHIFT_DELAY_NS);",
    ]
    for index, _, _, _ in chains:
        lines.append(f"    $display(\"RESULT chain {index} %0d mismatches\", errors_{index});")
    lines += [
        "    $display(\"RESULT protocol %0d violations\", violations);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist, "
                                                 "before and after a capture under the scan enable protocol.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any block netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for the cell models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--hold-high", nargs="*", default=["scan_en", "scan_mode"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en",
                        help="driven low for the capture, also when listed under --hold-high")
    parser.add_argument("--settle-ns", type=float, default=SCAN_EN_SETTLE_NS,
                        help="least time from a scan enable change to any clock edge")
    parser.add_argument("--capture-delay-ns", type=float, default=CLOCK_PERIOD_NS,
                        help="time from the scan enable falling to the capture edge")
    parser.add_argument("--shift-delay-ns", type=float, default=CLOCK_PERIOD_NS,
                        help="time from the scan enable rising to the first shift edge")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulate", default="",
                        help="simulator command with {files} (a file list) and {top}; Icarus when empty")
    args = parser.parse_args()
    for name in ("settle_ns", "capture_delay_ns", "shift_delay_ns"):
        if getattr(args, name) <= 0:
            parser.error(f"--{name.replace('_', '-')} must be positive")
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    try:
        # TRACE
        design = parse_verilog(args.netlist)
        if args.top not in design:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlist)}")
        cells = {}
        for module in design.values():
            for cell, _, pins in module.instances:
                if cell not in design:
                    cells[cell] = cells.get(cell, False) or bool(pins)
        models = [build_models(args.lib, args.work, cells)]
        library = parse_verilog(models + args.models, structural=False)
        modules = {**library, **design}
        top = design[args.top]
        if args.scan_in not in top.ranges or args.scan_out not in top.ranges:
            raise ChainError(f"{args.top} has no bus ports {args.scan_in} and {args.scan_out}")
        if len(port_bits(top, args.scan_in)) != args.chains:
            raise ChainError(f"{args.top} has {len(port_bits(top, args.scan_in))} scan inputs, expected {args.chains}")

        cache, used = {}, defaultdict(set)
        chains = []
        for index in range(args.chains):
            length, inversion, end = trace(modules, args.top, f"{args.scan_in}[{index}]",
                                           args.scan_in, args.scan_out, cache, used)
            if end != f"{args.scan_out}[{index}]":
                raise ChainError(f"chain {index} ends at {end}, not {args.scan_out}[{index}]")
            chains.append((index, length, inversion, end))
            print(f"chain {index}: {length} flops, {'inverting' if inversion else 'not inverting'}")
        counts = defaultdict(list)
        scan_total, plain_total = count_flops(modules, args.top, counts)
        chained = sum(length for _, length, _, _ in chains)
        if plain_total:
            raise ChainError(f"{plain_total} flops without scan, e.g. {', '.join(counts['plain'][:3])}")
        if chained != scan_total:
            raise ChainError(f"{scan_total} scan flops but {chained} on the chains")
        print(f"{scan_total} scan flops, every one on a chain")

        # SIMULATE
        testbench = os.path.join(args.work, "scan_shift_tb.sv")
        clocks = [clock for clock in args.clocks if clock in top.ports]
        if not clocks:
            raise ChainError(f"{args.top} has none of the clocks {' '.join(args.clocks)}")
        if args.scan_enable not in top.ports:
            raise ChainError(f"{args.top} has no scan enable port {args.scan_enable}")
        protocol = {"settle": args.settle_ns, "capture": args.capture_delay_ns, "shift": args.shift_delay_ns}
        write_testbench(testbench, top, chains, args.hold_high, clocks, args.scan_in, args.scan_out,
                        args.scan_enable, protocol)
        sources = [testbench] + models + args.models + args.netlist
        if args.simulate:
            file_list = os.path.join(args.work, "scan_shift.f")
            open(file_list, "w").write("\n".join(sources) + "\n")
            command = args.simulate.format(files=file_list, top="scan_shift_tb")
            simulated = subprocess.run(command, shell=True, capture_output=True, text=True)
        else:
            binary = os.path.join(args.work, "scan_shift.vvp")
            compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                                      capture_output=True, text=True)
            if compiled.returncode != 0:
                raise ChainError(f"compile failed: {compiled.stderr.strip()[-800:]}")
            simulated = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
        open(os.path.join(args.work, "scan_shift.log"), "w").write(simulated.stdout + simulated.stderr)
        if simulated.returncode != 0:
            raise ChainError(f"simulation failed: {(simulated.stdout + simulated.stderr).strip()[-800:]}")
        results = dict(re.findall(r"^RESULT chain (\d+) (\d+) mismatches", simulated.stdout, re.M))
        violations = re.findall(r"^RESULT protocol (\d+) violations", simulated.stdout, re.M)
        failed = False
        for line in simulated.stdout.splitlines():
            if line.startswith(("chain ", "protocol: ")):
                print(f"  {line}")
        for index, length, _, _ in chains:
            if str(index) not in results:
                print(f"chain {index}: no result from the simulation")
                failed = True
            elif results[str(index)] != "0":
                print(f"chain {index}: {results[str(index)]} mismatches")
                failed = True
        if len(violations) != 1:
            print("protocol: no result from the simulation")
            failed = True
        elif violations[0] != "0":
            print(f"protocol: {violations[0]} clock edges within {args.settle_ns:g} ns of a {args.scan_enable} change")
            failed = True
    except (ChainError, OSError) as error:
        print(f"FAIL scan_shift {args.top}: {error} ({time.time() - started:.0f} s)")
        return 1

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} scan_shift {args.top}: {len(chains)} chains, {chained} flops, "
          f"longest {max(length for _, length, _, _ in chains)}, pattern of {len(PATTERN)} bits before and after "
          f"a capture {args.capture_delay_ns:g} ns after {args.scan_enable} fell and {args.shift_delay_ns:g} ns "
          f"before the next shift edge (settling {args.settle_ns:g} ns) ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
