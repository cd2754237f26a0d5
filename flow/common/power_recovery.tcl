# POWER RECOVERY
# Cells on paths with slack are sized down on global-route parasitics. The
# sizing runs in a session of its own with ideal clocks: once the clocks had
# been propagated in a session, the repair sized no cell at any margin (R74).
# A setup and hold repair on the propagated clocks follows, since ideal
# clocks leave out the built tree's skew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set margin $::env(POWER_RECOVERY_MARGIN_PS)
with_output_to_variable before [list report_power -scene slow -digits 3]
# Threshold swaps stay off: with them and the flow's dont_use list the repair
# sized nothing either. Leakage is 0.3% of the tile's power at TT.
repair_timing -recover_power 100 -setup_margin $margin -skip_vt_swap

# PROPAGATED CLOCKS
# The port budgets count from the registers' mean clock arrival, as after the
# tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable after [list report_power -scene slow -digits 3]

# REPORTS
set handle [open $::env(REPORTS_DIR)/5_power_recovery.txt w]
puts $handle "margin $margin ps on ideal clocks\nbefore\n[string trim $before]\nafter\n[string trim $after]"
close $handle
set timing_report $::env(REPORTS_DIR)/5_grt_timing.txt
source $::env(PROJECT_ROOT)/flow/common/timing_report.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "power recovery: done"
