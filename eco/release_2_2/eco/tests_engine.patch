--- a/tests/engine/mac_engine_arith_tb.sv
+++ b/tests/engine/mac_engine_arith_tb.sv
@@ -7,6 +7,7 @@
   localparam logic [11:0] FLAGS_ADDR = 12'h008;
   localparam int ACC_SATURATED = 1;          // FLAGS bits
   localparam int RESULT_SATURATED = 2;
+  localparam int PASS_DONE = 6;
 
   localparam int WATCHDOG_CYCLES = 200000;
   localparam int SWEEP_STEPS = 7;
@@ -167,6 +168,7 @@
   // Operands are normal FP16 values, so a product is M shifted by ea+eb-10 with the sign applied last.
   acc_t model_acc [TILES][LANES];
   bit   expect_acc_saturated = 1'b0;
+  bit   expect_pass_done = 1'b0;             // a pass has driven its last beat; the clears leave bit 6
   bit   expect_result_saturated = 1'b0;
 
   function automatic acc_t product(logic [15:0] a, logic [15:0] b);
@@ -340,6 +342,7 @@
       end
     end
     repeat (20) @(posedge clk);
+    expect_pass_done = 1'b1;
   endtask
 
   // FLAGS crosses into pclk through two flops, so the read waits for the last beat plus a few pclk edges.
@@ -351,6 +354,7 @@
     expected = '0;
     expected[ACC_SATURATED] = expect_acc_saturated;
     expected[RESULT_SATURATED] = expect_result_saturated;
+    expected[PASS_DONE] = expect_pass_done;
     if (flags !== expected)
       fail($sformatf("%s: FLAGS %h, expected %h", where, flags, expected));
   endtask
