# CHECKS
source $::env(PROJECT_ROOT)/flow/common/check_placed.tcl

# VIEWS FOR SIGN-OFF AND EQUIVALENCE
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v
