diff -ru a/rtl/mac_cmd.sv b/rtl/mac_cmd.sv
--- a/rtl/mac_cmd.sv
+++ b/rtl/mac_cmd.sv
@@ -36,7 +36,7 @@
 
   // STATUS AND EVENTS
   output logic             busy,
-  output logic [1:0]       queue_count,
+  output logic [1:0]       queue_valid,         // thermometer code of the queue's count
   output logic             wait_act,
   output logic             wait_wgt,
   output logic             status_act_bank,     // head pass, zero without one
@@ -50,7 +50,6 @@
   localparam int CMD_BITS = CMD_WGT_RELEASE + 1;
 
   // COMMAND QUEUE
-  logic [1:0]                queue_valid;
   logic [1:0][CMD_BITS-1:0]  queue_entry;
   logic                      ready_q;
   logic                      push;
@@ -61,6 +60,8 @@
 
   assign push = cmd_valid & ready_q;
   assign shift_valid = start ? {1'b0, queue_valid[1]} : queue_valid;
+  // Entries fill in order, so the valid bits step 00, 01, 11 and one bit
+  // changes per step.
   assign fill[0] = push & ~shift_valid[0];
   assign fill[1] = push & shift_valid[0] & ~shift_valid[1];
   assign next_queue_valid = shift_valid | fill;
@@ -262,7 +263,6 @@
   end
 
   assign busy = queue_valid[0] | issuing | (drain_count != '0);
-  assign queue_count = {queue_valid[1], queue_valid[0] & ~queue_valid[1]};
   assign wait_act = queue_valid[0] & ~act_ready;
   assign wait_wgt = queue_valid[0] & ~wgt_ready;
   assign status_act_bank = queue_valid[0] & head_act_bank;
@@ -316,6 +316,13 @@
     else $error("first tag off address 0");
   assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $rose(step_valid) |-> step_first)
     else $error("pass did not begin with its first step");
+
+  // STATUS.QUEUE_COUNT relies on this code to cross one bit per step. A reset
+  // may clear both bits at once.
+  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) queue_valid[1] |-> queue_valid[0])
+    else $error("queue valid bits out of order: %b", queue_valid);
+  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !$past(reset) |-> $countones(queue_valid ^ $past(queue_valid)) <= 1)
+    else $error("queue valid bits changed by two in one cycle");
 `endif
 
 endmodule
diff -ru a/rtl/mac_engine.sv b/rtl/mac_engine.sv
--- a/rtl/mac_engine.sv
+++ b/rtl/mac_engine.sv
@@ -147,7 +147,7 @@
   logic        step_act_zero;
   logic        step_wgt_zero;
   logic        busy;
-  logic [1:0]  queue_count;
+  logic [1:0]  queue_valid;
   logic        wait_act;
   logic        wait_wgt;
   logic        head_act_bank;
@@ -181,7 +181,7 @@
     .step_act_zero    (step_act_zero),
     .step_wgt_zero    (step_wgt_zero),
     .busy             (busy),
-    .queue_count      (queue_count),
+    .queue_valid      (queue_valid),
     .wait_act         (wait_act),
     .wait_wgt         (wait_wgt),
     .status_act_bank  (head_act_bank),
@@ -488,7 +488,7 @@
   logic [5:0]   flag_set;
 
   assign status[1] = busy;
-  assign status[3:2] = queue_count;
+  assign status[3:2] = queue_valid;
   assign status[5:4] = act_loaded;
   assign status[7:6] = wgt_loaded;
   assign status[8] = wait_act;
diff -ru a/rtl/mac_regs.sv b/rtl/mac_regs.sv
--- a/rtl/mac_regs.sv
+++ b/rtl/mac_regs.sv
@@ -5,7 +5,7 @@
   // COMPUTE CLOCK DOMAIN
   input  logic         clk,
   input  logic         reset,
-  input  logic [11:1]  status,             // STATUS bits 11:1, combinational
+  input  logic [11:1]  status,             // STATUS bits 11:1, queue count as valid bits
   input  logic [5:0]   flag_set,           // FLAGS events
 
   // APB CLOCK DOMAIN
@@ -22,13 +22,29 @@
   output logic         pslverr
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4d43, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4d43, 8'(LANES), 8'h02};
 
   // CLK SIDE STATUS
+  // Bits 3:2 carry the queue's count as its valid bits (00, 01, 11) and change
+  // by one bit per cycle. A reset empties a full queue in one cycle, so the
+  // code then steps through 10, which reads as two, to 00. Another jump of
+  // two bits cannot occur, and is taken one step at a time as well.
   logic [11:0]  status_q;
+  logic [1:0]   queue_code;
+
+  always_comb begin
+    queue_code = status[3:2];
+    if (status_q[3:2] == 2'b11 && status[3:2] == 2'b00) begin
+      queue_code = 2'b10;
+    end else if (status_q[3:2] == 2'b10 && status[3:2] == 2'b01) begin
+      queue_code = 2'b00;
+    end else if (status_q[3:2] == 2'b00 && status[3:2] == 2'b11) begin
+      queue_code = 2'b01;
+    end
+  end
 
   always_ff @(posedge clk) begin
-    status_q <= {status, reset};
+    status_q <= {status[11:4], queue_code, status[1], reset};
   end
 
   // CLK SIDE FLAGS AND CLEAR
@@ -87,6 +103,14 @@
     .data_out (ack_sync)
   );
 
+  // QUEUE COUNT DECODE
+  // One bit of the queue's code changes per step, so a read taken while the
+  // count changes returns the old or the new count. The code becomes the
+  // binary count after the second stage, and 10 reads as two.
+  logic [11:0]  status_read;
+
+  assign status_read = {status_sync[11:4], status_sync[3], status_sync[2] & ~status_sync[3], status_sync[1:0]};
+
   // APB DECODE
   localparam logic [9:0] ADDR_ID = 10'd0;
   localparam logic [9:0] ADDR_STATUS = 10'd1;
@@ -117,7 +141,7 @@
         access_error = pwrite;
       end
       ADDR_STATUS: begin
-        read_value = {20'd0, status_sync};
+        read_value = {20'd0, status_read};
         access_error = pwrite;
       end
       ADDR_FLAGS: begin
@@ -229,6 +253,9 @@
     preset_seen <= preset_sampled;
   end
 
+  // The queue's code crosses into pclk with one bit changing per clk cycle.
+  assert property (@(posedge clk) !$isunknown($past(status_q[3:2])) |-> $countones(status_q[3:2] ^ $past(status_q[3:2])) <= 1)
+    else $error("queue code changed by two bits in one clk cycle");
   assert property (@(posedge pclk) disable iff (!preset_seen || preset !== 1'b0) clear_request && $past(clear_request) |-> $stable(clear_mask))
     else $error("clear mask changed while the request is high");
   assert property (@(posedge pclk) disable iff (!preset_seen || preset !== 1'b0) psel && penable && pready && !pwrite |-> !(prdata != 32'd0 && pslverr))
