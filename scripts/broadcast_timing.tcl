set corner $::env(BROADCAST_CORNER)
set failed 0

proc verdict {pass name text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        verdict 0 "broadcast timing" "cannot read $what '$path'"
        exit 1
    }
}

# LIBRARIES AND NETLISTS
# The tiles are read as netlists, so the paths run flat into their flops.
foreach library $::env(BROADCAST_LIBS) {
    require_file $library "Liberty file"
    read_liberty $library
}
foreach netlist $::env(BROADCAST_NETLISTS) {
    require_file $netlist netlist
    read_verilog $netlist
}
link_design $::env(BROADCAST_TOP)

set all_cells [get_cells -hierarchical *]
set tiles {}
foreach cell [get_cells -filter "ref_name == $::env(BROADCAST_TILE)" *] {
    lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
    verdict 0 "broadcast timing" "no $::env(BROADCAST_TILE) instance in $::env(BROADCAST_TOP)"
    exit 1
}

# PARASITICS
require_file $::env(BROADCAST_TOP_SPEF) "top SPEF"
require_file $::env(BROADCAST_TILE_SPEF) "tile SPEF"
read_spef $::env(BROADCAST_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(BROADCAST_TILE_SPEF)
}
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} counts]} {
    verdict 0 "broadcast timing" $counts
    exit 1
}
lassign $counts unannotated open
set drivers [llength [get_nets -hierarchical *]]
if {$unannotated > 0.01 * $drivers} {
    verdict 0 "broadcast timing" "$unannotated of about $drivers drivers have no parasitics"
    exit 1
}

# CONSTRAINTS
# Function mode with the scan enables held low, trees built, and the same
# derate on the tiles' cells as on the top's.
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
require_file $::env(BROADCAST_SDC) constraints
read_sdc $::env(BROADCAST_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# GROUPS
# Start and end registers by pattern on their full names. With no end
# pattern, every register that the start registers reach counts.
set groups {
    feed_wgt    {^u_feeder\.feed_wgt\[\d+\]\$}  {^u_tile_\d+/wgt_in\[\d+\]\$}
    feed_mode   {^u_feeder\.feed_mode\$}        {^u_tile_\d+/stage_mode\[3\]\$}
    feed_clear  {^u_feeder\.feed_clear\$}       {^u_tile_\d+/stage_clear\[3\]\$}
    decode_mode {^u_tile_\d+/stage_mode\[3\]\$} {}
    addend_mode {^u_tile_\d+/stage_mode\[7\]\$} {}
    restart     {^u_tile_\d+/(stage_first\[8\]|stage_clear\[8\]|stage_mode\[8\]|last_mode)\$}
                {^u_tile_\d+/gen_lane\[\d+\]\.u_lane\.acc\[\d+\]\$}
}

proc matching {pattern} {
    global all_cells
    set found {}
    foreach cell $all_cells {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc worst {delay from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# SLACK AND REACH
# Paths end at the data pins that the registers reach, so the scan inputs
# next to them in the chains are left out.
foreach {group from_pattern to_pattern} $groups {
    set from [matching $from_pattern]
    if {![llength $from]} {
        verdict 0 "broadcast timing" "$group: no register matches $from_pattern"
        continue
    }
    set outputs [get_pins -of_objects $from -filter "direction == output"]
    set to {}
    set accumulators 0
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {![regexp {^(.*)/D$} $name -> owner] || ($to_pattern ne "" && ![regexp $to_pattern $owner])} {
            continue
        }
        lappend to $pin
        if {[regexp {u_lane\.acc\[\d+\]} $owner]} {
            incr accumulators
        }
    }
    if {![llength $to]} {
        verdict 0 "broadcast timing" "$group: no data pin reached"
        continue
    }
    set text [format "%d registers reach %d data pins, %d of them accumulator bits" \
        [llength $from] [llength $to] $accumulators]
    foreach {check delay} {setup max hold min} {
        set result [worst $delay $from $to]
        if {![llength $result]} {
            verdict 0 "broadcast timing" "$group: no $check path at $corner"
            continue
        }
        append text [format ", %s %.1f ps (%s -> %s)" $check {*}$result]
    }
    puts "SLACK $group $corner: $text"
}

exit $failed
