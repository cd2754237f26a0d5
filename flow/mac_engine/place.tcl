# CHECKS
source $::env(PROJECT_ROOT)/flow/common/check_placed.tcl

# WORST PATHS BY GROUP
# The long paths expected at the top are the SRAM read into the feeder, the
# feeder out to the farthest tile and the farthest tile into the result
# register, so each gets a report of its own.
set paths $::env(REPORTS_DIR)/3_place_paths.txt
set sram_reads [get_cells -hierarchical *u_macro]
set feeder [get_cells -hierarchical u_feeder.*]
set tiles [get_cells u_tile_*]
set result [get_cells -hierarchical u_result.*]
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay max -from $sram_reads -to $feeder -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -from $feeder -to $tiles -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -from $tiles -to $result -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $paths

# VIEWS FOR SIGN-OFF AND EQUIVALENCE
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v
