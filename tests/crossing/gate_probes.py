#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from latency_gates import CheckError, output_pin, read_modules, reference, write_cell_models  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mac_engine_crossing_tb.sv")
DUT = "mac_engine_crossing_tb.dut"
STATUS_PATTERN = re.compile(r"u_regs\.status_q\[(\d+)\](\$\S*)?")
FIRST_PATTERN = re.compile(r"u_regs\.u_status_sync\.stage1\[(\d+)\](\$\S*)?")
FLAG_PATTERN = re.compile(r"u_regs\.flags\[(\d+)\](\$\S*)?")
FLAG_FIRST_PATTERN = re.compile(r"u_regs\.u_flags_sync\.stage1\[(\d+)\](\$\S*)?")
PASS_DONE_BIT = 6
COUNT_BITS = (2, 3)
RESET_BIT = 0


def flops(instances, pattern):
    found = {}
    for cell, name, pins in instances:
        if match := pattern.fullmatch(name):
            bit = int(match.group(1))
            if bit in found:
                raise CheckError(f"two flops for {name}: {found[bit][0]} and {name}")
            found[bit] = (name, output_pin(cell, name, pins))
    return found


def probe_module(status, first, pass_done):
    """pass_done is (flag flop, first-stage flop) of FLAGS.PASS_DONE, or None before revision 3.
    Its first stage is forced late like the status bits, as index WIDTH - 1."""
    path = lambda name, pin: f"{DUT}.{reference(name)}.{pin}"  # noqa: E731
    first = dict(first)
    done_index = max(first) + 1
    if pass_done:
        first[done_index] = pass_done[1]
    lines = [
        "// Probes of the crossing check into the routed top, with the late first stage forced in.",
        "`timescale 1ns / 1fs",
        "module crossing_probes (",
        "  input  logic       pclk,",
        "  output logic [1:0] queue_code,",
        "  output logic       engine_reset,",
        "  output int         late_samples,",
        "  output logic       pass_done,",
        "  output int         pass_done_late_samples",
        ");",
        "",
        "  realtime source_period;                  // the speed grade's clk period (+period_ns)",
        "  localparam realtime FORCE_DELAY = 0.2;",
        f"  localparam int WIDTH = {max(first) + 1};",
        "",
    ]
    for index, bit in enumerate(COUNT_BITS):
        name, pin = status[bit]
        invert = "~" if pin == "QN" else ""
        lines.append(f"  assign queue_code[{index}] = {invert}{path(name, pin)};")
    name, pin = status[RESET_BIT]
    lines.append(f"  assign engine_reset = {'~' if pin == 'QN' else ''}{path(name, pin)};")
    if pass_done:
        name, pin = pass_done[0]
        lines.append(f"  assign pass_done = {'~' if pin == 'QN' else ''}{path(name, pin)};")
    else:
        lines.append("  assign pass_done = 1'b0;")
    lines += ["", "  // FIRST STAGE INPUTS", "  logic [WIDTH-1:0] first_input;", ""]
    for bit in range(max(first) + 1):
        if bit in first:
            lines.append(f"  assign first_input[{bit}] = {path(first[bit][0], 'D')};")
        else:
            lines.append(f"  assign first_input[{bit}] = 1'b0;")
    lines += [
        "",
        "  logic [WIDTH-1:0] previous;",
        "  logic [WIDTH-1:0] old_value;",
        "  realtime          changed_at [WIDTH];",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"period_ns=%f\", source_period)) source_period = 0.9375;",
        "    late_samples = 0;",
        "    pass_done_late_samples = 0;",
        "    for (int index = 0; index < WIDTH; index++) changed_at[index] = -1.0e9;",
        "  end",
        "",
        "  always @(first_input) begin",
        "    for (int index = 0; index < WIDTH; index++)",
        "      if (first_input[index] !== previous[index]) begin",
        "        old_value[index] = previous[index];",
        "        changed_at[index] = $realtime;",
        "      end",
        "    previous = first_input;",
        "  end",
        "",
        "  // FORCED OUTPUTS",
        "  // The flop output is forced to the old value just after the edge and released just after",
        "  // the next one, once the second stage has taken it.",
        "  task automatic hold(input int index, input logic value);",
        "    case (index)",
    ]
    for bit, (name, pin) in sorted(first.items()):
        held = ("1'b0", "1'b1") if pin == "QN" else ("1'b1", "1'b0")
        lines.append(f"      {bit}: if (value) force {path(name, pin)} = {held[0]};")
        lines.append(f"         else force {path(name, pin)} = {held[1]};")
    lines += ["      default: ;", "    endcase", "  endtask", "",
              "  task automatic free(input int index);", "    case (index)"]
    for bit, (name, pin) in sorted(first.items()):
        lines.append(f"      {bit}: release {path(name, pin)};")
    lines += [
        "      default: ;",
        "    endcase",
        "  endtask",
        "",
        "  // A bit that changed within the last source period resolves late half the time.",
        "  logic [WIDTH-1:0] holding = '0;",
        "",
        "  always @(posedge pclk) begin",
        "    logic [WIDTH-1:0] late;",
        "    logic [WIDTH-1:0] value;",
        "    for (int index = 0; index < WIDTH; index++) begin",
        "      late[index] = $realtime - changed_at[index] < source_period && $urandom_range(1) == 0;",
        "      value[index] = old_value[index];",
        f"      if (late[index] && index inside {{{', '.join(map(str, COUNT_BITS))}}}) late_samples++;",
        f"      if (late[index] && index == {done_index if pass_done else -1}) pass_done_late_samples++;",
        "    end",
        "    #(FORCE_DELAY);",
        "    for (int index = 0; index < WIDTH; index++) if (holding[index]) free(index);",
        "    for (int index = 0; index < WIDTH; index++) if (late[index]) hold(index, value[index]);",
        "    holding = late;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Gate-level inputs of the STATUS crossing check")
    parser.add_argument("--netlist", nargs="+", required=True, help="routed top and tile netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--revision", type=int, required=True, help="register interface revision")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        status = flops(modules[args.top], STATUS_PATTERN)
        first = flops(modules[args.top], FIRST_PATTERN)
        for bit in (RESET_BIT,) + COUNT_BITS:
            if bit not in status:
                raise CheckError(f"no flop for u_regs.status_q[{bit}]")
        for bit in COUNT_BITS:
            if bit not in first:
                raise CheckError(f"no first-stage flop for STATUS bit {bit}")
        pass_done = None
        if args.revision >= 3:
            flags = flops(modules[args.top], FLAG_PATTERN)
            flag_first = flops(modules[args.top], FLAG_FIRST_PATTERN)
            if PASS_DONE_BIT not in flags:
                raise CheckError(f"no flop for u_regs.flags[{PASS_DONE_BIT}] (PASS_DONE)")
            if PASS_DONE_BIT not in flag_first:
                raise CheckError(f"no first-stage flop for FLAGS bit {PASS_DONE_BIT} (PASS_DONE)")
            pass_done = (flags[PASS_DONE_BIT], flag_first[PASS_DONE_BIT])
        probes = os.path.join(args.work, "crossing_probes.sv")
        open(probes, "w").write(probe_module(status, first, pass_done))
        cells = write_cell_models(args.cells, modules, args.work)
    except CheckError as error:
        print(f"FAIL crossing: {error}")
        return 1

    sources = [probes, BENCH] + cells + args.models + args.netlist
    open(os.path.join(args.work, "files.f"), "w").write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    print(f"probes: status_q bits {sorted(status)}, first-stage flops of bits {sorted(first)}"
          + (f", PASS_DONE's first stage {pass_done[1][0]}" if pass_done else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
