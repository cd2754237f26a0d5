// Tile of the flat timing self-test, with a clock tree far too deep.
module mac_tile (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire clk_7;
  wire clk_8;
  wire clk_9;
  wire clk_10;
  wire clk_11;
  wire clk_12;

  BUFx2_ASAP7_75t_L u_clock_buffer_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_L u_clock_buffer_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_L u_clock_buffer_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L u_clock_buffer_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_L u_clock_buffer_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_L u_clock_buffer_6 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_L u_clock_buffer_7 (.A(clk_6), .Y(clk_7));
  BUFx2_ASAP7_75t_L u_clock_buffer_8 (.A(clk_7), .Y(clk_8));
  BUFx2_ASAP7_75t_L u_clock_buffer_9 (.A(clk_8), .Y(clk_9));
  BUFx2_ASAP7_75t_L u_clock_buffer_10 (.A(clk_9), .Y(clk_10));
  BUFx2_ASAP7_75t_L u_clock_buffer_11 (.A(clk_10), .Y(clk_11));
  BUFx2_ASAP7_75t_L u_clock_buffer_12 (.A(clk_11), .Y(clk_12));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_12), .D(d), .QN(q));
endmodule
