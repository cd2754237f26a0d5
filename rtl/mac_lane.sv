// One MAC lane: operand decode, 17x17 multiplier, alignment and 80-bit accumulator.
module mac_lane
  import mac_pkg::*;
(
  input  logic                clk,
  input  logic                reset,         // registered tile reset
  input  logic                test_enable,
  input  logic [10:4]         stage_enable,  // clock enable of the registers written at each edge
  input  logic                decode_mode,   // mode of the step in the input registers
  input  logic                addend_mode,   // mode of the step in the aligned stage
  input  logic                restart,       // step in the addend stage starts a new sum
  input  logic [15:0]         act_data,
  input  logic [15:0]         wgt_data,
  output logic                nan_decoded,
  output logic                acc_overflow,
  output logic [ACC_BITS-1:0] shadow_value,
  output logic                shadow_nan
);

  // STAGE CLOCK GATES
  logic [10:4] stage_clk;

  for (genvar edge_index = 4; edge_index <= 10; edge_index++) begin : gen_gate
    mac_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[edge_index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[edge_index])
    );
  end

  // OPERAND DECODE
  logic [4:0]  act_exponent;
  logic [4:0]  wgt_exponent;
  logic        act_normal;
  logic        wgt_normal;
  logic        act_special;
  logic        wgt_special;
  logic [16:0] act_operand_d;
  logic [16:0] wgt_operand_d;
  logic [5:0]  shift_d;
  logic        sign_d;
  logic        nan_d;

  assign act_exponent = act_data[14:10];
  assign wgt_exponent = wgt_data[14:10];
  assign act_special = &act_exponent;
  assign wgt_special = &wgt_exponent;
  assign act_normal = |act_exponent && !act_special;
  assign wgt_normal = |wgt_exponent && !wgt_special;

  // Shift is the alignment of the product's LSB above bit 8 of an 80-bit frame, so an
  // FP16 product lands at 2^(ea+eb-50) and an INT16 product at the accumulator LSB.
  always_comb begin
    if (decode_mode) begin
      act_operand_d = act_normal ? {6'b0, 1'b1, act_data[9:0]} : '0;
      wgt_operand_d = wgt_normal ? {6'b0, 1'b1, wgt_data[9:0]} : '0;
      shift_d = (act_normal && wgt_normal) ? 6'({1'b0, act_exponent} + {1'b0, wgt_exponent} - 6'd2) : '0;
      sign_d = act_data[15] ^ wgt_data[15];
      nan_d = act_special || wgt_special;
    end else begin
      act_operand_d = {act_data[15], act_data};
      wgt_operand_d = {wgt_data[15], wgt_data};
      shift_d = 6'd8;
      sign_d = 1'b0;
      nan_d = 1'b0;
    end
  end

  logic [16:0] act_operand;
  logic [16:0] wgt_operand;
  logic [5:0]  decode_shift;
  logic        decode_sign;
  logic        decode_nan;

  always_ff @(posedge stage_clk[4]) begin
    act_operand <= act_operand_d;
    wgt_operand <= wgt_operand_d;
    decode_shift <= shift_d;
    decode_sign <= sign_d;
    decode_nan <= nan_d;
  end

  assign nan_decoded = decode_nan;

  // BOOTH PARTIAL PRODUCTS
  // Each radix-4 row is kept as {~s, p[16:0]} and the rows' sign weights are folded into
  // one constant row (-sum of 2^(17+2i) modulo 2^34), which avoids sign extension.
  localparam logic [33:0] SIGN_CONSTANT = 34'h155560000;

  logic [33:0] rows [10];

  always_comb begin
    logic [18:0] multiplier;
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] selected;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [8:0]  negative;

    multiplier = {wgt_operand[16], wgt_operand, 1'b0};
    single = {act_operand[16], act_operand};
    double = {act_operand, 1'b0};

    for (int row = 0; row < 9; row++) begin
      digit = multiplier[2*row +: 3];
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      negative[row] = digit[2];
      selected = ((single & {18{one}}) | (double & {18{two}})) ^ {18{digit[2]}};
      rows[row] = 34'({~selected[17], selected[16:0]}) << (2 * row);
      if (row > 0)
        rows[row][2*row-2] = negative[row-1];
    end

    rows[9] = SIGN_CONSTANT;
    rows[9][16] = negative[8];
  end

  // CARRY-SAVE REDUCTION
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [33:0] level1 [6];
  logic [33:0] level2 [4];
  logic [33:0] level3 [2];
  logic [33:0] level4 [2];
  logic [33:0] partial_sum_d;
  logic [33:0] partial_carry_d;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);
  assign {partial_carry_d, partial_sum_d} = compress(level4[0], level4[1], rows[9]);

  // Carry bits 0 to 4 and 6 are zero for every operand pair, because the low
  // Booth rows are sparse, so they are not registered.
  logic [33:0] partial_sum;
  logic [33:7] partial_carry_high;
  logic        partial_carry_5;
  logic [5:0]  partial_shift;
  logic        partial_sign;
  logic        partial_nan;

  always_ff @(posedge stage_clk[5]) begin
    partial_sum <= partial_sum_d;
    partial_carry_high <= partial_carry_d[33:7];
    partial_carry_5 <= partial_carry_d[5];
    partial_shift <= decode_shift;
    partial_sign <= decode_sign;
    partial_nan <= decode_nan;
  end

  // PRODUCT
  logic [33:0] product;
  logic [5:0]  product_shift;
  logic        product_sign;
  logic        product_nan;

  logic [33:0] product_d;

  mac_prefix_adder #(.WIDTH(34)) u_product_adder (
    .a        (partial_sum),
    .b        ({partial_carry_high, 1'b0, partial_carry_5, 5'b0}),
    .carry_in (1'b0),
    .sum      (product_d),
    .carry    ()
  );

  always_ff @(posedge stage_clk[6]) begin
    product <= product_d;
    product_shift <= partial_shift;
    product_sign <= partial_sign;
    product_nan <= partial_nan;
  end

  // ALIGNMENT
  // The product is sign-extended into the 80-bit frame so an INT16 product stays signed.
  // FP16 products are below 2^22, so their fill is zero.
  logic [79:0] frame;
  logic [79:0] shifted;

  assign frame = {{46{product[33]}}, product};
  assign shifted = frame << product_shift;

  logic [71:0] aligned;
  logic        aligned_sign;
  logic        aligned_nan;

  always_ff @(posedge stage_clk[7]) begin
    aligned <= shifted[79:8];
    aligned_sign <= product_sign;
    aligned_nan <= product_nan;
  end

  // SIGNED ADDEND
  // A negative addend is held as its ones' complement with addend_carry set, and
  // the accumulator's carry input completes the negation. Only FP16 addends are
  // negative, and their magnitude stays below 2^72, so the negation never wraps.
  // Bits 79:72 are eight copies of one fill bit, so one flop holds them.
  logic [ACC_BITS-1:0] addend_ones;    // ones' complement when negative
  logic [71:0]         addend_low;
  logic                addend_fill;
  logic                addend_carry;
  logic                addend_nan;

  always_ff @(posedge stage_clk[8]) begin
    addend_low <= aligned ^ {72{aligned_sign}};
    addend_fill <= (addend_mode ? 1'b0 : aligned[71]) ^ aligned_sign;
    addend_carry <= aligned_sign;
    addend_nan <= aligned_nan;
  end

  assign addend_ones = {{8{addend_fill}}, addend_low};

  // ACCUMULATOR
  // A restart adds the addend to zero. Saturation takes its sign from the addend
  // rather than from the sum, because both operands have the same sign whenever
  // the sum overflows, and the select then waits for the carries alone.
  logic [ACC_BITS-1:0] acc;
  logic                acc_nan;
  logic [ACC_BITS-1:0] acc_operand;
  logic [ACC_BITS-1:0] total;
  logic [ACC_BITS:0]   total_carry;
  logic                overflow;
  logic [ACC_BITS-1:0] saturated;

  assign acc_operand = acc & {ACC_BITS{!restart}};

  mac_prefix_adder #(.WIDTH(ACC_BITS)) u_acc_adder (
    .a        (addend_ones),
    .b        (acc_operand),
    .carry_in (addend_carry),
    .sum      (total),
    .carry    (total_carry)
  );

  assign overflow = total_carry[ACC_BITS] ^ total_carry[ACC_BITS-1];
  assign saturated = overflow ? {addend_ones[ACC_BITS-1], {(ACC_BITS-1){!addend_ones[ACC_BITS-1]}}} : total;

  always_ff @(posedge stage_clk[9]) begin
    if (reset) begin
      acc <= '0;
      acc_nan <= 1'b0;
      acc_overflow <= 1'b0;
    end else if (restart) begin
      acc <= total;
      acc_nan <= addend_nan;
      acc_overflow <= 1'b0;
    end else begin
      acc <= saturated;
      acc_nan <= acc_nan | addend_nan;
      acc_overflow <= overflow;
    end
  end

  // SHADOW REGISTER
  always_ff @(posedge stage_clk[10]) begin
    if (reset) begin
      shadow_value <= '0;
      shadow_nan <= 1'b0;
    end else begin
      shadow_value <= acc;
      shadow_nan <= acc_nan;
    end
  end

endmodule
