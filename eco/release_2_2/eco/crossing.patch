--- a/tests/crossing/crossing_probes.sv
+++ b/tests/crossing/crossing_probes.sv
@@ -3,13 +3,17 @@
   input  logic       pclk,
   output logic [1:0] queue_code,
   output logic       engine_reset,
-  output int         late_samples
+  output int         late_samples,
+  output logic       pass_done,
+  output int         pass_done_late_samples
 );
 
   assign queue_code = mac_engine_crossing_tb.dut.u_regs.status_q[3:2];
   assign engine_reset = mac_engine_crossing_tb.dut.u_regs.status_q[0];
   assign late_samples = mac_engine_crossing_tb.dut.u_regs.u_status_sync.late_samples[2]
                       + mac_engine_crossing_tb.dut.u_regs.u_status_sync.late_samples[3];
+  assign pass_done = mac_engine_crossing_tb.dut.u_regs.flags[6];
+  assign pass_done_late_samples = mac_engine_crossing_tb.dut.u_regs.u_flags_sync.late_samples[6];
 
   logic unused_pclk;
 
--- a/tests/crossing/mac_engine_crossing_tb.sv
+++ b/tests/crossing/mac_engine_crossing_tb.sv
@@ -1,4 +1,4 @@
-// Crossing check of STATUS.QUEUE_COUNT while the queue count moves and APB reads STATUS back to back.
+// Crossing check of STATUS.QUEUE_COUNT, and from revision 3 FLAGS.PASS_DONE, read back to back while they move.
 `timescale 1ns / 1fs
 
 module mac_engine_crossing_tb;
@@ -6,12 +6,14 @@
   localparam real PCLK_NS = 5.0;
   localparam logic [11:0] ID_ADDR = 12'h000;
   localparam logic [11:0] STATUS_ADDR = 12'h004;
+  localparam logic [11:0] FLAGS_ADDR = 12'h008;
   localparam int BURST = 16;                 // words in every bank
   localparam int HISTORY = 64;               // clk and pclk edges kept
   localparam int MIN_STEPS = 50;             // reads across a 1<->2 step
   localparam int MIN_RESETS = 20;            // resets of a full queue
   localparam int RESET_PERCENT = 15;         // pushes that find the queue full and reset instead
   localparam int SHOWN_FAILURES = 20;
+  localparam int MIN_FLAG_STEPS = 20;        // FLAGS reads across a PASS_DONE change
 
   // CLOCKS
   // The clk period is the speed grade's (+period_ns, 0.9375 by default). A precision of 1 fs
@@ -54,6 +56,8 @@
   logic         apb_psel = 0;
   logic         apb_penable = 0;
   logic         apb_pwrite = 0;
+  logic [31:0]  apb_pwdata = '0;
+  logic [3:0]   apb_pstrb = '0;
   wire [31:0]   apb_prdata;
   wire          apb_pready;
   wire          apb_pslverr;
@@ -65,7 +69,7 @@
     .wgt_tdata, .wgt_tvalid, .wgt_tready, .wgt_tlast, .wgt_tdest,
     .cmd_data, .cmd_valid, .cmd_ready,
     .res_tdata, .res_tvalid, .res_tlast, .res_tuser,
-    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata(32'd0), .apb_pstrb(4'd0),
+    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
     .apb_prdata, .apb_pready, .apb_pslverr,
     .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'd0), .scan_out
   );
@@ -74,12 +78,15 @@
   logic [1:0] queue_code;                    // STATUS bits 3:2 at the synchronizer input
   logic       engine_reset;                  // STATUS bit 0 at the synchronizer input
   int         late_samples;
+  logic       pass_done;                     // FLAGS bit 6 at the synchronizer input
+  int         pass_done_late_samples;
 
-  crossing_probes probes (.pclk, .queue_code, .engine_reset, .late_samples);
+  crossing_probes probes (.pclk, .queue_code, .engine_reset, .late_samples, .pass_done, .pass_done_late_samples);
 
   // RUN SETTINGS
   int revision;
   int read_count;
+  int clear_count;                           // FLAGS clears of revision 3
   int watchdog_us;
   int errors = 0;
 
@@ -105,6 +112,7 @@
   longint  clk_edges = 0;
   realtime clk_time [HISTORY];
   int      held [HISTORY];                   // count held after each clk edge
+  logic    held_done [HISTORY];              // PASS_DONE held after each clk edge
 
   always @(posedge clk) begin
     clk_edges++;
@@ -120,6 +128,7 @@
 
   always @(negedge clk) begin
     held[clk_edges % HISTORY] = decode(queue_code);
+    held_done[clk_edges % HISTORY] = pass_done;
     if (checking) begin
       if (held[clk_edges % HISTORY] < 0)
         error($sformatf("clk-side QUEUE_COUNT code %b at clk edge %0d is no count of revision %0d",
@@ -143,6 +152,9 @@
   int      steps_high = 0;                   // reads across a 1<->2 step
   int      steps_low = 0;                    // reads across a 0<->1 step
   int      steps_reset = 0;                  // reads across a 2->0 step
+  int      flag_reads = 0;
+  int      flag_steps = 0;                   // FLAGS reads across a PASS_DONE change
+  int      flag_values [2] = '{0, 0};        // FLAGS reads of PASS_DONE 0 and 1
   logic [31:0] id_value;
 
   // The first stage samples at pclk edge n-3 for a read that completes at edge n (second stage
@@ -178,16 +190,44 @@
     end
   endfunction
 
+  // PASS_DONE takes the same path as the count, so a read returns the flag held just before or
+  // just after the last clk edge before its first-stage sample. No other flag is set.
+  function automatic void check_flags_read(logic [31:0] data);
+    longint sample_edge, last_edge;
+    realtime sample_time;
+    logic done_before, done_after;
+
+    sample_edge = pclk_edges - 3;
+    sample_time = pclk_time[sample_edge % HISTORY];
+    last_edge = clk_edges;
+    while (clk_time[last_edge % HISTORY] >= sample_time) last_edge--;
+    done_before = held_done[(last_edge - 1) % HISTORY];
+    done_after = held_done[last_edge % HISTORY];
+    flag_reads++;
+    if (done_before !== done_after) flag_steps++;
+    if (!$isunknown(data[6])) flag_values[data[6]]++;
+    if ($isunknown({data, done_before, done_after}) || (data & ~32'h40) != 0
+        || (data[6] !== done_before && data[6] !== done_after)) begin
+      failures++;
+      if (failures <= SHOWN_FAILURES)
+        $display("FAIL crossing: FLAGS %h, PASS_DONE allowed %s, read at pclk cycle %0d (%0.3f ns), sampled at cycle %0d",
+                 data, done_before === done_after ? $sformatf("%b", done_after) : "0 or 1", pclk_edges,
+                 $realtime, sample_edge);
+    end
+  endfunction
+
   always @(posedge pclk) begin
     pclk_edges++;
     pclk_time[pclk_edges % HISTORY] = $realtime;
-    if (apb_psel && apb_penable) begin
+    if (apb_psel && apb_penable && !apb_pwrite) begin
       if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
         error($sformatf("read of %h at pclk cycle %0d: pready %b, pslverr %b", apb_paddr, pclk_edges,
                         apb_pready, apb_pslverr));
       else if (apb_paddr == ID_ADDR)
         id_value = apb_prdata;
-      else if (checking)
+      else if (apb_paddr == FLAGS_ADDR && checking)
+        check_flags_read(apb_prdata);
+      else if (apb_paddr == STATUS_ADDR && checking)
         check_read(apb_prdata);
     end
   end
@@ -212,6 +252,32 @@
     apb_penable = 0;
   endtask
 
+  // A FLAGS write waits for the clear handshake.
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    int waits = 0;
+    @(posedge pclk);
+    #1;
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 1;
+    apb_paddr = address;
+    apb_pwdata = data;
+    apb_pstrb = strobe;
+    @(posedge pclk);
+    #1 apb_penable = 1;
+    do begin
+      @(posedge pclk);
+      waits++;
+    end while (apb_pready !== 1'b1 && waits < 100);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+      error($sformatf("write of %h: pready %b, pslverr %b after %0d cycles", address, apb_pready, apb_pslverr, waits));
+    #1;
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_pstrb = '0;
+  endtask
+
   // CLK-SIDE STIMULUS
   // Inputs change a quarter period after a clk edge.
   task automatic settle();
@@ -323,9 +389,10 @@
 
   // RUN
   initial begin
-    if (!$value$plusargs("revision=%d", revision)) $fatal(1, "no +revision=1 or +revision=2");
+    if (!$value$plusargs("revision=%d", revision)) $fatal(1, "no +revision=1, 2 or 3");
     if (!$value$plusargs("reads=%d", read_count)) read_count = 4000;
-    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 200;
+    if (!$value$plusargs("clears=%d", clear_count)) clear_count = 1500;
+    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 400;
     fork
       begin
         #(watchdog_us * 1us);
@@ -354,6 +421,13 @@
       drive_queue();
     join_none
     apb_reads(STATUS_ADDR, read_count);
+
+    // From revision 3 PASS_DONE is cleared and read back while passes end.
+    if (revision >= 3)
+      repeat (clear_count) begin
+        apb_write(FLAGS_ADDR, 32'h40, 4'h1);
+        apb_reads(FLAGS_ADDR, $urandom_range(4, 1));
+      end
     checking = 0;
     disable fork;
 
@@ -368,7 +442,15 @@
     if (full_resets < MIN_RESETS)
       error($sformatf("only %0d resets of a full queue, %0d needed", full_resets, MIN_RESETS));
     if (late_samples == 0) error("no late first-stage sample of QUEUE_COUNT");
-    $display("crossing: %0d reads, %0d failed", reads, failures);
+    if (revision >= 3) begin
+      $display("crossing: %0d FLAGS reads after %0d clears, %0d across a PASS_DONE change, %0d read 0, %0d read 1, %0d late first-stage samples",
+               flag_reads, clear_count, flag_steps, flag_values[0], flag_values[1], pass_done_late_samples);
+      if (flag_steps < MIN_FLAG_STEPS)
+        error($sformatf("only %0d FLAGS reads across a PASS_DONE change, %0d needed", flag_steps, MIN_FLAG_STEPS));
+      if (flag_values[0] == 0 || flag_values[1] == 0) error("FLAGS.PASS_DONE never read 0 or never read 1");
+      if (pass_done_late_samples == 0) error("no late first-stage sample of PASS_DONE");
+    end
+    $display("crossing: %0d reads, %0d failed", reads + flag_reads, failures);
     if (failures > 0 || errors > 0)
       $error("crossing check failed: %0d reads outside their window, %0d other errors", failures, errors);
     $finish;
