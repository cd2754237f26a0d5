# LIBRARIES
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The tree is built, so the port budgets count from the registers' mean clock
# arrival. The SPEF is read again because loads set in the SDC after it are
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEW
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
