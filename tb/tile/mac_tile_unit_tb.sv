// Unit testbench of one mac_tile against a behavioural model of its arithmetic.
module mac_tile_unit_tb;
  import mac_pkg::*;

  localparam logic signed [80:0] ACC_MAX = {2'b00, {79{1'b1}}};
  localparam logic signed [80:0] ACC_MIN = {2'b11, 79'b0};
  localparam logic signed [79:0] INT32_MAX = 80'sh7FFF_FFFF;
  localparam logic signed [79:0] INT32_MIN = -80'sh8000_0000;
  localparam logic [79:0]        ACC_TOP = 80'h7FFF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [79:0]        ACC_BOTTOM = 80'h8000_0000_0000_0000_0000;

  // Cycles from driving a step to seeing its effect at the tile outputs
  localparam int NAN_DELAY = 3;
  localparam int SATURATION_DELAY = 8;
  localparam int RESULT_DELAY = 13;

  // DUT
  logic                clk = 1'b0;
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

  always #1 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // REFERENCE MODEL
  logic signed [79:0] model_acc [LANES];
  bit                 model_nan [LANES];
  bit                 model_last_mode;

  function automatic logic signed [79:0] model_product(bit mode, logic [15:0] a, logic [15:0] b, output bit nan);
    int          a_exponent;
    int          b_exponent;
    int          shift;
    logic [21:0] significand;
    logic [79:0] magnitude;
    nan = 1'b0;
    if (!mode)
      return 80'($signed(a) * $signed(b));
    a_exponent = int'(a[14:10]);
    b_exponent = int'(b[14:10]);
    if (a_exponent == 31 || b_exponent == 31) begin
      nan = 1'b1;
      return '0;
    end
    if (a_exponent == 0 || b_exponent == 0)
      return '0;
    significand = 22'({1'b1, a[9:0]}) * 22'({1'b1, b[9:0]});
    shift = a_exponent + b_exponent - 10;
    magnitude = (shift >= 0) ? (80'(significand) << shift) : (80'(significand) >> (-shift));
    return (a[15] ^ b[15]) ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  function automatic void model_fp16(logic signed [79:0] value, bit nan, output logic [31:0] result, output bit saturated);
    bit          sign;
    logic [80:0] magnitude;
    logic [80:0] remainder;
    logic [80:0] half;
    logic [80:0] significand;
    int          top;
    int          exponent;
    saturated = 1'b0;
    result = '0;
    if (nan) begin
      result = 32'h7E00;
      return;
    end
    if (value == 0)
      return;
    sign = value < 0;
    magnitude = sign ? -81'(value) : 81'(value);
    top = 0;
    for (int bit_index = 0; bit_index < 81; bit_index++)
      if (magnitude[bit_index])
        top = bit_index;
    exponent = top - 40;
    significand = magnitude;
    if (top > 10) begin
      significand = magnitude >> (top - 10);
      remainder = magnitude & ((81'd1 << (top - 10)) - 1);
      half = 81'd1 << (top - 11);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 1;
      if (significand == 2048) begin
        significand = 1024;
        exponent = exponent + 1;
      end
    end
    if (exponent > 15) begin
      result = {16'b0, sign, 15'h7BFF};
      saturated = 1'b1;
    end else if (exponent >= -14) begin
      result = {16'b0, sign, 5'(exponent + 15), significand[9:0]};
    end
  endfunction

  function automatic void model_int32(logic signed [79:0] value, output logic [31:0] result, output bit saturated);
    saturated = value > INT32_MAX || value < INT32_MIN;
    if (value > INT32_MAX)
      result = 32'h7FFF_FFFF;
    else if (value < INT32_MIN)
      result = 32'h8000_0000;
    else
      result = value[31:0];
  endfunction

  // EXPECTED OUTPUTS
  typedef struct {
    int          cycle;
    logic [31:0] data;
    bit          first;
    bit          last;
    bit          mode;
    bit          saturated;
    string       name;
  } beat_t;

  beat_t expected_beats[$];
  bit    nan_expected[int];
  bit    saturation_expected[int];
  bit    checking = 1'b0;
  int    passed = 0;
  int    failed = 0;
  int    last_step_cycle = -1000;
  int    saturation_pulses = 0;
  string pass_name = "";

  task automatic fail(string message);
    failed++;
    if (failed <= 20)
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
    bit                 restart;
    bit                 any_nan;
    bit                 any_saturation;
    bit                 nan;
    bit                 saturated;
    logic signed [79:0] addend;
    logic signed [80:0] total;
    logic [31:0]        result;
    beat_t              beat;

    @(negedge clk);
    step_valid = 1'b1;
    step_first = first;
    step_last = last;
    step_clear = clear;
    step_mode = mode;
    act_data = act;
    wgt_data = wgt;

    restart = first && (clear || mode != model_last_mode);
    model_last_mode = mode;
    any_nan = 1'b0;
    any_saturation = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      addend = model_product(mode, act, wgt[16*lane +: 16], nan);
      any_nan |= nan;
      if (restart) begin
        model_acc[lane] = addend;
        model_nan[lane] = nan;
      end else begin
        total = 81'(model_acc[lane]) + 81'(addend);
        if (total > ACC_MAX) begin
          total = ACC_MAX;
          any_saturation = 1'b1;
        end else if (total < ACC_MIN) begin
          total = ACC_MIN;
          any_saturation = 1'b1;
        end
        model_acc[lane] = total[79:0];
        model_nan[lane] |= nan;
      end
    end
    if (any_nan)
      nan_expected[cycle + NAN_DELAY] = 1'b1;
    if (any_saturation)
      saturation_expected[cycle + SATURATION_DELAY] = 1'b1;

    if (last) begin
      last_step_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mode)
          model_fp16(model_acc[lane], model_nan[lane], result, saturated);
        else
          model_int32(model_acc[lane], result, saturated);
        beat.cycle = cycle + RESULT_DELAY + lane;
        beat.data = result;
        beat.first = lane == 0;
        beat.last = lane == LANES - 1;
        beat.mode = mode;
        beat.saturated = saturated;
        beat.name = $sformatf("%s lane %0d", pass_name, lane);
        expected_beats.push_back(beat);
      end
    end
  endtask

  // Shadow copies must be at least LANES cycles apart, so a short pass waits first.
  task automatic run_pass(string name, bit mode, bit clear, logic [15:0] acts[$], logic [WGT_BITS-1:0] wgts[$]);
    int length;
    length = acts.size();
    pass_name = name;
    while (cycle + length < last_step_cycle + LANES)
      idle(1);
    for (int step = 0; step < length; step++)
      drive_step(step == 0, step == length - 1, clear, mode, acts[step], wgts[step]);
  endtask

  task automatic drain_all();
    idle(RESULT_DELAY + LANES + 2);
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    step_valid = 1'b0;
    reset = 1'b1;
    idle(cycles);
    reset = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      model_acc[lane] = '0;
      model_nan[lane] = 1'b0;
    end
    model_last_mode = 1'b0;
    idle(2);
  endtask

  // OPERANDS
  function automatic logic [15:0] random_int16();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'(int'($urandom_range(0, 15)) - 8);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_fp16();
    logic [4:0] exponent;
    case ($urandom_range(0, 31))
      0: exponent = 5'd0;
      1: exponent = 5'd31;
      2, 3: exponent = 5'($urandom_range(1, 30));
      default: exponent = 5'($urandom_range(8, 22));
    endcase
    return {1'($urandom), exponent, 10'($urandom)};
  endfunction

  // Lanes beyond the list repeat it, so the directed passes suit any lane count.
  function automatic logic [WGT_BITS-1:0] weight_row(logic [15:0] values[$]);
    logic [WGT_BITS-1:0] row;
    for (int lane = 0; lane < LANES; lane++)
      row[16*lane +: 16] = values[lane % values.size()];
    return row;
  endfunction

  task automatic random_pass(string name, bit mode, bit clear, int length);
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    logic [15:0]         values[$];
    for (int step = 0; step < length; step++) begin
      acts.push_back(mode ? random_fp16() : random_int16());
      values = {};
      for (int lane = 0; lane < LANES; lane++)
        values.push_back(mode ? random_fp16() : random_int16());
      wgts.push_back(weight_row(values));
    end
    run_pass(name, mode, clear, acts, wgts);
  endtask

  // CHECKER
  always @(negedge clk) begin
    beat_t expected;
    if (!checking) begin
    end else if (result_valid) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected result beat %h", cycle, result_data));
      end else begin
        expected = expected_beats.pop_front();
        if (result_data !== expected.data || result_first !== expected.first || result_last !== expected.last
            || result_mode !== expected.mode || result_saturated !== expected.saturated || cycle != expected.cycle)
          fail($sformatf("%s: got %h first %b last %b mode %b sat %b at cycle %0d, expected %h %b %b %b %b at %0d",
                         expected.name, result_data, result_first, result_last, result_mode, result_saturated,
                         cycle, expected.data, expected.first, expected.last, expected.mode, expected.saturated,
                         expected.cycle));
        else
          passed++;
      end
    end else if (expected_beats.size() != 0 && expected_beats[0].cycle < cycle) begin
      fail($sformatf("%s: no result beat at cycle %0d", expected_beats[0].name, expected_beats[0].cycle));
      void'(expected_beats.pop_front());
    end

    if (!checking) begin
    end else if (nan_input !== nan_expected.exists(cycle))
      fail($sformatf("cycle %0d: nan_input %b", cycle, nan_input));
    else if (nan_input)
      passed++;
    if (!checking) begin
    end else if (acc_saturated !== saturation_expected.exists(cycle))
      fail($sformatf("cycle %0d: acc_saturated %b", cycle, acc_saturated));
    else if (acc_saturated)
      passed++;
    if (acc_saturated === 1'b1)
      saturation_pulses++;
  end

  // ACCUMULATOR ACCESS
  // INT16 products would need over 2^40 passes to reach the 80-bit bounds, so the
  // bounds run writes the accumulators directly while the lanes are idle.
  logic [79:0] deposit_value [LANES];
  logic [79:0] lane_acc [LANES];
  event        deposit;
  bit          bound_watch = 1'b0;
  bit          bound_reached [LANES];

  function automatic logic [79:0] lane_bound(int lane);
    return (lane % 2) ? ACC_BOTTOM : ACC_TOP;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_acc
    always @(deposit) begin
      force dut.gen_lane[lane].u_lane.acc = deposit_value[lane];
      @(negedge clk);
      release dut.gen_lane[lane].u_lane.acc;
    end

    assign lane_acc[lane] = dut.gen_lane[lane].u_lane.acc;

    // Once a lane reaches its bound it must stay there for the rest of the run.
    always @(negedge clk) begin
      if (!bound_watch) begin
        bound_reached[lane] = 1'b0;
      end else if (lane_acc[lane] === lane_bound(lane)) begin
        bound_reached[lane] = 1'b1;
      end else if (bound_reached[lane]) begin
        fail($sformatf("cycle %0d: lane %0d accumulator left its bound for %h", cycle, lane, lane_acc[lane]));
        bound_reached[lane] = 1'b0;
      end
    end
  end

  // INT16 BOUNDS
  // Even lanes start two products below 2^79-1 and odd lanes two above -2^79. All
  // cross at the third step and stay at the bound for three more.
  task automatic int16_bounds();
    localparam logic [79:0] UP = 80'd1 << 30;                  // 0x8000 x 0x8000
    localparam logic [79:0] DOWN = (80'd1 << 30) - 80'd32768;  // -(0x8000 x 0x7FFF)
    localparam int          CROSSING_STEP = 3;
    localparam int          STEPS = 6;
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];
    beat_t               beat;

    drain_all();
    for (int lane = 0; lane < LANES; lane++) begin
      deposit_value[lane] = (lane % 2) ? ACC_BOTTOM + 2 * DOWN + 80'd5 : ACC_TOP - 2 * UP - 80'd5;
      model_acc[lane] = deposit_value[lane];
      model_nan[lane] = 1'b0;
    end
    -> deposit;
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_acc[lane] !== deposit_value[lane])
        fail($sformatf("int16 bounds: lane %0d holds %h after the deposit of %h", lane, lane_acc[lane],
                       deposit_value[lane]));

    for (int step = 0; step < STEPS; step++) begin
      acts.push_back(16'h8000);
      wgts.push_back(weight_row('{16'h8000, 16'h7FFF}));
    end
    saturation_pulses = 0;
    bound_watch = 1'b1;
    run_pass("int16 bounds", 1'b0, 1'b0, acts, wgts);

    // The checker compares the drain with the bench model, so the model's beats
    // are held to the INT32 bounds here, while they are still queued.
    for (int lane = 0; lane < LANES; lane++) begin
      beat = expected_beats[expected_beats.size() - LANES + lane];
      if (beat.data !== ((lane % 2) ? 32'h8000_0000 : 32'h7FFF_FFFF) || !beat.saturated)
        fail($sformatf("int16 bounds: lane %0d drain expected as %h, saturated %b", lane, beat.data, beat.saturated));
    end

    idle(SATURATION_DELAY + 1);
    bound_watch = 1'b0;

    // Accumulators and flag pulses
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_acc[lane] !== lane_bound(lane))
        fail($sformatf("int16 bounds: lane %0d ends at %h, expected %h", lane, lane_acc[lane], lane_bound(lane)));
      else
        passed++;
    end
    if (saturation_pulses != STEPS - CROSSING_STEP + 1)
      fail($sformatf("int16 bounds: %0d acc_saturated pulses, expected %0d", saturation_pulses,
                     STEPS - CROSSING_STEP + 1));
    else
      passed++;
  endtask

  // DIRECTED AND RANDOM PASSES
  initial begin
    int                  seed;
    logic [15:0]         acts[$];
    logic [WGT_BITS-1:0] wgts[$];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    apply_reset(4);
    checking = 1'b1;

    // INT16 basics and INT32 saturation
    random_pass("int16 random", 1'b0, 1'b1, 5);
    acts = '{16'h8000, 16'h8000, 16'h8000};
    wgts = '{weight_row('{16'h8000, 16'h7FFF, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h7FFF}),
             weight_row('{16'h8000, 16'h7FFF, 16'h0002, 16'hFFFF, 16'h7FFF, 16'h7FFF}),
             weight_row('{16'h0000, 16'h7FFF, 16'h0003, 16'hFFFF, 16'h0002, 16'h0003})};
    run_pass("int32 saturation", 1'b0, 1'b1, acts, wgts);
    random_pass("int16 chained", 1'b0, 1'b0, 7);
    int16_bounds();

    // NaN and infinity, then a chained pass without clear
    acts = '{16'h3C00, 16'h0000, 16'h4000};
    wgts = '{weight_row('{16'h3C00, 16'h7E01, 16'h3C00, 16'h3C00, 16'h4000, 16'hC000}),
             weight_row('{16'h3C00, 16'h3C00, 16'h3C00, 16'h7C00, 16'h3C00, 16'h3C00}),
             weight_row('{16'h3800, 16'h3C00, 16'hFC00, 16'h3C00, 16'h3C00, 16'h3C00})};
    run_pass("fp16 nan", 1'b1, 1'b1, acts, wgts);
    random_pass("fp16 chained after nan", 1'b1, 1'b0, 6);

    // Subnormal inputs count as zero
    acts = '{16'h0001, 16'h03FF, 16'h8200, 16'h3C00};
    wgts = '{weight_row('{16'h3C00, 16'h7BFF, 16'h0001, 16'h3C00, 16'h3C00, 16'h3C00}),
             weight_row('{16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00}),
             weight_row('{16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00}),
             weight_row('{16'h3C00, 16'h0200, 16'h4000, 16'h0000, 16'h83FF, 16'hC200})};
    run_pass("fp16 subnormal", 1'b1, 1'b1, acts, wgts);

    // Ties to even, sticky and rounding carry
    acts = '{16'h3C00, 16'h1000, 16'h1400};
    wgts = '{weight_row('{16'h3C00, 16'h3C01, 16'h3C00, 16'h3C01, 16'h3FFF, 16'hBC00}),
             weight_row('{16'h3C00, 16'h3C00, 16'h3C00, 16'hBC00, 16'h3C00, 16'hBC00}),
             weight_row('{16'h0000, 16'h0000, 16'h1400, 16'h0000, 16'h0000, 16'h0000})};
    run_pass("fp16 rounding", 1'b1, 1'b1, acts, wgts);

    // Saturation to +/-65504
    acts = '{16'h7BFF, 16'h3C00};
    wgts = '{weight_row('{16'h4000, 16'hC000, 16'h3C00, 16'h3C00, 16'h3C00, 16'hBC00}),
             weight_row('{16'h0000, 16'h0000, 16'h0000, 16'h4C00, 16'h4B80, 16'hCC00})};
    run_pass("fp16 saturation", 1'b1, 1'b1, acts, wgts);

    // Flush below 2^-14
    acts = '{16'h0400, 16'h0800};
    wgts = '{weight_row('{16'h0400, 16'h8400, 16'h3C00, 16'h3C00, 16'h3C00, 16'hBC00}),
             weight_row('{16'h0000, 16'h0000, 16'h0000, 16'h8800, 16'h8C00, 16'h0000})};
    run_pass("fp16 flush", 1'b1, 1'b1, acts, wgts);

    // Accumulator saturation
    acts = {};
    wgts = {};
    for (int step = 0; step < 140; step++) begin
      acts.push_back(16'h7BFF);
      wgts.push_back(weight_row('{16'h7BFF, 16'hFBFF, 16'h3C00, 16'h7BFF, 16'hFBFF, 16'h0000}));
    end
    run_pass("accumulator saturation", 1'b1, 1'b1, acts, wgts);
    acts = {};
    wgts = {};
    for (int step = 0; step < 4; step++) begin
      acts.push_back(16'h8000);
      wgts.push_back(weight_row('{16'h8000, 16'h8000, 16'h8000, 16'h7FFF, 16'h7FFF, 16'h0000}));
    end
    run_pass("int16 after fp16 saturation", 1'b0, 1'b0, acts, wgts);

    // Mode change without clear
    random_pass("int16 before mode change", 1'b0, 1'b1, 6);
    random_pass("fp16 mode change", 1'b1, 1'b0, 6);
    random_pass("int16 mode change", 1'b0, 1'b0, 6);

    // Reset while idle, then a pass that does not clear
    random_pass("int16 before reset", 1'b0, 1'b1, 8);
    drain_all();
    apply_reset(3);
    random_pass("int16 after reset", 1'b0, 1'b0, 3);
    drain_all();
    random_pass("fp16 before reset", 1'b1, 1'b1, 8);
    drain_all();
    apply_reset(2);
    random_pass("fp16 after reset", 1'b1, 1'b0, 8);

    // Short passes back to back
    for (int index = 0; index < 8; index++)
      random_pass($sformatf("short %0d", index), 1'($urandom), 1'($urandom_range(0, 3) != 0), $urandom_range(1, LANES));

    // Random passes
    for (int index = 0; index < 200; index++) begin
      random_pass($sformatf("random %0d", index), 1'($urandom), 1'($urandom_range(0, 4) != 0), $urandom_range(1, 24));
      if ($urandom_range(0, 3) == 0)
        idle($urandom_range(1, 4));
    end

    drain_all();
    if (expected_beats.size() != 0)
      fail($sformatf("%0d result beats missing", expected_beats.size()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
