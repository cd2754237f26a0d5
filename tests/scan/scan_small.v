// Two short scan chains, one of them behind a clock gate, for the scan shift script.
module scan_small (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire head_0;
  wire chain_0_1;
  wire chain_0_2;
  wire chain_0_2_inverted;
  wire chain_0_3;
  wire gated_clk;
  wire chain_1_1;
  wire chain_1_2;

  // CHAIN 0
  BUFx2_ASAP7_75t_L u_scan_in_buffer_0 (.A(scan_in[0]), .Y(head_0));
  SDFHx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(head_0), .QN(chain_0_1));
  SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(chain_0_1), .SE(scan_en), .SI(chain_0_1), .QN(chain_0_2));
  INVx1_ASAP7_75t_L u_chain_inverter (.A(chain_0_2), .Y(chain_0_2_inverted));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(chain_0_2_inverted), .QN(chain_0_3));
  BUFx2_ASAP7_75t_L u_scan_out_buffer_0 (.A(chain_0_3), .Y(scan_out[0]));

  // CHAIN 1
  ICGx1_ASAP7_75t_L u_clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop_3 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_1));
  SDFHx1_ASAP7_75t_L u_flop_4 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(chain_1_1), .QN(chain_1_2));
  assign scan_out[1] = chain_1_2;
endmodule
