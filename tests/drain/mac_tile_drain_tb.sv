// Directed testbench of the FP16 drain's negation on negative sums with long runs of zero bits.
`timescale 1ns / 1ps

module mac_tile_drain_tb;
  import mac_pkg::*;

  localparam int RESULT_DELAY = 13;          // cycles from the last step to beat 0
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int SWEEP_STEPS = 7;
  localparam int LONG_STEPS = 256;

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic                reset = 1'b1;
  logic                scan_en = 1'b0;
  logic [1:0]          scan_in = 2'b00;
  logic [1:0]          scan_out;
  logic                step_valid = 1'b0;
  logic                step_first = 1'b0;
  logic                step_last = 1'b0;
  logic                step_clear = 1'b0;
  logic                step_mode = 1'b0;
  logic [15:0]         act_data = '0;
  logic [WGT_BITS-1:0] wgt_data = '0;
  logic                result_valid;
  logic                result_first;
  logic                result_last;
  logic                result_mode;
  logic [31:0]         result_data;
  logic                nan_input;
  logic                acc_saturated;
  logic                result_saturated;

  mac_tile dut (.*);

  // MODEL
  // Every operand is a power of two, so each product is a single bit of the accumulator.
  logic signed [79:0] model_acc [LANES];

  function automatic logic signed [79:0] product(logic [15:0] a, logic [15:0] b);
    logic [79:0] magnitude;
    if (a[14:10] == 5'd0 || b[14:10] == 5'd0)
      return '0;
    if (a[9:0] != 10'd0 || b[9:0] != 10'd0 || a[14:10] == 5'd31 || b[14:10] == 5'd31)
      $fatal(1, "operands %h and %h are not both powers of two", a, b);
    magnitude = 80'd1 << (int'(a[14:10]) + int'(b[14:10]) + 10);
    return (a[15] ^ b[15]) ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  // Round to nearest even, flush below 2^-14 and saturate above 65504.
  function automatic void fp16_result(logic signed [79:0] value, output logic [31:0] result, output bit saturated);
    logic [79:0] magnitude;
    logic [79:0] rest;
    logic [79:0] half;
    logic [11:0] significand;
    int          top;
    int          exponent;
    result = '0;
    saturated = 1'b0;
    magnitude = value[79] ? 80'(-value) : 80'(value);
    if (magnitude == '0)
      return;
    top = 79;
    while (!magnitude[top])
      top--;
    if (top < 11)
      return;
    significand = 12'(magnitude >> (top - 10));
    rest = magnitude & ((80'd1 << (top - 10)) - 80'd1);
    half = 80'd1 << (top - 11);
    if (rest > half || (rest == half && significand[0]))
      significand++;
    exponent = top - 40;
    if (significand[11]) begin
      significand = significand >> 1;
      exponent++;
    end
    if (exponent > 15) begin
      result = {16'b0, value[79], 15'h7BFF};
      saturated = 1'b1;
    end else if (exponent >= -14) begin
      result = {16'b0, value[79], 5'(exponent + 15), significand[9:0]};
    end
  endfunction

  // EXPECTED BEATS
  typedef struct {
    int          cycle;
    logic [31:0] data;
    bit          saturated;
    bit          first;
    bit          last;
    string       name;
  } beat_t;

  beat_t expected_beats[$];
  string lane_names [LANES];
  int    checked = 0;
  int    failed = 0;
  int    last_step_cycle = -1000;

  task automatic fail(string message);
    failed++;
    $error("%s", message);
  endtask

  // STIMULUS
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      step_valid = 1'b0;
    end
  endtask

  task automatic drive_step(bit first, bit last, bit clear, logic [15:0] act, logic [WGT_BITS-1:0] wgt);
    beat_t beat;

    @(negedge clk);
    step_valid = 1'b1;
    step_first = first;
    step_last = last;
    step_clear = clear;
    step_mode = 1'b1;
    act_data = act;
    wgt_data = wgt;

    for (int lane = 0; lane < LANES; lane++) begin
      if (first && clear)
        model_acc[lane] = '0;
      model_acc[lane] += product(act, wgt[16*lane +: 16]);
    end

    if (last) begin
      last_step_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        fp16_result(model_acc[lane], beat.data, beat.saturated);
        beat.cycle = cycle + RESULT_DELAY + lane;
        beat.first = lane == 0;
        beat.last = lane == LANES - 1;
        beat.name = lane_names[lane];
        expected_beats.push_back(beat);
      end
    end
  endtask

  // Shadow copies must be at least LANES cycles apart, so a short pass waits first.
  task automatic run_pass(bit clear, logic [15:0] acts[$], logic [WGT_BITS-1:0] wgts[$]);
    while (cycle + acts.size() < last_step_cycle + LANES)
      idle(1);
    for (int step = 0; step < acts.size(); step++)
      drive_step(step == 0, step == acts.size() - 1, clear, acts[step], wgts[step]);
  endtask

  // SWEEP PASSES
  // Each lane sums the negative terms set in its magnitude, one term per step. The steps'
  // activations reach products of 2^12 to 2^41 (2^-14), 2^26 to 2^55 (1.0) and 2^41 to
  // 2^70 (2^15) accumulator units.
  localparam logic [15:0] SWEEP_ACTS [SWEEP_STEPS] = '{16'h7800, 16'h3C00, 16'h3C00, 16'h3C00,
                                                       16'h0400, 16'h0400, 16'h0400};

  logic [79:0] sweep_magnitudes[$];

  function automatic string term_list(logic [79:0] magnitude);
    string text = "";
    for (int position = 79; position >= 0; position--)
      if (magnitude[position])
        text = {text, (text == "") ? "" : " + ", $sformatf("2^%0d", position - 40)};
    return ($countones(magnitude) > 1) ? $sformatf("-(%s)", text) : {"-", text};
  endfunction

  task automatic sweep_pass(logic [79:0] magnitudes[LANES]);
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    bit                  used [SWEEP_STEPS];
    int                  exponent;
    bit                  placed;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      acts.push_back(SWEEP_ACTS[step]);
      wgts.push_back('0);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_names[lane] = term_list(magnitudes[lane]);
      used = '{default: 1'b0};
      for (int position = 79; position >= 0; position--) begin
        if (!magnitudes[lane][position])
          continue;
        placed = 1'b0;
        for (int step = 0; step < SWEEP_STEPS && !placed; step++) begin
          exponent = position - 10 - int'(SWEEP_ACTS[step][14:10]);
          if (!used[step] && exponent >= 1 && exponent <= 30) begin
            wgts[step][16*lane +: 16] = {1'b1, 5'(exponent), 10'b0};
            used[step] = 1'b1;
            placed = 1'b1;
          end
        end
        if (!placed)
          $fatal(1, "no free step for 2^%0d in %s", position - 40, lane_names[lane]);
      end
    end

    run_pass(1'b1, acts, wgts);
  endtask

  task automatic run_sweeps();
    logic [79:0] magnitudes [LANES];
    int          count;

    // Exact powers of two
    for (int position = 12; position <= 70; position++)
      sweep_magnitudes.push_back(80'd1 << position);

    // Ties with an even significand round down and with an odd one round up, so a stray
    // low bit or a lost one changes the result.
    for (int position = 26; position <= 55; position++)
      sweep_magnitudes.push_back((80'd1 << position) | (80'd1 << (position - 11)));
    for (int position = 26; position <= 55; position++)
      sweep_magnitudes.push_back((80'd1 << position) | (80'd3 << (position - 11)));

    count = sweep_magnitudes.size();
    for (int first = 0; first < count; first += LANES) begin
      for (int lane = 0; lane < LANES; lane++)
        magnitudes[lane] = (first + lane < count) ? sweep_magnitudes[first + lane] : '0;
      sweep_pass(magnitudes);
    end
  endtask

  // LONG PASSES
  // Lane j adds -2^70 on its first LONG_COUNTS[j] steps. The second pass continues the
  // first, so lane 0 ends at -2^78 and then at -2^79.
  localparam int LONG_COUNTS [LANES] = '{256, 128, 64, 32, 16, 4, 2};

  task automatic long_pass(bit clear);
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    logic [WGT_BITS-1:0] row;
    int                  total;

    for (int lane = 0; lane < LANES; lane++) begin
      total = clear ? LONG_COUNTS[lane] : 2 * LONG_COUNTS[lane];
      lane_names[lane] = $sformatf("-%0d x 2^30", total);
    end
    for (int step = 0; step < LONG_STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++)
        row[16*lane +: 16] = (step < LONG_COUNTS[lane]) ? 16'hF800 : 16'h0000;
      acts.push_back(16'h7800);
      wgts.push_back(row);
    end
    run_pass(clear, acts, wgts);
  endtask

  // CHECKER
  bit checking = 1'b0;

  always @(negedge clk) begin
    beat_t expected;
    if (!checking) begin
    end else if (result_valid) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected result beat %h", cycle, result_data));
      end else begin
        expected = expected_beats.pop_front();
        checked++;
        if (result_data !== expected.data || result_saturated !== expected.saturated || result_mode !== 1'b1
            || result_first !== expected.first || result_last !== expected.last || cycle != expected.cycle)
          fail($sformatf("%s: got %h saturated %b first %b last %b mode %b at cycle %0d, expected %h %b %b %b 1 at %0d",
                         expected.name, result_data, result_saturated, result_first, result_last, result_mode,
                         cycle, expected.data, expected.saturated, expected.first, expected.last, expected.cycle));
      end
    end else if (expected_beats.size() != 0 && expected_beats[0].cycle < cycle) begin
      fail($sformatf("%s: no result beat at cycle %0d", expected_beats[0].name, expected_beats[0].cycle));
      void'(expected_beats.pop_front());
    end

    if (checking && (nan_input !== 1'b0 || acc_saturated !== 1'b0))
      fail($sformatf("cycle %0d: nan_input %b acc_saturated %b", cycle, nan_input, acc_saturated));
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    idle(4);
    reset = 1'b0;
    idle(2);
    checking = 1'b1;

    run_sweeps();
    long_pass(1'b1);
    long_pass(1'b0);

    idle(RESULT_DELAY + LANES + 2);
    if (expected_beats.size() != 0)
      fail($sformatf("%0d result beats missing", expected_beats.size()));
    $display("drain: %0d beats checked, %0d failed", checked, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d drain checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
