// Idle engine for power: both clocks run after reset and no port carries a transfer.
module mac_engine_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_NS = 5.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 50;          // synchronizers and queues at rest
  localparam int IDLE_CYCLES = 4000;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_NS / 4.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [127:0]  act_tdata = '0;
  logic          act_tvalid = 1'b0;
  logic          act_tready;
  logic          act_tlast = 1'b0;
  logic          act_tdest = 1'b0;
  logic [127:0]  wgt_tdata = '0;
  logic          wgt_tvalid = 1'b0;
  logic          wgt_tready;
  logic          wgt_tlast = 1'b0;
  logic          wgt_tdest = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [255:0]  res_tdata;
  logic          res_tvalid;
  logic          res_tlast;
  logic [1:0]    res_tuser;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  mac_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .act_tdata, .act_tvalid, .act_tready, .act_tlast, .act_tdest,
    .wgt_tdata, .wgt_tvalid, .wgt_tready, .wgt_tlast, .wgt_tdest,
    .cmd_data, .cmd_valid, .cmd_ready,
    .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // IDLE RUN
  // The window of the power figure opens once the resets have acted and the
  // engine has settled, and closes at the end of the idle cycles.
  int errors = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (res_tvalid !== 1'b0) begin
        errors++;
        $display("BENCH FAIL: res_tvalid is %b at %0t while idle", res_tvalid, $realtime);
      end
    end
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (errors == 0 && act_tready === 1'b1 && wgt_tready === 1'b1 && cmd_ready === 1'b1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, ready %b%b%b", errors, act_tready, wgt_tready, cmd_ready);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
