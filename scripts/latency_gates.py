#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TESTBENCH = "tb/gates/latency_tb.sv"
TESTBENCH_TOP = "latency_tb"
KIT_VT = "R"                 # the kit's models are written for its RVT cells
ACT_SRAM = "fakeram_256x128"
WGT_SRAM = "fakeram7_256x32"
ACT_PATTERN = re.compile(r"g_act_bank\[(\d+)\]\.u_sram\.u_macro")
WGT_PATTERN = re.compile(r"g_wgt_bank\[(\d+)\]\.g_sram\[(\d+)\]\.u_sram\.u_macro")
TILE_PATTERN = re.compile(r"u_tile_(\d+)")
ACC_PATTERN = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.acc\[(\d+)\](\$\S*)?")
MODES = ("INT16", "FP16")
MARKS = 2                    # words of a pass with nonzero activations


class CheckError(Exception):
    pass


# NETLISTS
def read_modules(paths):
    """Instances of each module as (cell, name, connection text)."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            body = match.group(2)
            instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M)
            modules[match.group(1)] = [(cell, name.lstrip("\\"), pins) for cell, name, pins in instances
                                       if cell not in ("input", "output", "inout", "wire", "assign")]
    return modules


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def output_pin(cell, name, pins):
    for pin in ("QN", "Q"):
        if re.search(rf"\.{pin}\s*\(", pins):
            return pin
    raise CheckError(f"flop {name} ({cell}) has no Q or QN pin")


def find_accumulators(instances):
    accumulators = {}
    for cell, name, pins in instances:
        if match := ACC_PATTERN.fullmatch(name):
            lane, bit = int(match.group(1)), int(match.group(2))
            if (lane, bit) in accumulators:
                raise CheckError(f"two flops for accumulator bit {lane}.{bit}: {accumulators[(lane, bit)][0]} and {name}")
            accumulators[(lane, bit)] = (name, output_pin(cell, name, pins))
    # Every lane must have every bit, or a lost register would go unmeasured.
    lanes = sorted({lane for lane, _ in accumulators})
    if not lanes or lanes != list(range(len(lanes))):
        raise CheckError(f"accumulator flops found in lanes {lanes}")
    width = max(bit for _, bit in accumulators) + 1
    for lane in lanes:
        missing = [bit for bit in range(width) if (lane, bit) not in accumulators]
        if missing:
            raise CheckError(f"lane {lane} has no accumulator flop for bits {missing}")
    return accumulators, len(lanes), width


def find_probes(modules, top, tile):
    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    if tile not in modules:
        raise CheckError(f"no module {tile} in the netlists")

    # A tile instance may name a copy of the tile module, as the bad inputs do.
    act, wgt, tiles = {}, {}, {}
    for cell, name, _ in modules[top]:
        if cell == ACT_SRAM and (match := ACT_PATTERN.fullmatch(name)):
            act[int(match.group(1))] = name
        elif cell == WGT_SRAM and (match := WGT_PATTERN.fullmatch(name)):
            wgt[(int(match.group(1)), int(match.group(2)))] = name
        elif cell in modules and (match := TILE_PATTERN.fullmatch(name)):
            tiles[int(match.group(1))] = (name, cell)

    if sorted(act) != [0, 1]:
        raise CheckError(f"activation SRAMs of banks {sorted(act)} found, expected 0 and 1")
    srams = sorted({index for _, index in wgt})
    if not srams or sorted(wgt) != [(bank, index) for bank in (0, 1) for index in srams] \
            or srams != list(range(len(srams))):
        raise CheckError(f"weight SRAMs found: {sorted(wgt)}")
    if not tiles or sorted(tiles) != list(range(len(tiles))):
        raise CheckError(f"tile instances found: {sorted(tiles)}")

    lanes, width = find_accumulators(modules[tile])[1:]
    accumulators = {}
    for index, (name, cell) in tiles.items():
        found, cell_lanes, cell_width = find_accumulators(modules[cell])
        if (cell_lanes, cell_width) != (lanes, width):
            raise CheckError(f"{name} ({cell}) has {cell_lanes} lanes of {cell_width} bits, {tile} has "
                             f"{lanes} of {width}")
        accumulators[index] = found
    return act, wgt, {index: name for index, (name, _) in tiles.items()}, accumulators, len(srams), lanes, width


def write_probes(path, top_instance, act, wgt, tiles, accumulators, srams, lanes, width):
    lines = [
        "`timescale 1ns / 1ps",
        "package latency_sizes;",
        f"  localparam int TILES = {len(tiles)};",
        f"  localparam int LANES = {lanes};",
        f"  localparam int ACC_BITS = {width};",
        f"  localparam int WGT_SRAMS = {srams};",
        "endpackage",
        "",
        "module latency_probes",
        "  import latency_sizes::*;",
        "(",
        "  output logic [1:0][7:0]                           act_address,",
        "  output logic [1:0]                                act_read,",
        "  output logic [1:0][WGT_SRAMS-1:0][7:0]            wgt_address,",
        "  output logic [1:0][WGT_SRAMS-1:0]                 wgt_read,",
        "  output logic [TILES-1:0][LANES-1:0][ACC_BITS-1:0] acc",
        ");",
        "",
    ]
    for bank, name in sorted(act.items()):
        macro = f"{top_instance}.{reference(name)}"
        lines.append(f"  assign act_address[{bank}] = {macro}.addr_in;")
        lines.append(f"  assign act_read[{bank}] = {macro}.ce_in & ~{macro}.we_in;")
    for (bank, index), name in sorted(wgt.items()):
        macro = f"{top_instance}.{reference(name)}"
        lines.append(f"  assign wgt_address[{bank}][{index}] = {macro}.addr_in;")
        lines.append(f"  assign wgt_read[{bank}][{index}] = {macro}.ce_in & ~{macro}.we_in;")
    # A flop that holds the complement of its register is read back inverted.
    for tile, instance in sorted(tiles.items()):
        for (lane, bit), (name, pin) in sorted(accumulators[tile].items()):
            invert = "~" if pin == "QN" else ""
            lines.append(f"  assign acc[{tile}][{lane}][{bit}] = "
                         f"{invert}{top_instance}.{instance}.{reference(name)}.{pin};")
    lines += ["", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# CELL MODELS
def write_cell_models(kit_files, modules, work):
    """The kit's models, renamed for every threshold flavour that the netlists use."""
    used = {cell for instances in modules.values() for cell, _, _ in instances} - set(modules)
    used -= {ACT_SRAM, WGT_SRAM}
    flavours = sorted({match.group(1) for cell in used if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))})
    if not kit_files:
        raise CheckError("no cell models given")
    texts = []
    for path in kit_files:
        if not os.path.isfile(path):
            raise CheckError(f"no cell model file {path}")
        texts.append(open(path).read())
    outputs, defined = [], set()
    for flavour in flavours:
        target = os.path.join(work, f"cells_{flavour}.v")
        with open(target, "w") as handle:
            for text in texts:
                renamed = re.sub(rf"_ASAP7_75t_{KIT_VT}\b", f"_ASAP7_75t_{flavour}", text)
                defined |= set(re.findall(r"^module\s+(\w+)", renamed, re.M))
                handle.write(renamed + "\n")
        outputs.append(target)
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing[:10])}")
    return outputs


