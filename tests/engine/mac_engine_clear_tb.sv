// Directed testbench of the FLAGS clear handshake at the ports of the engine. In every access
// phase of every APB access outside reset, apb_pready is checked against a model of the
// handshake as the Interface specification gives it (section Register file, FLAGS), through single
// writes, writes that follow at once, writes while rst_n holds the clk domain, and presetn cutting
// a handshake at every edge of it.
`timescale 1ns / 1ps

module mac_engine_clear_tb;
  import mac_pkg::*;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] FLAGS_ADDR = 12'h008;
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h03};

  localparam int WATCHDOG_PCLK = 20000;
  localparam int NOMINAL_WAITS = 6;
  localparam int CUT_LENGTHS[4] = '{1, 2, 3, 5};   // presetn low for this many pclk edges
  // presetn falls after access edge 1 to 5, so the reset acts at access edge 3 to 7, the last
  // edge before an uncut write completes
  localparam int CUT_OFFSETS = 5;          // a write that finds the handshake idle, 3 clk periods < 1 pclk period

  // CLOCKS
  localparam real PCLK_NS = 5.0;

  real  period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  wire          act_tready;
  wire          wgt_tready;
  wire          cmd_ready;
  wire [255:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire [1:0]    res_tuser;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [16:0]   scan_out;

  mac_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .act_tdata(128'd0), .act_tvalid(1'b0), .act_tready, .act_tlast(1'b0), .act_tdest(1'b0),
    .wgt_tdata(128'd0), .wgt_tvalid(1'b0), .wgt_tready, .wgt_tlast(1'b0), .wgt_tdest(1'b0),
    .cmd_data(64'd0), .cmd_valid(1'b0), .cmd_ready,
    .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'd0), .scan_out
  );

  int failed = 0;
  longint pedge = 0;

  function automatic void fail(string message);
    failed++;
    $error("pclk edge %0d: %s", pedge, message);
  endfunction

  // HANDSHAKE MODEL
  // The request rises at the pclk edge that takes a FLAGS write's setup phase and passes two clk
  // flops, and the clk edge after them raises the acknowledge. The acknowledge passes two pclk
  // flops, and the pclk edge after them drops the request. The fall returns the same way, and the
  // pclk edge that finds the acknowledge's fall through its two flops raises apb_pready, so the
  // write completes at the next edge. A write that finds the acknowledge still high first waits
  // for it to fall. presetn acts two pclk edges after it is sampled, drops the request and returns
  // the model to idle; the clk side is not reset. The first edge out of reset takes a held access
  // phase as a setup phase. These flops follow the ports alone.
  typedef enum {HS_IDLE, HS_WAIT_FALL, HS_RAISED, HS_DROPPED} hs_phase_t;
  hs_phase_t  hs_phase = HS_IDLE;
  logic       hs_request = 1'b0;
  logic [1:0] hs_request_sync = '0;
  logic       hs_ack = 1'b0;
  logic [1:0] hs_ack_sync = '0;
  logic       hs_ready = 1'b1;

  // presetn as sampled at the last three pclk edges
  logic [2:0] presetn_sampled = '0;

  int  checked_edges = 0;
  int  completed_writes = 0;
  int  wait_fall_writes = 0;
  int  held_writes = 0;
  longint complete_pedge = -1;

  always @(posedge clk) begin
    hs_request_sync <= {hs_request_sync[0], hs_request};
    hs_ack <= hs_request_sync[1];
  end

  function automatic string phase_name(hs_phase_t phase);
    case (phase)
      HS_IDLE: return "idle";
      HS_WAIT_FALL: return "waiting for an earlier acknowledge to fall";
      HS_RAISED: return "request raised, acknowledge not yet back";
      default: return "request dropped, acknowledge not yet fallen";
    endcase
  endfunction

  // From the values before the edge. The domain is out of reset where presetn was high two edges
  // before; apb_pready is low in reset and at the first edge out of it.
  always @(posedge pclk) begin
    bit out_of_reset, first_out, flags_write, setup, expected;
    out_of_reset = pedge >= 3 && presetn_sampled[1];
    first_out = out_of_reset && !presetn_sampled[2];
    flags_write = apb_psel && apb_pwrite && apb_paddr[11:2] == FLAGS_ADDR[11:2];
    setup = apb_psel && (!apb_penable || first_out);

    if (pedge >= 3 && apb_psel && apb_penable) begin
      expected = out_of_reset && !first_out && (!flags_write || hs_ready);
      checked_edges++;
      if (apb_pready !== expected)
        fail($sformatf("%s of %h: apb_pready %b, expected %b (%s, handshake %s)", apb_pwrite ? "write" : "read",
                       apb_paddr, apb_pready, expected, !out_of_reset ? "in reset" :
                       first_out ? "first edge out of reset" : "out of reset", phase_name(hs_phase)));
      if (expected && flags_write) begin
        completed_writes++;
        complete_pedge = pedge;
      end
    end

    hs_ack_sync <= {hs_ack_sync[0], hs_ack};
    if (!out_of_reset) begin
      hs_phase <= HS_IDLE;
      hs_request <= 1'b0;
      hs_ready <= 1'b1;
    end else begin
      case (hs_phase)
        HS_IDLE:
          if (setup && flags_write) begin
            hs_ready <= 1'b0;
            if (first_out) held_writes++;
            if (hs_ack_sync[1]) begin
              hs_phase <= HS_WAIT_FALL;
              wait_fall_writes++;
            end else begin
              hs_phase <= HS_RAISED;
              hs_request <= 1'b1;
            end
          end
        HS_WAIT_FALL:
          if (!hs_ack_sync[1]) begin
            hs_phase <= HS_RAISED;
            hs_request <= 1'b1;
          end
        HS_RAISED:
          if (hs_ack_sync[1]) begin
            hs_phase <= HS_DROPPED;
            hs_request <= 1'b0;
          end
        HS_DROPPED:
          if (!hs_ack_sync[1]) begin
            hs_phase <= HS_IDLE;
            hs_ready <= 1'b1;
          end
      endcase
    end

    presetn_sampled = {presetn_sampled[1:0], presetn};
    pedge <= pedge + 1;
  end

  // APB ACCESSES
  // Inputs change 1 ns after a pclk edge, never on it. A write that follows at once takes its
  // setup phase at the edge after the previous access completed.
  int waits;
  int expected_writes = 0;                   // FLAGS writes that the sequence has seen complete

  task automatic wait_ready(input string what);
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits == 400) begin
        fail($sformatf("%s never completed", what));
        break;
      end
    end
    // past the monitor's step at this edge
    #0.5;
  endtask

  task automatic start_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, input bit at_once);
    if (!at_once) @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
  endtask

  task automatic end_access();
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A FLAGS write from idle; at the nominal relation of the clocks it takes six wait states.
  task automatic flags_write(input logic [31:0] mask, input logic [3:0] strb, input bit at_once,
                             input bit from_idle);
    start_access(1'b1, FLAGS_ADDR, mask, strb, at_once);
    wait_ready("FLAGS write");
    expected_writes++;
    if (apb_pslverr !== 1'b0) fail($sformatf("FLAGS write: pslverr %b", apb_pslverr));
    if (complete_pedge != pedge - 1)
      fail("FLAGS write completed where the handshake model did not follow it");
    if (from_idle && 3.0 * period_ns < PCLK_NS && waits != NOMINAL_WAITS)
      fail($sformatf("FLAGS write from idle took %0d wait states, expected %0d", waits, NOMINAL_WAITS));
    end_access();
  endtask

  task automatic id_read(input bit at_once);
    start_access(1'b0, ID_ADDR, '0, '0, at_once);
    wait_ready("ID read");
    if (waits != 0) fail($sformatf("ID read took %0d wait states", waits));
    if (apb_prdata !== ID_VALUE) fail($sformatf("ID read %h, expected %h", apb_prdata, ID_VALUE));
    end_access();
  endtask

  // presetn low for LENGTH edges from 1 ns after access edge OFFSET + 1 of a FLAGS write. A held
  // access phase is carried out after the reset; an abandoned one is followed at once by a new
  // FLAGS write. Either way a write from idle follows.
  task automatic cut_handshake(input int offset, input int length, input bit hold);
    start_access(1'b1, FLAGS_ADDR, 32'h7F, 4'h1, 1'b0);
    repeat (offset) @(posedge pclk);
    #1 presetn = 1'b0;
    if (!hold) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    repeat (length) @(posedge pclk);
    #1 presetn = 1'b1;
    if (hold) begin
      wait_ready("FLAGS write held through presetn");
      expected_writes++;
      if (complete_pedge != pedge - 1)
        fail("held FLAGS write completed where the handshake model did not follow it");
      end_access();
    end else begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = FLAGS_ADDR;
      apb_pwdata = 32'h7F;
      apb_pstrb = 4'h1;
      @(posedge pclk);
      #1 apb_penable = 1'b1;
      wait_ready("FLAGS write after presetn");
      expected_writes++;
      if (complete_pedge != pedge - 1)
        fail("FLAGS write after presetn completed where the handshake model did not follow it");
      end_access();
    end
    flags_write(32'h7F, 4'hF, 1'b1, 1'b1);
  endtask

  initial begin
    repeat (WATCHDOG_PCLK) @(posedge pclk);
    fail($sformatf("watchdog: still running after %0d pclk cycles", WATCHDOG_PCLK));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    // single writes, at every phase of the clocks' relation that a gap of 0 to 15 cycles gives
    for (int gap = 0; gap < 16; gap++) begin
      repeat (gap) @(posedge pclk);
      flags_write(32'h1 << (gap % 7), gap % 2 ? 4'h1 : 4'hF, 1'b0, 1'b1);
      id_read(1'b1);
    end

    // writes that follow at once, two to four in a row
    for (int run = 2; run <= 4; run++) begin
      flags_write(32'h7F, 4'hF, 1'b0, 1'b1);
      for (int index = 1; index < run; index++)
        flags_write(32'h7F >> index, 4'hF, 1'b1, 1'b1);
    end

    // the clk domain in reset: the handshake still completes
    @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b0;
    for (int index = 0; index < 3; index++)
      flags_write(32'h7F, 4'hF, index != 0, 1'b1);
    @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    flags_write(32'h7F, 4'hF, 1'b0, 1'b1);

    // presetn cutting the handshake at each access edge, held and abandoned
    for (int offset = 0; offset < CUT_OFFSETS; offset++)
      for (int index = 0; index < 4; index++) begin
        cut_handshake(offset, CUT_LENGTHS[index], 1'b1);
        cut_handshake(offset, CUT_LENGTHS[index], 1'b0);
      end
    id_read(1'b0);

    $display("clear: %0d FLAGS writes completed, %0d waited for an earlier acknowledge,", completed_writes,
             wait_fall_writes);
    $display("clear: %0d taken at the first edge out of reset, %0d access edges checked", held_writes,
             checked_edges);
    if (completed_writes != expected_writes)
      fail($sformatf("%0d FLAGS writes completed, expected %0d", completed_writes, expected_writes));
    if (held_writes != 2 * 4 * CUT_OFFSETS)
      fail($sformatf("%0d access phases at the first edge out of reset were taken as new writes, expected %0d",
                     held_writes, 2 * 4 * CUT_OFFSETS));
    if (wait_fall_writes == 0)
      fail("no write found the acknowledge of a cut handshake still high");
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d handshake checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
