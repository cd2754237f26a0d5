// Hardened MAC tile: registered ports, stage control, the lanes and the drain.
module mac_tile
  import mac_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,
  input  logic                step_valid,
  input  logic                step_first,
  input  logic                step_last,
  input  logic                step_clear,
  input  logic                step_mode,
  input  logic [15:0]         act_data,
  input  logic [WGT_BITS-1:0] wgt_data,
  output logic                result_valid,
  output logic                result_first,
  output logic                result_last,
  output logic                result_mode,
  output logic [31:0]         result_data,
  output logic                nan_input,
  output logic                acc_saturated,
  output logic                result_saturated
);

  // SCAN PORTS
  // The chains are stitched in layout, so the RTL leaves scan_in unread.
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic                reset_in;
  logic [15:0]         act_in;
  logic [WGT_BITS-1:0] wgt_in;

  always_ff @(posedge clk) begin
    reset_in <= reset;
  end

  // The operands load only with a valid step. The enable comes from a port,
  // so each 16-bit operand has its own gate: a gate with few sinks stands low
  // in the tree, and its enable is due later than that of one gate for all.
  logic [LANES:0] operand_clk;

  for (genvar word = 0; word <= LANES; word++) begin : gen_operand_gate
    mac_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk[word])
    );
  end

  always_ff @(posedge operand_clk[LANES]) begin
    act_in <= act_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_weight_in
    always_ff @(posedge operand_clk[lane]) begin
      wgt_in[16*lane +: 16] <= wgt_data[16*lane +: 16];
    end
  end

  // STAGE CONTROL
  // Tags are indexed by the edge that writes them; edge 3 is the input register.
  logic [9:3] stage_valid;
  logic [8:3] stage_first;
  logic [9:3] stage_last;
  logic [8:3] stage_clear;
  logic [9:3] stage_mode;
  logic       last_mode;
  logic       restart;

  always_ff @(posedge clk) begin
    if (reset_in)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[8:3], step_valid};
    stage_first <= {stage_first[7:3], step_first};
    stage_last <= {stage_last[8:3], step_last};
    stage_clear <= {stage_clear[7:3], step_clear};
    stage_mode <= {stage_mode[8:3], step_mode};
  end

  always_ff @(posedge clk) begin
    if (reset_in)
      last_mode <= 1'b0;
    else if (stage_valid[8])
      last_mode <= stage_mode[8];
  end

  assign restart = stage_first[8] && (stage_clear[8] || stage_mode[8] != last_mode);

  // SHADOW CONTROL
  logic shadow_load;
  logic shadow_mode;

  assign shadow_load = stage_valid[9] && stage_last[9];

  always_ff @(posedge clk) begin
    if (reset_in)
      shadow_mode <= 1'b0;
    else if (shadow_load)
      shadow_mode <= stage_mode[9];
  end

  // LANES
  logic [10:4]                    stage_enable;
  logic [LANES-1:0]               lane_nan;
  logic [LANES-1:0]               lane_overflow;
  logic [LANES-1:0][ACC_BITS-1:0] shadow_value;
  logic [LANES-1:0]               shadow_nan;

  assign stage_enable = {shadow_load, stage_valid[8:3]} | {7{reset_in}};

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mac_lane u_lane (
      .clk          (clk),
      .reset        (reset_in),
      .test_enable  (scan_en),
      .stage_enable (stage_enable),
      .decode_mode  (stage_mode[3]),
      .addend_mode  (stage_mode[7]),
      .restart      (restart),
      .act_data     (act_in),
      .wgt_data     (wgt_in[16*lane +: 16]),
      .nan_decoded  (lane_nan[lane]),
      .acc_overflow (lane_overflow[lane]),
      .shadow_value (shadow_value[lane]),
      .shadow_nan   (shadow_nan[lane])
    );
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (reset_in) begin
      nan_input <= 1'b0;
      acc_saturated <= 1'b0;
    end else begin
      nan_input <= stage_valid[4] && |lane_nan;
      acc_saturated <= stage_valid[9] && |lane_overflow;
    end
  end

  // DRAIN
  mac_drain u_drain (
    .clk              (clk),
    .reset            (reset_in),
    .test_enable      (scan_en),
    .load             (shadow_load),
    .shadow_mode      (shadow_mode),
    .shadow_value     (shadow_value),
    .shadow_nan       (shadow_nan),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_last      (result_last),
    .result_mode      (result_mode),
    .result_data      (result_data),
    .result_saturated (result_saturated)
  );

  // LATENCY CHECKS
  // A step in the input register reaches the accumulator six edges later unless a reset
  // intervenes, and the first and last beats of its pass leave the output registers six
  // and 5 + LANES edges after the shadow copy.
  // From a random power-up state the checks wait for the first reset.
`ifndef SYNTHESIS
  logic reset_seen_sampled = 1'b0;
  logic reset_seen_early = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_in === 1'b1)
      reset_seen_sampled <= 1'b1;
    reset_seen_early <= reset_seen_sampled;
    reset_seen <= reset_seen_early;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset_in !== 1'b0) stage_valid[9] |-> $past(stage_valid[3], 6));
  assert property (@(posedge clk) disable iff (!reset_seen || reset_in !== 1'b0)
                   $past(stage_valid[3], 6) && !$past(reset_in, 1) && !$past(reset_in, 2) && !$past(reset_in, 3)
                   && !$past(reset_in, 4) && !$past(reset_in, 5) && !$past(reset_in, 6) |-> stage_valid[9]);
  assert property (@(posedge clk) disable iff (!reset_seen || reset_in !== 1'b0)
                   result_valid && result_first |-> $past(shadow_load, 6));
  assert property (@(posedge clk) disable iff (!reset_seen || reset_in !== 1'b0)
                   result_valid && result_last |-> $past(shadow_load, 5 + LANES));

  // The operand registers load only after a valid step.
  assert property (@(posedge clk) disable iff (!reset_seen) !$past(step_valid) |-> $stable(act_in) && $stable(wgt_in));

  // Shadow copies of two passes must be at least LANES cycles apart, so the drain finishes
  // one pass before the next overwrites the shadow registers.
  for (genvar distance = 1; distance < LANES; distance++) begin : gen_spacing
    assert property (@(posedge clk) disable iff (!reset_seen || reset_in !== 1'b0) shadow_load |-> !$past(shadow_load, distance));
  end
`endif

endmodule