# JUDGEMENT
def judge(log, expect, tiles, lanes):
    failed = [f"bench: {text}" for text in re.findall(r"^ERROR (.*)$", log, re.M)]
    if not re.search(r"^LATENCY BENCH DONE$", log, re.M):
        failed.append("bench: did not finish")

    reads = {}
    for mode, edges in re.findall(r"^READS mode=(\w+) accepted=-?\d+ (.*)$", log, re.M):
        reads[mode] = [int(edge) for edge in re.findall(r"word\d+=(-?\d+)", edges)]
    changes = {}
    for mode, tile, lane, edges in re.findall(r"^CHANGES mode=(\w+) tile=(\d+) lane=(\d+) edges=([\d,]*)$",
                                              log, re.M):
        changes[(mode, int(tile), int(lane))] = [int(edge) for edge in edges.split(",") if edge]

    verdicts = []
    for mode in MODES:
        if mode not in reads or len(reads[mode]) != MARKS or min(reads[mode]) < 0:
            failed.append(f"{mode}: no read of the marked words at the SRAM pins ({reads.get(mode)})")
            continue
        for tile in range(tiles):
            measured, faults = set(), []
            for lane in range(lanes):
                edges = changes.get((mode, tile, lane))
                if edges is None:
                    faults.append(f"lane {lane} not reported")
                    continue
                if len(edges) != MARKS:
                    faults.append(f"lane {lane} changed {len(edges)} times, not {MARKS} (at edges "
                                  f"{', '.join(map(str, edges)) or 'none'}, reads at "
                                  f"{', '.join(map(str, reads[mode]))})")
                    continue
                cycles = [edge - read for edge, read in zip(edges, reads[mode])]
                measured |= set(cycles)
                if any(count != expect for count in cycles):
                    faults.append(f"lane {lane} updated {' and '.join(map(str, cycles))} cycles after the reads")
            text = ", ".join(str(count) for count in sorted(measured)) or "none"
            if faults:
                shown = faults[:2] + ([f"{len(faults) - 2} more lanes"] if len(faults) > 2 else [])
                verdicts.append((False, f"latency tile {tile} {mode}", f"{text} cycles, expected {expect}: "
                                 + "; ".join(shown)))
            else:
                verdicts.append((True, f"latency tile {tile} {mode}",
                                 f"{expect} cycles in all {lanes} lanes, for both marked words"))
    return verdicts, failed


