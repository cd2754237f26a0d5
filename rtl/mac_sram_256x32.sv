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
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & ~test_mode),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
