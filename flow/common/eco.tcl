# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS AND PARASITICS
# Sign-off's own extraction is read for each corner, so the repair sees the
# slack that sign-off saw.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(ECO_SPEFS) {
    read_spef -corner $corner $spef
}

# VIOLATIONS
# A slack under the limit is a violation. The limits are sign-off's zero
# unless a run asks for more, and the repair aims at the flow's margins.
set setup_limit $::env(ECO_SETUP_LIMIT)
set hold_limit $::env(ECO_HOLD_LIMIT)
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set summary [format "setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
    $worst_setup $worst_hold $limit_violations]
puts "eco: before: $summary"

set report [open $::env(ECO_REPORT) w]
puts $report "before: $summary"
if {$worst_setup >= $setup_limit && $worst_hold >= $hold_limit && $limit_violations == 0} {
    puts $report "nothing to fix"
    close $report
    puts "eco: nothing to fix"
    exit
}

# NET SNAPSHOT
# Each net's pins and their cells' places, so that the nets the repair
# changes or moves lose their wires and are routed again.
set block [ord::get_db_block]
proc eco_net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set shapes_before [eco_net_shapes $block]

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {max($setup_limit, $::env(SETUP_SLACK_MARGIN))}]
repair_timing -hold -hold_margin [expr {max($hold_limit, $::env(HOLD_SLACK_MARGIN))}]
detailed_placement
check_placement -verbose

# WIRES OF CHANGED NETS
set shapes_after [eco_net_shapes $block]
set rerouted 0
dict for {name pins} $shapes_after {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULTS
# Written under the final names of their own variant, so that the stock GDS
# merge streams them.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}

# TIMING AFTER THE ECO
# The flow's own extraction now stands in for sign-off's, which the next
# sign-off run renews.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set summary [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $report "after: $summary, $rerouted nets routed again"
close $report
puts "eco: after: $summary"
