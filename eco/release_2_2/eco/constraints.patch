--- a/constraints/mac_engine.sdc
+++ b/constraints/mac_engine.sdc
@@ -118,7 +118,10 @@
 # a check against an unrelated clock. The bound is one clk period of the grade,
 # because QUEUE_COUNT changes one bit per clk cycle and stays coherent only
 # while its two bits reach the first stage within one period of each other.
-set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*}]
+# Revision 3's metal-only change keeps the spare flops' names, so PASS_DONE's
+# first stage is named as the spare that holds it.
+set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*
+    spare_registers_12_flop_0}]
 set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_sync_first
 # A synchronizer's first stage may go metastable, so hold is not checked there.
 set_false_path -hold -from [get_clocks clk] -to $pclk_sync_first
@@ -131,7 +134,8 @@
 
 # The clear mask is held stable while the request is high and is sampled only
 # on the synchronized request's rising edge, two or more clk cycles later.
-set clear_mask [get_cells -hierarchical *u_regs*clear_mask*]
+# Mask bit 6 is the spare flop spare_registers_11_flop_0.
+set clear_mask [get_cells -hierarchical {*u_regs*clear_mask* spare_registers_11_flop_0}]
 set_max_delay $clock_period -ignore_clock_latency -from $clear_mask -to [get_clocks clk]
 # The mask is stable long before it is sampled, so hold does not apply.
 set_false_path -hold -from $clear_mask -to [get_clocks clk]
--- a/constraints/mac_engine_shift.sdc
+++ b/constraints/mac_engine_shift.sdc
@@ -87,7 +87,10 @@
 # a check against an unrelated clock.
 # The bounds start at the registers, so that scan_en, which reaches the same
 # flops, keeps the test period.
-set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*}]
+# Revision 3's metal-only change keeps the spare flops' names, so PASS_DONE's
+# first stage is named as the spare that holds it.
+set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*
+    spare_registers_12_flop_0}]
 set_max_delay $function_period -ignore_clock_latency -from [all_registers -clock clk] -to $pclk_sync_first
 # A synchronizer's first stage may go metastable, so hold is not checked there.
 set_false_path -hold -from [all_registers -clock clk] -to $pclk_sync_first
@@ -100,7 +103,8 @@
 
 # The clear mask is held stable while the request is high and is sampled only
 # on the synchronized request's rising edge, two or more clk cycles later.
-set clear_mask [get_cells -hierarchical *u_regs*clear_mask*]
+# Mask bit 6 is the spare flop spare_registers_11_flop_0.
+set clear_mask [get_cells -hierarchical {*u_regs*clear_mask* spare_registers_11_flop_0}]
 set_max_delay $function_period -ignore_clock_latency -from $clear_mask -to [get_clocks clk]
 # The mask is stable long before it is sampled, so hold does not apply.
 set_false_path -hold -from $clear_mask -to [get_clocks clk]
