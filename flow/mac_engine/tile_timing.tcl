# LIBRARIES
foreach lib $::env(TILE_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(TILE_DB)

# CONSTRAINTS
# A routed tile has its clock tree, so its clock latency goes into the view.
# Its parasitics are read before the SDC, whose port budgets rank the
# registers' clock arrivals as it is read, and again after it, since loads
# that the SDC sets are timed wrongly until then.
set routed [expr {$::env(TILE_SPEF) ne ""}]
source $::env(TILE_RC)
if {$routed} {
    read_spef $::env(TILE_SPEF)
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(TILE_SPEF)
} else {
    estimate_parasitics -placement
}

# VIEW
write_timing_model -library_name mac_tile_$::env(TILE_CORNER) -cell_name mac_tile $::env(TILE_VIEW)
