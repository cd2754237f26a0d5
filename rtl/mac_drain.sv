// Result drain: walks the shadow registers one lane a cycle and converts each to FP16 or INT32.
module mac_drain
  import mac_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,        // registered tile reset
  input  logic                           test_enable,
  input  logic                           load,         // shadow registers take a pass at this edge
  input  logic                           shadow_mode,
  input  logic [LANES-1:0][ACC_BITS-1:0] shadow_value,
  input  logic [LANES-1:0]               shadow_nan,
  output logic                           result_valid,
  output logic                           result_first,
  output logic                           result_last,
  output logic                           result_mode,
  output logic [31:0]                    result_data,
  output logic                           result_saturated
);

  // BEAT CONTROL
  // Stage tags are indexed by the edge that writes them, counted from the read address.
  logic [LANES-1:0] select;
  logic [15:11]     beat_valid;
  logic [15:11]     beat_first;
  logic [15:11]     beat_last;
  logic [15:11]     beat_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      beat_valid <= '0;
      beat_first <= '0;
      beat_last <= '0;
      beat_mode <= '0;
    end else begin
      select <= {select[LANES-2:0], load};
      beat_valid <= {beat_valid[14:11], |select};
      beat_first <= {beat_first[14:11], select[0]};
      beat_last <= {beat_last[14:11], select[LANES-1]};
      beat_mode <= {beat_mode[14:11], shadow_mode};
    end
  end

  // STAGE CLOCK GATES
  logic [15:11] stage_enable;
  logic [15:11] stage_clk;

  assign stage_enable = {beat_valid[14:11], |select};

  for (genvar edge_index = 11; edge_index <= 15; edge_index++) begin : gen_gate
    mac_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[edge_index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[edge_index])
    );
  end

  // LANE SELECT
  logic [ACC_BITS-1:0] selected_value;
  logic                selected_nan;

  always_comb begin
    selected_value = '0;
    selected_nan = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_value |= shadow_value[lane] & {ACC_BITS{select[lane]}};
      selected_nan |= shadow_nan[lane] & select[lane];
    end
  end

  logic [ACC_BITS-1:0] value;
  logic                value_nan;

  always_ff @(posedge stage_clk[11]) begin
    value <= selected_value;
    value_nan <= selected_nan;
  end

  // MAGNITUDE AND INT32 SATURATION
  // An INT16 result rides in the low 32 bits of the magnitude and is later shifted by 48,
  // so the normalizer's top 32 bits carry it to the output stage.

  // Negation inverts every bit above the lowest set bit. A prefix OR finds those
  // bits in log depth, where a carry chain would ripple through all 80.
  function automatic logic [ACC_BITS-1:0] ones_below(input logic [ACC_BITS-1:0] bits);
    logic [ACC_BITS-1:0] found;
    found = bits;
    for (int level = 0; level < $clog2(ACC_BITS); level++) begin
      for (int index = 0; index < ACC_BITS; index++) begin
        if (index[level])
          found[index] = found[index] | found[((index >> level) << level) - 1];
      end
    end
    return {found[ACC_BITS-2:0], 1'b0};
  endfunction

  logic                value_sign;
  logic [ACC_BITS-1:0] absolute;
  logic                fits_int32;
  logic [31:0]         int32_value;

  assign value_sign = value[ACC_BITS-1];
  assign absolute = value ^ (ones_below(value) & {ACC_BITS{value_sign}});
  assign fits_int32 = &value[ACC_BITS-1:31] || !(|value[ACC_BITS-1:31]);
  assign int32_value = fits_int32 ? value[31:0] : {value_sign, {31{~value_sign}}};

  logic [ACC_BITS-1:0] magnitude;
  logic                magnitude_sign;
  logic                magnitude_nan;
  logic                magnitude_int_saturated;

  always_ff @(posedge stage_clk[12]) begin
    magnitude <= beat_mode[11] ? absolute : {48'b0, int32_value};
    magnitude_sign <= value_sign;
    magnitude_nan <= value_nan;
    magnitude_int_saturated <= !fits_int32;
  end

  // LEADING-ZERO COUNT
  // Tree over 128 bits with the magnitude at the top; an all-zero input counts 127.
  function automatic logic [6:0] leading_zeros(input logic [127:0] bits);
    logic         found [128];
    logic [6:0]   count [128];
    logic         upper_found;
    logic [6:0]   upper_count;
    logic [6:0]   lower_count;
    for (int node = 0; node < 128; node++) begin
      found[node] = bits[127-node];
      count[node] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        upper_found = found[2*node];
        upper_count = count[2*node];
        lower_count = count[2*node+1];
        found[node] = upper_found | found[2*node+1];
        count[node] = upper_found ? upper_count : (lower_count | (7'd1 << level));
      end
    end
    return count[0];
  endfunction

  logic [6:0] zero_count;

  assign zero_count = leading_zeros({magnitude, 48'b0});

  logic [ACC_BITS-1:0] counted;
  logic [6:0]          counted_shift;
  logic                counted_sign;
  logic                counted_nan;
  logic                counted_int_saturated;

  always_ff @(posedge stage_clk[13]) begin
    counted <= magnitude;
    counted_shift <= beat_mode[12] ? zero_count : 7'd48;
    counted_sign <= magnitude_sign;
    counted_nan <= magnitude_nan;
    counted_int_saturated <= magnitude_int_saturated;
  end

  // NORMALIZE
  // Sticky covers every bit below the guard bit (normalized bits 67:0), found by masking
  // the unshifted magnitude rather than by shifting it.
  localparam logic [ACC_BITS-1:0] STICKY_MASK = {12'b0, {68{1'b1}}};

  logic [ACC_BITS-1:0] normalized_full;

  assign normalized_full = counted << counted_shift;

  logic [31:0] normalized;
  logic        normalized_sticky;
  logic [6:0]  normalized_shift;
  logic        normalized_sign;
  logic        normalized_nan;
  logic        normalized_int_saturated;

  always_ff @(posedge stage_clk[14]) begin
    normalized <= normalized_full[79:48];
    normalized_sticky <= |(counted & (STICKY_MASK >> counted_shift));
    normalized_shift <= counted_shift;
    normalized_sign <= counted_sign;
    normalized_nan <= counted_nan;
    normalized_int_saturated <= counted_int_saturated;
  end

  // ROUND AND PACK
  // The leading one sits at bit 79 - shift, so the unbiased exponent is 39 - shift before
  // the rounding carry.
  logic [10:0] significand;
  logic        round_up;
  logic [11:0] rounded;
  logic        round_carry;
  logic        fp_overflow;
  logic        fp_underflow;
  logic [4:0]  fp_exponent;
  logic [15:0] fp_result;

  assign significand = normalized[31:21];
  assign round_up = normalized[20] && (normalized_sticky || significand[0]);
  assign rounded = {1'b0, significand} + 12'(round_up);
  assign round_carry = rounded[11];
  assign fp_overflow = normalized_shift < 7'd24 || (normalized_shift == 7'd24 && round_carry);
  assign fp_underflow = normalized_shift > 7'd54 || (normalized_shift == 7'd54 && !round_carry);
  assign fp_exponent = 5'(7'd54 - normalized_shift + 7'(round_carry));

  always_comb begin
    if (normalized_nan)
      fp_result = 16'h7E00;
    else if (fp_underflow)
      fp_result = 16'h0000;
    else if (fp_overflow)
      fp_result = {normalized_sign, 15'h7BFF};
    else
      fp_result = {normalized_sign, fp_exponent, rounded[9:0]};
  end

  // OUTPUT REGISTERS
  always_ff @(posedge stage_clk[15]) begin
    result_data <= beat_mode[14] ? {16'b0, fp_result} : normalized;
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_saturated <= 1'b0;
    else if (beat_mode[14])
      result_saturated <= beat_valid[14] && !normalized_nan && fp_overflow;
    else
      result_saturated <= beat_valid[14] && normalized_int_saturated;
  end

  assign result_valid = beat_valid[15];
  assign result_first = beat_first[15];
  assign result_last = beat_last[15];
  assign result_mode = beat_mode[15];

  // LATENCY CHECKS
  // From a random power-up state the checks wait for the first reset.
`ifndef SYNTHESIS
  logic reset_seen_sampled = 1'b0;
  logic reset_seen_early = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_seen_sampled <= 1'b1;
    reset_seen_early <= reset_seen_sampled;
    reset_seen <= reset_seen_early;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) result_valid |-> $past(beat_valid[11], 4));
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                   $past(beat_valid[11], 4) && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
                   && !$past(reset, 4) |-> result_valid);
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(select));
`endif

endmodule
