// Bank select of the SRAM read data into the broadcast register of all tiles.
module mac_feeder
  import mac_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // STEP TAGS, EDGE 0
  input  logic                     step_valid,
  input  logic                     step_first,
  input  logic                     step_last,
  input  logic                     step_clear,
  input  logic                     step_mode,
  input  logic                     step_act_bank,
  input  logic                     step_wgt_bank,
  input  logic                     step_act_zero,
  input  logic                     step_wgt_zero,

  // SRAM READ DATA, EDGE 1
  input  logic [1:0][127:0]        act_read_data,
  input  logic [1:0][WGT_BITS-1:0] wgt_read_data,

  // BROADCAST, EDGE 2
  output logic                     feed_valid,
  output logic                     feed_first,
  output logic                     feed_last,
  output logic                     feed_clear,
  output logic                     feed_mode,
  output logic [127:0]             feed_act,
  output logic [WGT_BITS-1:0]      feed_wgt
);

  // TAGS AT THE SRAM READ
  logic  read_valid;
  logic  read_first;
  logic  read_last;
  logic  read_clear;
  logic  read_mode;
  logic  read_act_bank;
  logic  read_wgt_bank;
  logic  read_act_zero;
  logic  read_wgt_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_clear <= 1'b0;
      read_mode <= 1'b0;
    end else begin
      read_valid <= step_valid;
      read_first <= step_first;
      read_last <= step_last;
      read_clear <= step_clear;
      read_mode <= step_mode;
    end
  end

  always_ff @(posedge clk) begin
    read_act_bank <= step_act_bank;
    read_wgt_bank <= step_wgt_bank;
    read_act_zero <= step_act_zero;
    read_wgt_zero <= step_wgt_zero;
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_last <= 1'b0;
      feed_clear <= 1'b0;
      feed_mode <= 1'b0;
    end else begin
      feed_valid <= read_valid;
      feed_first <= read_first;
      feed_last <= read_last;
      feed_clear <= read_clear;
      feed_mode <= read_mode;
    end
  end

  // Operands load only on valid steps, so idle steps do not toggle the broadcast wires.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      feed_act <= read_act_zero ? '0 : act_read_data[read_act_bank];
      feed_wgt <= read_wgt_zero ? '0 : wgt_read_data[read_wgt_bank];
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random power-up state the checks wait for the first reset. A
  // synchronizer can power up with a one-cycle reset pulse, and disable iff reads
  // the values after that edge while the checks sample those before it, so the
  // flag rises one edge after reset is first sampled high.
  logic reset_sampled = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !$past(reset, 1) && !$past(reset, 2) |-> feed_valid == $past(step_valid, 2))
    else $error("feeder valid is not the step valid of two cycles before");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !$past(reset, 1) && !$past(reset, 2) |-> feed_last == $past(step_last, 2))
    else $error("feeder last is not the step last of two cycles before");
`endif

endmodule
