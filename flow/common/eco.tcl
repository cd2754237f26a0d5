# DESIGN
# The libraries are read once for both corners, and each scene names its own.
source $::env(SCRIPTS_DIR)/load.tcl
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# MODES AND SCENES
# Sign-off times each of its modes at each corner in a session of its own, so
# that the port budgets' reference pin is the register nearest the mean clock
# arrival at that corner. Here each mode and corner is a mode of its own with
# one scene, MODE_CORNER, so that the repair sees all of them at once and
# each keeps its corner's reference pin. ECO_MODES pairs each of sign-off's
# modes with its SDC.
set eco_modes $::env(ECO_MODES)
set eco_scenes {}
foreach {mode sdc} $eco_modes {
    foreach corner $::env(CORNERS) {
        set scene ${mode}_$corner
        set_mode $scene
        define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
        lappend eco_scenes $scene $mode $corner $sdc
    }
}

# PARASITICS AND CONSTRAINTS
# Sign-off's own extraction is read for each corner before the constraints,
# as sign-off reads it, and again after them, since loads that the SDC sets
# are timed wrongly until then. Each SDC is read with SIGNOFF_MODE set to its
# mode's name. While one is read, the scenes read before it keep ideal clocks:
# the port budgets' helper ranks the registers at every scene with clocks, and
# an ideal clock arrives at every register at once, which leaves the ranking
# to the scene being read. Shift mode is read first, since its clocks reach
# fewer registers (the SRAMs' gates are closed in test mode): a register that
# only an ideal scene clocks would otherwise rank first.
proc eco_read_parasitics {} {
    foreach {scene mode corner sdc} $::eco_scenes {
        read_spef -corner $scene [dict get $::env(ECO_SPEFS) $corner]
    }
}
eco_read_parasitics
set ::clock_tree_built 1
foreach {scene mode corner sdc} [lreverse $eco_scenes] {
    # lreverse turns each group of four around: sdc corner mode scene.
    lassign [list $scene $mode $corner $sdc] sdc corner mode scene
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $scene $sdc
    set_mode $scene
    unset_propagated_clock [all_clocks]
}
unset ::env(SIGNOFF_MODE)
foreach {scene mode corner sdc} $eco_scenes {
    set_mode $scene
    set_propagated_clock [all_clocks]
}
eco_read_parasitics
set_mode [lindex $eco_scenes 0]

# JUDGEMENT
# The round repairs what sign-off would flag, so it decides on the judgement
# of sign-off's timer (flow/common/eco_judge.tcl, ECO_JUDGED, in ps), which
# the stage has already found to agree with sign-off's figures. The router's
# own reading of the same constraints is set beside it. Where the router
# reads a slack higher than the judgement, the repair aims that much further.
proc eco_router {scene kind} {
    return [worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}] -scene $scene]
}
set handle [open $::env(ECO_JUDGED)]
set judged {}
foreach line [split [string trim [read $handle]] "\n"] {
    if {[scan $line "%s %s %s %f" mode corner kind value] != 4 || $kind ni {setup hold}} {
        error "eco: unread line in $::env(ECO_JUDGED): $line"
    }
    dict set judged $mode $corner $kind $value
}
close $handle
set report [open $::env(ECO_REPORT) w]
set optimism [dict create setup 0.0 hold 0.0]
set worst [dict create setup {} hold {}]
foreach {scene mode corner sdc} $eco_scenes {
    foreach kind {setup hold} {
        if {![dict exists $judged $mode $corner $kind]} {
            error "eco: no judgement of $mode at $corner ($kind)"
        }
        set theirs [dict get $judged $mode $corner $kind]
        set ours [eco_router $scene $kind]
        dict lappend worst $kind $theirs
        dict set optimism $kind [expr {max([dict get $optimism $kind], $ours - $theirs)}]
        puts $report [format "reading: %s %s %s: judged %.2f ps, router %.2f ps" $mode $corner $kind $theirs $ours]
    }
}

# VIOLATIONS
# A slack under the limit is a violation, in any mode at any corner. The
# limits are sign-off's zero unless a run asks for more, and the repair aims
# at the flow's margins, or at the limits if they are higher.
set setup_limit $::env(ECO_SETUP_LIMIT)
set hold_limit $::env(ECO_HOLD_LIMIT)
set worst_setup [tcl::mathfunc::min {*}[dict get $worst setup]]
set worst_hold [tcl::mathfunc::min {*}[dict get $worst hold]]
set limit_violations 0
foreach {scene mode corner sdc} $eco_scenes {
    set_mode $scene
    incr limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}
set_mode [lindex $eco_scenes 0]
set summary [format "setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
    $worst_setup $worst_hold $limit_violations]
puts "eco: before: $summary"

puts $report "before: $summary"
if {$worst_setup >= $setup_limit && $worst_hold >= $hold_limit && $limit_violations == 0} {
    puts $report "nothing to fix"
    close $report
    puts "eco: nothing to fix"
    exit
}
set setup_margin [expr {max($setup_limit, $::env(SETUP_SLACK_MARGIN)) + [dict get $optimism setup]}]
set hold_margin [expr {max($hold_limit, $::env(HOLD_SLACK_MARGIN)) + [dict get $optimism hold]}]
puts $report [format "aims: setup %.2f ps, hold %.2f ps on the router's reading" $setup_margin $hold_margin]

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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
# sign-off run renews; the figures are the router's reading.
foreach {scene mode corner sdc} $eco_scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final_$corner.spef
}
set after {}
foreach kind {setup hold} {
    dict set after $kind [tcl::mathfunc::min {*}[lmap {scene mode corner sdc} $eco_scenes {eco_router $scene $kind}]]
}
set summary [format "setup %.1f ps, hold %.1f ps" [dict get $after setup] [dict get $after hold]]
puts $report "after: $summary (router), $rerouted nets routed again"
close $report
puts "eco: after: $summary"
