# PARASITICS BY CORNER
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires. Each is read for its own corner, as sign-off reads them, because
# a single read left fast-corner hold a few picoseconds off.
foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/6_final_$corner.spef
    file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
    read_spef -corner $corner $spef
}

# TIMING AFTER ROUTING
set timing_report $::env(REPORTS_DIR)/6_final_timing.txt
source $::env(PROJECT_ROOT)/flow/common/timing_report.tcl
set clock_report $::env(REPORTS_DIR)/6_clock_tree.txt
source $::env(PROJECT_ROOT)/flow/common/clock_report.tcl
