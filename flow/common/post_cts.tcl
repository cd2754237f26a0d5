# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# REPORTS
set clock_report $::env(REPORTS_DIR)/4_clock_tree.txt
source $::env(PROJECT_ROOT)/flow/common/clock_report.tcl
set timing_report $::env(REPORTS_DIR)/4_cts_timing.txt
source $::env(PROJECT_ROOT)/flow/common/timing_report.tcl
