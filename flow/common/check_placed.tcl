# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC is sourced again with object queries that fail on a pattern
# that finds nothing, rather than dropping it with a warning.
namespace eval ::check_placed {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::check_placed::$command
    proc ::$command {args} [string map [list QUERY $command] {
        set options {}
        set patterns {}
        set checked 1
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {$word eq "-of_objects"} {
                lappend options $word [lindex $args [incr index]]
                set checked 0
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {$checked} {
            foreach pattern $patterns {
                if {![llength [::check_placed::QUERY {*}$options -quiet $pattern]]} {
                    lappend ::check_placed::unmatched "QUERY $pattern"
                }
            }
        }
        ::check_placed::QUERY {*}$args
    }]
}
source $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::check_placed::$command ::$command
}

set faults {}
foreach query $::check_placed::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/3_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    lappend faults "constraint gaps, see $setup_report"
}

# ILLEGAL PLACEMENT AND MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] is not fixed inside the core"
    }
}
if {[catch {check_placement -verbose} placement_faults] || ($placement_faults ne "" && $placement_faults != 0)} {
    lappend faults "illegal placement: $placement_faults"
}

# SUPPLY CONNECTIONS
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    lappend faults "$open_supply supply pins of cells on no supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getSWires]]} {
        lappend faults "supply net [$net getName] has no grid"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {$::env(SUPPLY_PIN_LAYER) ni $pin_layers} {
        lappend faults "supply net [$net getName] has no pin on $::env(SUPPLY_PIN_LAYER)"
    }
}

# TIMING AT PLACEMENT
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report

if {[llength $faults]} {
    foreach fault $faults {
        puts "check: $fault"
    }
    error "check: [llength $faults] faults in the placed design"
}
puts "check: placed design passes"
