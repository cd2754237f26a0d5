// Top of the flat timing self-test: two tiles and one flop of its own.
module flat_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire tile_q_0;
  wire tile_q_1;

  mac_tile u_tile_0 (.clk(clk), .d(d), .q(tile_q_0));
  mac_tile u_tile_1 (.clk(clk), .d(tile_q_0), .q(tile_q_1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(tile_q_1), .QN(q));
endmodule
