// Weight buffer SRAM of 256 words by 32 bits, two lanes wide.
module mac_sram_256x32 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  // Test mode blocks every access, so scan patterns leave the contents alone.
  // The macro's clock runs only in cycles with an access, and test mode
  // stops it in shift and capture as well.
  logic access;
  logic macro_clk;

  assign access = chip_enable & ~test_mode;

  mac_clock_gate #(.STRONG(1'b1)) u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
