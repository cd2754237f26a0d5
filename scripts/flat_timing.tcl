set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN) eq "1"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "timing"}]
set failed 0
set started [clock seconds]

proc verdict {pass name text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
}

proc finish {} {
    global failed started dry_run
    if {$dry_run} {
        puts "dry run: no parasitics, so every figure above is an estimate only"
    }
    puts "runtime [expr {[clock seconds] - $started}] s"
    exit $failed
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        verdict 0 "flat timing" "cannot read $what '$path'"
        finish
    }
}

# LIBRARIES AND NETLISTS
# The tile netlist is read instead of its abstract view, so no Liberty file
# may define the tile.
foreach library $::env(FLAT_LIBS) {
    require_file $library "Liberty file"
    read_liberty $library
}
if {[llength [get_lib_cells -quiet */$::env(FLAT_TILE)]]} {
    verdict 0 "flat timing" "a Liberty file defines $::env(FLAT_TILE), so the tiles would not be flat"
    finish
}
foreach netlist $::env(FLAT_NETLISTS) {
    require_file $netlist netlist
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# A leaf cell without a Liberty cell is an empty box, and no path through it
# is timed.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
        lappend boxes [get_full_name $cell]
    }
}
if {[llength $boxes]} {
    verdict 0 "flat timing" "[llength $boxes] cells have no Liberty view, such as [lrange $boxes 0 2]"
    finish
}

set tiles {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_TILE)" *] {
    lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
    verdict 0 "flat timing" "no $::env(FLAT_TILE) instance in $::env(FLAT_TOP)"
    finish
}

# PARASITICS
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
if {$top_spef eq "" && $tile_spef eq "" && $dry_run} {
    puts "no parasitics: estimate only"
} elseif {$top_spef eq "" || $tile_spef eq ""} {
    verdict 0 "flat timing" "no parasitics: estimate only (top SPEF '$top_spef', tile SPEF '$tile_spef')"
    finish
} else {
    require_file $top_spef "top SPEF"
    require_file $tile_spef "tile SPEF"
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# MODE
# In function mode the scan enables are held low as at sign-off.
switch $mode {
    func { set ::env(SIGNOFF_MODE) 1 }
    shift { }
    default {
        verdict 0 "flat timing" "unknown mode $mode"
        finish
    }
}
require_file $::env(FLAT_SDC) constraints
# The trees are built, so the port budgets count from the registers' mean
# clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The tiles' own cells take the same 5% derate as the top's.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ANNOTATION
# A driver that the SPEF files leave out is timed without wire, so more than
# a few of them means the SPEF does not belong to the netlist.
if {!$dry_run} {
    source [file join [file dirname [info script]] annotation.tcl]
    if {[catch {unannotated_drivers} counts]} {
        verdict 0 "flat timing" $counts
        finish
    }
    lassign $counts unannotated open
    set drivers [llength [get_nets -hierarchical *]]
    verdict [expr {$unannotated <= 0.01 * $drivers}] "parasitics $mode $corner" \
        "$unannotated drivers without parasitics, of about $drivers nets (limit 1%), and $open open outputs"
}

# SETUP AND HOLD
# Setup is judged at the slow corner and hold at the fast one.
if {"timing" in $reports} {
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        verdict 0 "$check $mode $corner" "no constrained path"
        finish
    }
    set path [lindex $paths 0]
    set worst [get_property $path slack]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    verdict [expr {$worst >= 0}] "$check $mode $corner" \
        [format "WNS %.1f ps, TNS %.1f ps, worst path %s -> %s" $worst $total $from $to]

    # Worst path in full
    # Input pins are listed so that each wire's delay shows apart from its cell's.
    puts "worst $check path $mode $corner, times in [sta::unit_scaled_suffix time]"
    report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 4
    puts "end of worst $check path"
}

# CLOCK INSERTION AND SKEW
# Arrivals are late, derated rise arrivals at every register clock pin of the
# compute clock, with the tiles' flops and the SRAMs' clock pins. The clock
# gates' own pins are left out, as they sit upstream of the flops they feed.
if {"clock" in $reports} {
    set clock $::env(FLAT_CLOCK)
    set latest {-inf ""}
    set earliest {inf ""}
    set sinks 0
    set gates {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        dict set gates [get_full_name $cell] 1
    }
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        if {[dict exists $gates [string range $name 0 [expr {[string last / $name] - 1}]]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        incr sinks
    }
    if {!$sinks} {
        verdict 0 "insertion $mode $corner" "no register clock pin on $clock"
        finish
    }
    set insertion_limit $::env(FLAT_INSERTION_LIMIT)
    set skew_limit $::env(FLAT_SKEW_LIMIT)
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    verdict [expr {[lindex $latest 0] <= $insertion_limit}] "insertion $mode $corner" \
        [format "%.1f ps at %s over %d clock pins (limit %g ps)" {*}$latest $sinks $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] "skew $mode $corner" \
        [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s (limit %g ps)" \
            $skew {*}$earliest {*}$latest $skew_limit]
}

finish
