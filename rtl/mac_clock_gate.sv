// Integrated clock gate on the kit's ICG cell.
module mac_clock_gate #(
  parameter bit STRONG = 1'b0                // drives a macro clock pin
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // An SRAM clock pin of 25 fF needs the x5 cell to stay within the clock slew limit.
  if (STRONG) begin : g_strong
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_standard
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
