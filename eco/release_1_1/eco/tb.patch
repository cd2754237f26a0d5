diff -ru a/tb/mac_engine_tb.sv b/tb/mac_engine_tb.sv
--- a/tb/mac_engine_tb.sv
+++ b/tb/mac_engine_tb.sv
@@ -1266,6 +1266,88 @@
     gap_percent = 0;
   endtask
 
+  // Commands wait at the head for empty banks, so the queue holds still at each count.
+  task automatic check_queue_count(input int count, input string where);
+    logic [31:0] status;
+    wait_stable();
+    if (model.queue.size() != count)
+      fail($sformatf("%s: %0d commands in the model, expected %0d", where, model.queue.size(), count));
+    apb_read(STATUS_ADDR, status);
+    if (status[3:2] !== 2'(count))
+      fail($sformatf("%s: STATUS.QUEUE_COUNT %b, expected %b", where, status[3:2], 2'(count)));
+    if (!status_matches(status))
+      fail($sformatf("%s: STATUS %h, expected %h", where, status, model.status()));
+  endtask
+
+  // Revision 2: ID version 2 and QUEUE_COUNT at each count, from an empty engine.
+  task automatic test_revision();
+    logic [31:0] id;
+    logic [31:0] status;
+    bit          seen_one;
+
+    engine_reset();
+    apb_read(ID_ADDR, id);
+    if (id[7:0] !== 8'h02) fail($sformatf("ID version %h, expected 02", id[7:0]));
+    if (id[31:16] !== 16'h4D43 || id[15:8] !== 8'(LANES))
+      fail($sformatf("ID %h, expected %h", id, ID_VALUE));
+
+    // counts up to a full queue
+    check_queue_count(0, "empty queue");
+    issue(encode(4, 0, 1, 0, 0, 1, 1));
+    check_queue_count(1, "one command waits for bank 0");
+    issue(encode(4, 1, 1, 1, 1, 1, 1));
+    check_queue_count(2, "two commands wait");
+    issue(encode(4, 0, 1, 0, 0, 1, 1));
+    check_queue_count(2, "third command held at the port");
+    if (cmd_q.size() != 1) fail($sformatf("%0d commands held at the port, expected 1", cmd_q.size()));
+
+    // counts back down as the banks arrive
+    load(ACT, 0, 4, INT_SMALL);
+    load(WGT, 0, 4, INT_SMALL);
+    check_queue_count(2, "first pass done, third command queued");
+    load(ACT, 1, 4, INT_SMALL);
+    load(WGT, 1, 4, INT_SMALL);
+    check_queue_count(1, "second pass done");
+    load(ACT, 0, 4, INT_SMALL);
+    load(WGT, 0, 4, INT_SMALL);
+    check_queue_count(0, "third pass done");
+    wait_idle();
+    check_registers("revision");
+
+    // A reset of one cycle empties a full queue, and two commands held at
+    // the port land in the first two cycles after it. The count then reads
+    // 2, 0, 1 and 2, with 1 held for one clk cycle. Reads back to back, with
+    // the reset one clk cycle later against pclk each time, must see the 1.
+    seen_one = 0;
+    for (int offset = 0; offset < 32 && !seen_one; offset++) begin
+      engine_reset();
+      issue(encode(4, 0, 1, 0, 0, 1, 1));
+      issue(encode(4, 1, 1, 1, 1, 1, 1));
+      check_queue_count(2, "full queue before a short reset");
+      issue(encode(4, 0, 1, 0, 0, 1, 1));
+      issue(encode(4, 1, 1, 1, 1, 1, 1));
+      @(posedge pclk);
+      repeat (offset) @(posedge clk);
+      fork
+        begin
+          @(posedge clk);
+          set_rst_n(0);
+          @(posedge clk);
+          set_rst_n(1);
+        end
+        repeat (12) begin
+          apb_read(STATUS_ADDR, status);
+          if (status[3:2] === 2'b01) seen_one = 1;
+          if (status[3:2] === 2'b11) fail("QUEUE_COUNT read 3 after a short reset");
+        end
+      join
+      check_queue_count(2, "two commands accepted right after a short reset");
+    end
+    if (!seen_one) fail("QUEUE_COUNT never read 1 between a short reset of a full queue and the refill");
+    engine_reset();
+    check_registers("after short resets of a full queue");
+  endtask
+
   // VECTORS FROM THE PYTHON MODEL
 
   function automatic int open_case(string name);
@@ -1433,7 +1515,10 @@
       "buffers": test_buffers();
       "reset_engine": test_reset_engine();
       "reset_apb": test_reset_apb();
-      "apb": test_apb();
+      "apb": begin
+        test_apb();
+        test_revision();
+      end
       "errors": test_errors();
       "random": test_random();
       "vectors": test_vectors();
diff -ru a/tb/mac_tb_pkg.sv b/tb/mac_tb_pkg.sv
--- a/tb/mac_tb_pkg.sv
+++ b/tb/mac_tb_pkg.sv
@@ -30,7 +30,7 @@
   localparam int HEAD_ACT_BANK = 10;
   localparam int HEAD_WGT_BANK = 11;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'(LANES), 8'h02};
 
   localparam int ACT = 0;
   localparam int WGT = 1;
