--- a/rtl/mac_engine.sv
+++ b/rtl/mac_engine.sv
@@ -485,7 +485,7 @@
 
   // REGISTER FILE
   logic [11:1]  status;
-  logic [5:0]   flag_set;
+  logic [6:0]   flag_set;
 
   assign status[1] = busy;
   assign status[3:2] = queue_valid;
@@ -505,6 +505,10 @@
   assign flag_set[4] = wgt_burst_long;
   assign flag_set[5] = pass_long;
 
+  // A pass has driven all its results: the beat that carries res_tlast.
+  // res_tvalid is low in reset, so a pass cut by rst_n sets nothing.
+  assign flag_set[6] = res_tvalid & res_tlast;
+
   mac_regs u_regs (
     .clk      (clk),
     .reset    (reset),
--- a/rtl/mac_regs.sv
+++ b/rtl/mac_regs.sv
@@ -6,7 +6,7 @@
   input  logic         clk,
   input  logic         reset,
   input  logic [11:1]  status,             // STATUS bits 11:1, queue count as valid bits
-  input  logic [5:0]   flag_set,           // FLAGS events
+  input  logic [6:0]   flag_set,           // FLAGS events
 
   // APB CLOCK DOMAIN
   input  logic         pclk,
@@ -22,7 +22,7 @@
   output logic         pslverr
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4d43, 8'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4d43, 8'(LANES), 8'h03};
 
   // CLK SIDE STATUS
   // Bits 3:2 carry the queue's count as its valid bits (00, 01, 11) and change
@@ -51,11 +51,11 @@
   // The request edge detector and acknowledge are left out of the rst_n reset,
   // so a FLAGS write still completes while the compute domain is in reset.
   logic         clear_request;
-  logic [5:0]   clear_mask;
+  logic [6:0]   clear_mask;
   logic         request_sync;
   logic         clear_ack;
   logic         clear_now;
-  logic [5:0]   flags;
+  logic [6:0]   flags;
 
   mac_sync u_request_sync (
     .clk      (clk),
@@ -72,7 +72,7 @@
   // A flag set in the cycle of its clear stays set.
   always_ff @(posedge clk) begin
     if (reset) begin
-      flags <= 6'd0;
+      flags <= 7'd0;
     end else if (clear_now) begin
       flags <= (flags & ~clear_mask) | flag_set;
     end else begin
@@ -82,7 +82,7 @@
 
   // PCLK SYNCHRONIZERS
   logic [11:0]  status_sync;
-  logic [5:0]   flags_sync;
+  logic [6:0]   flags_sync;
   logic         ack_sync;
 
   mac_sync #(.WIDTH(12)) u_status_sync (
@@ -91,7 +91,7 @@
     .data_out (status_sync)
   );
 
-  mac_sync #(.WIDTH(6)) u_flags_sync (
+  mac_sync #(.WIDTH(7)) u_flags_sync (
     .clk      (pclk),
     .data_in  (flags),
     .data_out (flags_sync)
@@ -145,7 +145,7 @@
         access_error = pwrite;
       end
       ADDR_FLAGS: begin
-        read_value = {26'd0, flags_sync};
+        read_value = {25'd0, flags_sync};
       end
       default: begin
         access_error = 1'b1;
@@ -227,7 +227,7 @@
   // The mask changes only in the idle state, so it is stable while the request is high.
   always_ff @(posedge pclk) begin
     if (clear_state == CLEAR_IDLE && setup && flags_write) begin
-      clear_mask <= pwdata[5:0] & {6{pstrb[0]}};
+      clear_mask <= pwdata[6:0] & {7{pstrb[0]}};
     end
   end
 
@@ -236,7 +236,7 @@
   // UNUSED APB BITS
   logic unused_apb;
 
-  assign unused_apb = ^{paddr[1:0], pwdata[31:6], pstrb[3:1]};
+  assign unused_apb = ^{paddr[1:0], pwdata[31:7], pstrb[3:1]};
 
   // ASSERTIONS
 `ifndef SYNTHESIS
