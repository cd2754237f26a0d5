// Four-state reset check: no control output of the engine is unknown once both resets have acted.
`timescale 1ns/1ps
module mac_engine_xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.46875 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // STIMULUS
  logic          rst_n;
  logic          presetn;
  logic [127:0]  act_tdata = '0;
  logic          act_tvalid = 1'b0;
  logic          act_tlast = 1'b0;
  logic          act_tdest = 1'b0;
  logic [127:0]  wgt_tdata = '0;
  logic          wgt_tvalid = 1'b0;
  logic          wgt_tlast = 1'b0;
  logic          wgt_tdest = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          cmd_valid = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [16:0]   scan_in = '0;

  // OBSERVED OUTPUTS
  logic          act_tready;
  logic          wgt_tready;
  logic          cmd_ready;
  logic [255:0]  res_tdata;
  logic          res_tvalid;
  logic          res_tlast;
  logic [1:0]    res_tuser;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [16:0]   scan_out;

  mac_engine dut (.*);

  // CONTROL OUTPUTS BY DOMAIN
  wire [5:0] clk_controls = {act_tready, wgt_tready, cmd_ready, res_tvalid, res_tlast, res_tuser[0]};
  wire [1:0] pclk_controls = {apb_pready, apb_pslverr};

  int unsigned errors = 0;
  bit checking_clk = 1'b0;
  bit checking_pclk = 1'b0;

  always @(posedge clk) begin
    if (checking_clk && $isunknown(clk_controls)) begin
      errors++;
      $error("clk-domain control output unknown at %0t: %b", $time, clk_controls);
    end
  end

  always @(posedge pclk) begin
    if (checking_pclk && $isunknown(pclk_controls)) begin
      errors++;
      $error("pclk-domain control output unknown at %0t: %b", $time, pclk_controls);
    end
  end

  // The plusarg no_reset leaves both resets released from time zero, which must fail the check.
  initial begin
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    presetn = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    checking_clk = 1'b1;
    @(negedge pclk);
    checking_pclk = 1'b1;
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    $display("xcheck: %0d unknown control outputs after reset", errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
