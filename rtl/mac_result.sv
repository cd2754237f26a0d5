// Result register of the eight tiles and the result stream port.
module mac_result (
  input  logic             clk,
  input  logic             reset,

  // TILE OUTPUTS
  input  logic             result_valid,
  input  logic             result_first,
  input  logic             result_last,
  input  logic             result_mode,
  input  logic [7:0][31:0] result_data,
  output logic             tile_settling,    // tile outputs still from before a reset

  // RESULT PORT
  output logic [255:0]     res_tdata,
  output logic             res_tvalid,
  output logic             res_tlast,
  output logic [1:0]       res_tuser
);

  // The tiles take their reset one register after this domain and register it
  // again at their ports, so their outputs still carry beats of a cut pass for
  // two edges after this domain is reset. Those two edges are dropped here.
  localparam int DROP_CYCLES = 2;

  logic [1:0]  drop_count;
  logic        valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 2'(DROP_CYCLES);
    end else if (drop_count != 2'd0) begin
      drop_count <= drop_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      res_tlast <= 1'b0;
      res_tuser <= 2'b00;
    end else begin
      valid_q <= result_valid & ~tile_settling;
      res_tlast <= result_last;
      res_tuser <= {result_mode, result_first};
    end
  end

  always_ff @(posedge clk) begin
    res_tdata <= result_data;
  end

  assign tile_settling = drop_count != 2'd0;
  assign res_tvalid = valid_q & ~reset;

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

  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) valid_q |-> $past(result_valid))
    else $error("result valid without a tile beat");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) valid_q && res_tlast |=> !valid_q || res_tuser[0])
    else $error("result beat after the last beat of a pass");
`endif

endmodule