def main():
    parser = argparse.ArgumentParser(description="Read-to-accumulator latency of the routed netlists")
    parser.add_argument("--netlist", nargs="+", required=True, help="routed top and tile netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--expect", type=int, required=True, help="cycles from read address to update")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        modules = read_modules(args.netlist)
        act, wgt, tiles, accumulators, srams, lanes, width = find_probes(modules, args.top, args.tile)
        print(f"probes: {len(act)} activation and {len(wgt)} weight SRAMs, {len(tiles)} tiles, "
              f"{lanes * width} accumulator flops in each, {lanes} lanes of {width} bits")
        probes = os.path.join(args.work, "latency_probes.sv")
        write_probes(probes, f"{TESTBENCH_TOP}.dut", act, wgt, tiles, accumulators, srams, lanes, width)
        cells = write_cell_models(args.cells, modules, args.work)

        file_list = os.path.join(args.work, "files.f")
        sources = [probes, os.path.abspath(TESTBENCH)] + cells + args.models + args.netlist
        open(file_list, "w").write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        command = args.simulate.format(files=shlex.quote(file_list), top=TESTBENCH_TOP)
        simulated = subprocess.run(command, shell=True, capture_output=True, text=True)
        log = simulated.stdout + simulated.stderr
        open(os.path.join(args.work, "latency.log"), "w").write(log)
        if simulated.returncode != 0:
            raise CheckError(f"simulation exited {simulated.returncode}: {log.strip()[-800:]}")

        verdicts, failed = judge(log, args.expect, len(tiles), lanes)
    except CheckError as error:
        print(f"FAIL latency: {error}")
        print(f"runtime {time.time() - started:.0f} s")
        return 1

    for line in re.findall(r"^READS .*$", log, re.M):
        print(line)
    for passed, name, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    for text in failed:
        print(f"FAIL latency: {text}")
    good = sum(ok for ok, _, _ in verdicts)
    passed = not failed and verdicts and good == len(verdicts)
    print(f"{'PASS' if passed else 'FAIL'} latency: {good} of {len(verdicts)} tile and mode pairs at "
          f"{args.expect} cycles")
    print(f"runtime {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
