// Directed testbench of accumulator saturation and the FP16 drain's negation in every tile of the engine.
`timescale 1ns / 1ps

module mac_engine_arith_tb;
  import mac_pkg::*;

  localparam logic [11:0] FLAGS_ADDR = 12'h008;
  localparam int ACC_SATURATED = 1;          // FLAGS bits
  localparam int RESULT_SATURATED = 2;
  localparam int PASS_DONE = 6;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int SWEEP_STEPS = 7;
  localparam int LONG_STEPS = 256;
  localparam int HEAD_STEPS = 129;           // 128 products of 65504^2 stay below 2^79, 129 do not

  typedef logic signed [79:0] acc_t;

  localparam acc_t ACC_MAX = {1'b0, {79{1'b1}}};
  localparam acc_t ACC_MIN = {1'b1, {79{1'b0}}};

  // CLOCKS
  localparam real PCLK_NS = 5.0;

  real  period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] act_tdata = '0;
  logic         act_tvalid = 1'b0;
  logic         act_tlast = 1'b0;
  logic         act_tdest = 1'b0;
  wire          act_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tlast = 1'b0;
  logic         wgt_tdest = 1'b0;
  wire          wgt_tready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  wire [255:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire [1:0]    res_tuser;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [16:0]   scan_out;

  mac_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .act_tdata, .act_tvalid, .act_tready, .act_tlast, .act_tdest,
    .wgt_tdata, .wgt_tvalid, .wgt_tready, .wgt_tlast, .wgt_tdest,
    .cmd_data, .cmd_valid, .cmd_ready,
    .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'd0), .scan_out
  );

  int failed = 0;
  int checked = 0;
  int passes = 0;

  function automatic void fail(string message);
    failed++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // LOAD AND COMMAND SOURCES
  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           dest;
  } load_beat_t;

  load_beat_t  act_q[$];
  load_beat_t  wgt_q[$];
  logic [63:0] cmd_q[$];

  // A valid that was not accepted stays up with the same beat.
  always @(posedge clk) begin
    bit cmd_fire, act_fire, wgt_fire;
    cmd_fire = cmd_valid && cmd_ready === 1'b1;
    act_fire = act_tvalid && act_tready === 1'b1;
    wgt_fire = wgt_tvalid && wgt_tready === 1'b1;

    if (cmd_fire) void'(cmd_q.pop_front());
    if (act_fire) void'(act_q.pop_front());
    if (wgt_fire) void'(wgt_q.pop_front());

    if (cmd_fire || !cmd_valid) begin
      cmd_valid <= cmd_q.size() != 0;
      cmd_data <= cmd_q.size() != 0 ? cmd_q[0] : '0;
    end
    if (act_fire || !act_tvalid) begin
      act_tvalid <= act_q.size() != 0;
      act_tdata <= act_q.size() != 0 ? act_q[0].data : '0;
      act_tlast <= act_q.size() != 0 && act_q[0].last;
      act_tdest <= act_q.size() != 0 && act_q[0].dest;
    end
    if (wgt_fire || !wgt_tvalid) begin
      wgt_tvalid <= wgt_q.size() != 0;
      wgt_tdata <= wgt_q.size() != 0 ? wgt_q[0].data : '0;
      wgt_tlast <= wgt_q.size() != 0 && wgt_q[0].last;
      wgt_tdest <= wgt_q.size() != 0 && wgt_q[0].dest;
    end
  end

  // APB ACCESSES
  // Inputs change 1 ns after a pclk edge, never on it.
  task automatic apb_access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = FLAGS_ADDR;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits == 400) begin
        fail("FLAGS access never completed");
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("FLAGS %s: pslverr %b", write ? "write" : "read", apb_pslverr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // MODEL
  // Operands are normal FP16 values, so a product is M shifted by ea+eb-10 with the sign applied last.
  acc_t model_acc [TILES][LANES];
  bit   expect_acc_saturated = 1'b0;
  bit   expect_pass_done = 1'b0;             // a pass has driven its last beat; the clears leave bit 6
  bit   expect_result_saturated = 1'b0;

  function automatic acc_t product(logic [15:0] a, logic [15:0] b);
    logic [21:0] significands;
    logic [79:0] magnitude;
    int          shift;
    if (a[14:10] == 5'd0 || b[14:10] == 5'd0)
      return '0;
    if (a[14:10] == 5'd31 || b[14:10] == 5'd31)
      $fatal(1, "operand %h or %h is not finite", a, b);
    significands = {1'b1, a[9:0]} * {1'b1, b[9:0]};
    shift = int'(a[14:10]) + int'(b[14:10]) - 10;
    magnitude = (shift >= 0) ? 80'(significands) << shift : 80'(significands) >> (-shift);
    return (a[15] ^ b[15]) ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  function automatic acc_t accumulate(acc_t acc, acc_t value);
    logic signed [80:0] total;
    total = {acc[79], acc} + {value[79], value};
    if (total[80] == total[79])
      return total[79:0];
    expect_acc_saturated = 1'b1;
    return total[80] ? ACC_MIN : ACC_MAX;
  endfunction

  // Round to nearest even, flush below 2^-14 and saturate above 65504.
  function automatic void fp16_result(acc_t value, output logic [31:0] result, output bit saturated);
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
    logic [255:0] data;
    logic [1:0]   user;
    bit           last;
    int           pass_index;
    int           lane;
    string        name;
  } beat_t;

  beat_t expected_beats[$];
  string value_names [TILES][LANES];
  bit    bank = 1'b0;

  // Every pass brings its own bursts in the next bank and releases both banks.
  task automatic run_pass(string name, bit clear, logic [127:0] acts[$], logic [127:0] wgts[$]);
    int           length;
    logic [63:0]  command;
    logic [31:0]  result;
    bit           saturated;
    beat_t        beat;

    length = acts.size();
    if (length < 1 || length > 256 || wgts.size() != length)
      $fatal(1, "%s: %0d activation and %0d weight words", name, acts.size(), wgts.size());
    foreach (acts[step])
      act_q.push_back('{acts[step], step == length - 1, bank});
    foreach (wgts[step])
      wgt_q.push_back('{wgts[step], step == length - 1, bank});
    command = '0;
    command[CMD_LENGTH_LSB +: 8] = 8'(length - 1);
    command[CMD_MODE] = 1'b1;
    command[CMD_CLEAR] = clear;
    command[CMD_ACT_BANK] = bank;
    command[CMD_WGT_BANK] = bank;
    command[CMD_ACT_RELEASE] = 1'b1;
    command[CMD_WGT_RELEASE] = 1'b1;
    cmd_q.push_back(command);

    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear)
          model_acc[tile][lane] = '0;
        for (int step = 0; step < length; step++)
          model_acc[tile][lane] = accumulate(model_acc[tile][lane],
                                             product(acts[step][16*tile +: 16], wgts[step][16*lane +: 16]));
      end

    for (int lane = 0; lane < LANES; lane++) begin
      beat.data = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        fp16_result(model_acc[tile][lane], result, saturated);
        beat.data[32*tile +: 32] = result;
        if (saturated)
          expect_result_saturated = 1'b1;
      end
      beat.user = {1'b1, lane == 0};
      beat.last = lane == LANES - 1;
      beat.pass_index = passes;
      beat.lane = lane;
      beat.name = name;
      expected_beats.push_back(beat);
    end
    passes++;
    bank = !bank;
  endtask

  // CHECKER
  bit checking = 1'b0;
  bit previous_valid = 1'b0;

  always @(posedge clk) begin
    beat_t expected;
    if (checking) begin
      if (res_tvalid === 1'b1) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected result beat %h", res_tdata));
        end else begin
          expected = expected_beats.pop_front();
          checked++;
          if (res_tuser !== expected.user || res_tlast !== expected.last)
            fail($sformatf("pass %0d (%s) beat %0d: tuser %b tlast %b, expected %b %b", expected.pass_index,
                           expected.name, expected.lane, res_tuser, res_tlast, expected.user, expected.last));
          if (expected.lane != 0 && !previous_valid)
            fail($sformatf("pass %0d (%s) beat %0d does not follow beat %0d", expected.pass_index,
                           expected.name, expected.lane, expected.lane - 1));
          for (int tile = 0; tile < TILES; tile++)
            if (res_tdata[32*tile +: 32] !== expected.data[32*tile +: 32])
              fail($sformatf("pass %0d (%s) tile %0d lane %0d: %h, expected %h", expected.pass_index,
                             expected.name, tile, expected.lane, res_tdata[32*tile +: 32],
                             expected.data[32*tile +: 32]));
        end
      end else if (res_tvalid !== 1'b0) begin
        fail($sformatf("res_tvalid %b", res_tvalid));
      end
      previous_valid = res_tvalid === 1'b1;
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_results();
    int count = 0;
    while (expected_beats.size() != 0 || cmd_q.size() != 0 || act_q.size() != 0 || wgt_q.size() != 0) begin
      @(posedge clk);
      count++;
      if (count == 50000) begin
        fail($sformatf("%0d result beats still missing", expected_beats.size()));
        expected_beats.delete();
        break;
      end
    end
    repeat (20) @(posedge clk);
    expect_pass_done = 1'b1;
  endtask

  // FLAGS crosses into pclk through two flops, so the read waits for the last beat plus a few pclk edges.
  task automatic check_flags(string where);
    logic [31:0] flags;
    logic [31:0] expected;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, '0, flags);
    expected = '0;
    expected[ACC_SATURATED] = expect_acc_saturated;
    expected[RESULT_SATURATED] = expect_result_saturated;
    expected[PASS_DONE] = expect_pass_done;
    if (flags !== expected)
      fail($sformatf("%s: FLAGS %h, expected %h", where, flags, expected));
  endtask

  task automatic clear_flags();
    logic [31:0] flags;
    apb_access(1'b1, 32'h3F, flags);
    expect_acc_saturated = 1'b0;
    expect_result_saturated = 1'b0;
    check_flags("after the clear");
  endtask

  function automatic logic [127:0] act_row(logic [15:0] values [TILES]);
    logic [127:0] word;
    word = '0;
    for (int tile = 0; tile < TILES; tile++)
      word[16*tile +: 16] = values[tile];
    return word;
  endfunction

  function automatic logic [127:0] wgt_row(logic [15:0] values [LANES]);
    logic [127:0] word;
    word = '0;
    for (int lane = 0; lane < LANES; lane++)
      word[16*lane +: 16] = values[lane];
    return word;
  endfunction

  // SATURATION PASSES
  // Every accumulator overflows at step 128. Later steps add small terms of both signs, which
  // leave a saturated sum at its limit but show any other value that the overflow left behind.
  // Lane 0 adds nothing after the overflow.
  function automatic logic [15:0] tail_act(int tile);
    return {1'(tile % 2), 5'(13 + tile % 3), 10'(97 * tile + 5)};
  endfunction

  function automatic logic [15:0] tail_wgt(int lane);
    if (lane == 0)
      return 16'h0000;
    return {1'((lane / 2) % 2), 5'(11 + lane), 10'(61 * lane)};
  endfunction

  task automatic saturation_pass(string name, int length, logic [15:0] head_acts [TILES],
                                 logic [15:0] head_wgts [LANES]);
    logic [127:0] acts[$];
    logic [127:0] wgts[$];
    logic [15:0]  tile_values [TILES];
    logic [15:0]  lane_values [LANES];
    for (int step = 0; step < length; step++) begin
      for (int tile = 0; tile < TILES; tile++)
        tile_values[tile] = (step < HEAD_STEPS) ? head_acts[tile] : tail_act(tile);
      for (int lane = 0; lane < LANES; lane++)
        lane_values[lane] = (step < HEAD_STEPS) ? head_wgts[lane] : tail_wgt(lane);
      acts.push_back(act_row(tile_values));
      wgts.push_back(wgt_row(lane_values));
    end
    run_pass(name, 1'b1, acts, wgts);
  endtask

  // Small terms of both signs, continuing or restarting the sums.
  task automatic small_pass(string name, bit clear);
    logic [127:0] acts[$];
    logic [127:0] wgts[$];
    logic [15:0]  tile_values [TILES];
    logic [15:0]  lane_values [LANES];
    for (int step = 0; step < 8; step++) begin
      for (int tile = 0; tile < TILES; tile++)
        tile_values[tile] = {1'((tile + step) % 2), 5'(12 + (tile + step) % 5), 10'(131 * tile + 17 * step)};
      for (int lane = 0; lane < LANES; lane++)
        lane_values[lane] = {1'((lane * step) % 3 == 1), 5'(14 + lane % 3), 10'(29 * lane + 211 * step)};
      acts.push_back(act_row(tile_values));
      wgts.push_back(wgt_row(lane_values));
    end
    run_pass(name, clear, acts, wgts);
  endtask

  task automatic run_saturation();
    logic [15:0] head_acts [TILES];
    logic [15:0] head_wgts [LANES];

    // positive in every lane, then continued
    head_acts = '{default: 16'h7BFF};
    head_wgts = '{default: 16'h7BFF};
    saturation_pass("positive saturation", 256, head_acts, head_wgts);
    small_pass("continued after positive saturation", 1'b0);

    // negative in every lane, then continued
    head_acts = '{default: 16'hFBFF};
    saturation_pass("negative saturation", 256, head_acts, head_wgts);
    small_pass("continued after negative saturation", 1'b0);

    // overflow on the last step, signs by tile and lane
    for (int tile = 0; tile < TILES; tile++)
      head_acts[tile] = {1'(tile % 2), 15'h7BFF};
    for (int lane = 0; lane < LANES; lane++)
      head_wgts[lane] = {1'((lane / 2) % 2), 15'h7BFF};
    saturation_pass("overflow on the last step", HEAD_STEPS, head_acts, head_wgts);
    small_pass("continued after mixed saturation", 1'b0);

    // a clear after saturation starts from zero
    small_pass("restart after saturation", 1'b1);
  endtask

  // SWEEP PASSES
  // Tile t owns steps 7t to 7t+6, where only its activation is nonzero, so each tile and lane
  // sums its own negative terms. The steps' activations reach products of 2^41 to 2^70 (2^15),
  // 2^26 to 2^55 (1.0) and 2^12 to 2^41 (2^-14) accumulator units.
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

  // Odd tiles take the sign on the activation and even tiles on the weight.
  task automatic sweep_pass(int first_group, int groups);
    logic [127:0] acts[$];
    logic [127:0] wgts[$];
    logic [127:0] word;
    logic [79:0]  magnitude;
    bit           used [SWEEP_STEPS];
    int           step;
    int           exponent;
    int           index;
    bit           placed;

    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < SWEEP_STEPS; slot++) begin
        word = '0;
        word[16*tile +: 16] = {1'(tile % 2), SWEEP_ACTS[slot][14:0]};
        acts.push_back(word);
        wgts.push_back('0);
      end

    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++) begin
        index = ((first_group + tile) % groups) * LANES + lane;
        magnitude = (index < sweep_magnitudes.size()) ? sweep_magnitudes[index] : '0;
        used = '{default: 1'b0};
        for (int position = 79; position >= 0; position--) begin
          if (!magnitude[position])
            continue;
          placed = 1'b0;
          for (int slot = 0; slot < SWEEP_STEPS && !placed; slot++) begin
            exponent = position - 10 - int'(SWEEP_ACTS[slot][14:10]);
            if (!used[slot] && exponent >= 1 && exponent <= 30) begin
              step = SWEEP_STEPS * tile + slot;
              wgts[step][16*lane +: 16] = {1'(tile % 2 == 0), 5'(exponent), 10'b0};
              used[slot] = 1'b1;
              placed = 1'b1;
            end
          end
          if (!placed)
            $fatal(1, "no free step for 2^%0d in %s", position - 40, term_list(magnitude));
        end
      end

    run_pass($sformatf("sweep from group %0d", first_group), 1'b1, acts, wgts);
  endtask

  // Every tile sees every value once, in a different pass from its neighbours.
  task automatic run_sweeps();
    int groups;

    // exact powers of two
    for (int position = 12; position <= 70; position++)
      sweep_magnitudes.push_back(80'd1 << position);

    // Ties with an even significand round down and with an odd one round up, so a stray
    // low bit or a lost one changes the result.
    for (int position = 26; position <= 55; position++)
      sweep_magnitudes.push_back((80'd1 << position) | (80'd1 << (position - 11)));
    for (int position = 26; position <= 55; position++)
      sweep_magnitudes.push_back((80'd1 << position) | (80'd3 << (position - 11)));

    groups = (sweep_magnitudes.size() + LANES - 1) / LANES;
    for (int group = 0; group < groups; group++)
      sweep_pass(group, groups);
  endtask

  // LONG PASSES
  // Lane j adds -2^70 on its first LONG_COUNTS[j] steps. The second pass continues the first,
  // so lane 0 ends at -2^78 and then at exactly -2^79, which is not a saturation.
  localparam int LONG_COUNTS [LANES] = '{256, 128, 64, 32, 16, 4, 2};

  task automatic long_pass(bit clear);
    logic [127:0] acts[$];
    logic [127:0] wgts[$];
    logic [15:0]  tile_values [TILES];
    logic [15:0]  lane_values [LANES];
    tile_values = '{default: 16'h7800};
    for (int step = 0; step < LONG_STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_values[lane] = (step < LONG_COUNTS[lane]) ? 16'hF800 : 16'h0000;
      acts.push_back(act_row(tile_values));
      wgts.push_back(wgt_row(lane_values));
    end
    run_pass(clear ? "long negative sums" : "long negative sums continued", clear, acts, wgts);
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    check_flags("after reset");

    run_saturation();
    wait_results();
    if (!expect_acc_saturated || !expect_result_saturated)
      fail("saturation passes missed a flag in the model");
    check_flags("after the saturation passes");
    clear_flags();

    run_sweeps();
    long_pass(1'b1);
    long_pass(1'b0);
    wait_results();
    if (expect_acc_saturated || !expect_result_saturated)
      fail("drain passes left the model's flags wrong");
    check_flags("after the drain passes");
    clear_flags();

    $display("arith: %0d passes, %0d beats checked, %0d failed, at %0.1f us", passes, checked, failed,
             $realtime / 1000.0);
    if (checked != LANES * passes)
      fail($sformatf("%0d beats checked, expected %0d", checked, LANES * passes));
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d arithmetic checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
