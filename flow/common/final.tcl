# PARASITICS BY CORNER
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires. Each is read for its own corner, as sign-off reads them, because
# a single read left fast-corner hold a few picoseconds off.
foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/6_final_$corner.spef
    file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
    read_spef -corner $corner $spef
}

# CONSTRAINTS AFTER THE PARASITICS
# The stage's SDC was written before routing, with the port budgets' reference
# pins ranked on estimated wires. The constraints are read again now that
# the extracted parasitics are in place, and the parasitics once more after
# them, since loads that the SDC sets are timed wrongly until then. With both
# corners in one session the reference pin is the one nearest the mean at
# both; sign-off ranks at each corner alone, so this report can differ from
# sign-off's by a few picoseconds on port paths.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# TIMING AFTER ROUTING
set timing_report $::env(REPORTS_DIR)/6_final_timing.txt
source $::env(PROJECT_ROOT)/flow/common/timing_report.tcl
set clock_report $::env(REPORTS_DIR)/6_clock_tree.txt
source $::env(PROJECT_ROOT)/flow/common/clock_report.tcl
