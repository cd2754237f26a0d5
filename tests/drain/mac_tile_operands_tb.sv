// Testbench of the tile on operands with every significand bit in use: FP16 sums next to a
// rounding tie whose lowest set bit lies anywhere in accumulator bits 0 to 41 (2^-40 to 2^1),
// random FP16 and INT16 passes with cancelling steps, chained passes and mode changes. Every
// beat is checked against the reference model of the engine's bench. The drain bench covers
// the sums whose lowest set bit lies higher.
`timescale 1ns / 1ps

module mac_tile_operands_tb;
  import mac_pkg::*;
  import mac_tb_pkg::*;

  localparam int RESULT_DELAY = 13;          // cycles from the last step to beat 0
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RANDOM_PASSES = 160;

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

  // RANDOM NUMBERS
  // A fixed xorshift sequence, so that every simulator and every mutant run sees the same steps.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random() % 32'(limit));
  endfunction

  // MODEL
  // The tile restarts a lane's sum on a pass's first step when the step clears or changes
  // the mode of the previous step; the mode after a reset is INT16.
  acc_t model_acc [LANES];
  bit   model_mode = 1'b0;

  typedef struct {
    int          cycle;
    logic [31:0] data;
    bit          saturated;
    bit          mode;
    bit          first;
    bit          last;
    string       name;
  } beat_t;

  beat_t expected_beats[$];
  string lane_names [LANES];
  int    checked = 0;
  int    failed = 0;
  int    kinds [string];
  int    steps = 0;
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

  task automatic drive_step(bit first, bit last, bit clear, bit mode, logic [15:0] act, logic [WGT_BITS-1:0] wgt);
    beat_t beat;
    acc_t  value;
    bit    nan;
    bit    saturated;

    @(negedge clk);
    step_valid = 1'b1;
    step_first = first;
    step_last = last;
    step_clear = clear;
    step_mode = mode;
    act_data = act;
    wgt_data = wgt;
    steps++;

    for (int lane = 0; lane < LANES; lane++) begin
      if (first && (clear || mode != model_mode))
        model_acc[lane] = '0;
      value = addend(mode, act, wgt[16*lane +: 16], nan);
      if (nan)
        $fatal(1, "a NaN operand was drawn: %h, %h", act, wgt[16*lane +: 16]);
      model_acc[lane] = accumulate(model_acc[lane], value, saturated);
      if (saturated)
        $fatal(1, "lane %0d's sum was drawn beyond the accumulator", lane);
    end
    model_mode = mode;

    if (last) begin
      last_step_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.data = drain(mode, model_acc[lane], 1'b0, beat.saturated);
        beat.mode = mode;
        beat.cycle = cycle + RESULT_DELAY + lane;
        beat.first = lane == 0;
        beat.last = lane == LANES - 1;
        beat.name = $sformatf("%s, lane %0d", lane_names[lane], lane);
        expected_beats.push_back(beat);
      end
    end
  endtask

  // Shadow copies must be at least LANES cycles apart, so a short pass waits first.
  task automatic run_pass(bit clear, bit mode, logic [15:0] acts[$], logic [WGT_BITS-1:0] wgts[$]);
    while (cycle + acts.size() < last_step_cycle + LANES)
      idle(1);
    for (int step = 0; step < acts.size(); step++)
      drive_step(step == 0, step == acts.size() - 1, clear, mode, acts[step], wgts[step]);
  endtask

  // TIE PASSES
  // Lane j of a pass sums S * (2^k + 2^(k-11) - 2^p) below a tie, or S * (2^k + 2^(k-11) + 2^p)
  // above it, in accumulator units of 2^-40, with S = +1 or -1, k from 26 to 55 and p from 0
  // to 41, at least 13 below k. Below the tie the FP16 result is S * 2^(k-40) and above it
  // the next value up, and a negation of the sum that loses bit p crosses the tie. The sum
  // is the power-of-two terms S * 2^k and S * 2^(k-11) and, for p of 12 and more, -S * 2^p
  // or S * 2^p. Below 12 it is -S * 2^14 and S * v with v = 16384 - 2^p or 16384 + 2^p, the
  // truncated product of an activation of exponent 1 and a weight of exponent 2, which
  // alone sets accumulator bits 0 to 11.
  localparam int TIE_STEPS = 3 + LANES;

  // Significands a and b with floor(a * b / 128) = v.
  task automatic truncated_product(int v, output logic [9:0] fraction_a, output logic [9:0] fraction_b);
    int b;
    for (int a = 1024; a < 2048; a++) begin
      b = (128 * v + a - 1) / a;
      if (b >= 1024 && b < 2048 && a * b < 128 * (v + 1)) begin
        fraction_a = 10'(a);
        fraction_b = 10'(b);
        return;
      end
    end
    $fatal(1, "no pair of significands gives a truncated product of %0d", v);
  endtask

  task automatic tie_pass(int k [LANES], int p [LANES], bit above [LANES], bit negative [LANES]);
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    logic [9:0]          fraction_a;
    logic [9:0]          fraction_b;
    int                  v;

    // 2^k at activation 1.0, 2^(k-11) at 2^-11, 2^14 or 2^p at 2^-14, then one lane a step
    for (int step = 0; step < TIE_STEPS; step++)
      wgts.push_back('0);
    acts.push_back({1'b0, 5'd15, 10'd0});
    acts.push_back({1'b0, 5'd4, 10'd0});
    acts.push_back({1'b0, 5'd1, 10'd0});

    for (int lane = 0; lane < LANES; lane++) begin
      if (p[lane] < 0 || p[lane] > 41 || k[lane] < 26 || k[lane] > 55 || p[lane] > k[lane] - 13)
        $fatal(1, "no tie case for k %0d and p %0d", k[lane], p[lane]);
      lane_names[lane] = $sformatf("%s(2^%0d + 2^%0d %s 2^%0d) x 2^-40", negative[lane] ? "-" : "",
                                   k[lane], k[lane] - 11, above[lane] ? "+" : "-", p[lane]);
      wgts[0][16*lane +: 16] = {negative[lane], 5'(k[lane] - 25), 10'd0};
      wgts[1][16*lane +: 16] = {negative[lane], 5'(k[lane] - 25), 10'd0};
      acts.push_back({1'b0, 5'd1, 10'd0});
      if (p[lane] >= 12) begin
        wgts[2][16*lane +: 16] = {negative[lane] ^ !above[lane], 5'(p[lane] - 11), 10'd0};
      end else begin
        wgts[2][16*lane +: 16] = {!negative[lane], 5'd3, 10'd0};
        v = above[lane] ? 16384 + (1 << p[lane]) : 16384 - (1 << p[lane]);
        truncated_product(v, fraction_a, fraction_b);
        acts[3 + lane] = {1'b0, 5'd1, fraction_a};
        wgts[3 + lane][16*lane +: 16] = {negative[lane], 5'd2, fraction_b};
      end
    end

    run_pass(1'b1, 1'b1, acts, wgts);
  endtask

  int cases_k[$];
  int cases_p[$];
  bit cases_above[$];
  bit cases_negative[$];

  task automatic add_tie_case(int k, int p, bit above, bit negative);
    cases_k.push_back(k);
    cases_p.push_back(p);
    cases_above.push_back(above);
    cases_negative.push_back(negative);
  endtask

  task automatic run_ties();
    int k [LANES];
    int p [LANES];
    bit above [LANES];
    bit negative [LANES];
    int count;
    int index;

    // both sides and signs at the top of the range, and below 12 at its bottom
    for (int position = 0; position <= 41; position++)
      for (int side = 0; side < 2; side++)
        for (int sign = 0; sign < 2; sign++) begin
          add_tie_case(55, position, side == 1, sign == 1);
          if (position < 12)
            add_tie_case(26, position, side == 1, sign == 1);
        end
    // a negative sum below the tie with k as near p as the case allows
    for (int position = 0; position <= 41; position++)
      add_tie_case(position + 13 < 26 ? 26 + position % 5 : position + 13, position, 1'b0, 1'b1);

    count = cases_k.size();
    for (int first = 0; first < count; first += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        index = (first + lane < count) ? first + lane : lane;
        k[lane] = cases_k[index];
        p[lane] = cases_p[index];
        above[lane] = cases_above[index];
        negative[lane] = cases_negative[index];
      end
      tie_pass(k, p, above, negative);
    end
  endtask

  // RANDOM PASSES
  // FP16 operands keep the exponents' sum of a step near the pass's centre, so that results
  // fall below, inside and above the FP16 range; exponent 0 stands for zero and subnormal
  // operands. A step may repeat the one before with its sign turned and its activation's
  // significand moved by a few units, so that the sum cancels down to its low bits. INT16
  // operands are random, a few at the range's ends, and long passes pass the INT32 range.
  // Each call to the generator stands in a statement of its own, since the order in which
  // the calls of one expression run differs between simulators.
  function automatic logic [15:0] fp16_operand(int exponent);
    logic       sign;
    logic [9:0] fraction;
    if (below(16) == 0)
      exponent = 0;
    sign = random() % 2 == 0;
    fraction = 10'(random());
    return {sign, 5'(exponent), fraction};
  endfunction

  function automatic logic [15:0] int16_operand();
    case (below(8))
      0: return 16'h8000;
      1: return 16'h7FFF;
      default: return 16'(random());
    endcase
  endfunction

  task automatic random_pass(int number);
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    logic [WGT_BITS-1:0] row;
    logic [15:0]         act;
    bit                  mode;
    bit                  clear;
    int                  length;
    int                  centre;
    int                  exponent;

    mode = below(3) != 0;
    clear = below(3) != 0;
    length = mode ? 1 + below(24) : 1 + below(64);
    centre = 2 + below(57);

    for (int step = 0; step < length; step++) begin
      if (mode && step > 0 && below(4) == 0) begin
        act = acts[step - 1] ^ 16'h8000;
        if (act[14:10] != 5'd0)
          act[9:0] = act[9:0] + 10'(below(7)) - 10'd3;
        row = wgts[step - 1];
      end else if (mode) begin
        exponent = 1 + below(30);
        act = fp16_operand(exponent);
        for (int lane = 0; lane < LANES; lane++) begin
          exponent = centre - int'(act[14:10]) + below(5) - 2;
          exponent = exponent < 1 ? 1 : (exponent > 30 ? 30 : exponent);
          row[16*lane +: 16] = fp16_operand(exponent);
        end
      end else begin
        act = int16_operand();
        for (int lane = 0; lane < LANES; lane++)
          row[16*lane +: 16] = int16_operand();
      end
      acts.push_back(act);
      wgts.push_back(row);
    end

    for (int lane = 0; lane < LANES; lane++)
      lane_names[lane] = $sformatf("random pass %0d (%s, %0d steps, %s)", number, mode ? "FP16" : "INT16",
                                   length, clear ? "cleared" : "continued");
    run_pass(clear, mode, acts, wgts);
  endtask

  // CHECKER
  bit checking = 1'b0;

  function automatic string kind(beat_t beat);
    if (!beat.mode)
      return beat.saturated ? "INT32 saturated" : (beat.data[31] ? "INT32 negative" : "INT32 positive");
    if (beat.saturated)
      return "FP16 saturated";
    if (beat.data[14:0] == 15'd0)
      return "FP16 zero";
    return beat.data[15] ? "FP16 negative" : "FP16 positive";
  endfunction

  always @(negedge clk) begin
    beat_t expected;
    if (!checking) begin
    end else if (result_valid) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected result beat %h", cycle, result_data));
      end else begin
        expected = expected_beats.pop_front();
        checked++;
        kinds[kind(expected)]++;
        if (result_data !== expected.data || result_saturated !== expected.saturated || result_mode !== expected.mode
            || result_first !== expected.first || result_last !== expected.last || cycle != expected.cycle)
          fail($sformatf("%s: got %h saturated %b first %b last %b mode %b at cycle %0d, expected %h %b %b %b %b at %0d",
                         expected.name, result_data, result_saturated, result_first, result_last, result_mode, cycle,
                         expected.data, expected.saturated, expected.first, expected.last, expected.mode,
                         expected.cycle));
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
    for (int lane = 0; lane < LANES; lane++)
      model_acc[lane] = '0;
    idle(4);
    reset = 1'b0;
    idle(2);
    checking = 1'b1;

    run_ties();
    for (int number = 0; number < RANDOM_PASSES; number++)
      random_pass(number);

    idle(RESULT_DELAY + LANES + 2);
    if (expected_beats.size() != 0)
      fail($sformatf("%0d result beats missing", expected_beats.size()));
    $display("operands: %0d steps, %0d beats checked, %0d failed", steps, checked, failed);
    foreach (kinds[name])
      $display("operands: %0d beats %s", kinds[name], name);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d operand checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
