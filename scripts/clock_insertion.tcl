set corner $::env(FIGURES_CORNER)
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
    global failed started
    puts "runtime [expr {[clock seconds] - $started}] s"
    exit $failed
}

proc stop {text} {
    verdict 0 "integration figures" $text
    finish
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        stop "cannot read $what '$path'"
    }
}

# LIBRARIES AND NETLISTS
foreach library $::env(FIGURES_LIBS) {
    require_file $library "Liberty file"
    read_liberty $library
}
if {[llength [get_lib_cells -quiet */$::env(FIGURES_TILE)]]} {
    stop "a Liberty file defines $::env(FIGURES_TILE), so the tiles would not be flat"
}
foreach netlist $::env(FIGURES_NETLISTS) {
    require_file $netlist netlist
    read_verilog $netlist
}
link_design $::env(FIGURES_TOP)

# A cell that no library defines is linked as an empty box, and every clock
# pin and path behind it drops out of the figures without an error.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        dict incr unknown [get_property $cell ref_name]
    }
}
if {[dict size $unknown]} {
    stop "cells without a library view: [join [lmap {name count} $unknown {format "%s (%d)" $name $count}] {, }]"
}

set tiles [lmap cell [get_cells -filter "ref_name == $::env(FIGURES_TILE)" *] {get_full_name $cell}]
if {![llength $tiles]} {
    stop "no $::env(FIGURES_TILE) instance in $::env(FIGURES_TOP)"
}

# PARASITICS
require_file $::env(FIGURES_TOP_SPEF) "top SPEF"
require_file $::env(FIGURES_TILE_SPEF) "tile SPEF"
read_spef $::env(FIGURES_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FIGURES_TILE_SPEF)
}
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} counts]} {
    stop $counts
}
lassign $counts unannotated open
set nets [llength [get_nets -hierarchical *]]
verdict [expr {$unannotated <= 0.01 * $nets}] "parasitics $corner" \
    "$unannotated drivers without parasitics, of about $nets nets (limit 1%), and $open open outputs"

# CONSTRAINTS
# Function mode as sign-off reads it, with both scan enables held low. Each
# port delay is noted on its way into the timer, so that the budgets below
# are those of the constraints and not a copy of them.
set ::env(SIGNOFF_MODE) 1
set port_delays {}

proc note_port_delay {arguments} {
    global port_delays
    set values {}
    set sides {}
    set clock ""
    set reference ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { set reference [get_full_name [get_pins [lindex $arguments [incr index]]]] }
            -max { lappend sides max }
            -min { lappend sides min }
            default {
                if {[string is double -strict $word] || ![string match -* $word]} {
                    lappend values $word
                }
            }
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign $values delay objects
    foreach port [get_ports -quiet $objects] {
        foreach side $sides {
            dict set port_delays [get_full_name $port] $side [list $delay [get_name [get_clocks $clock]] $reference]
        }
    }
}

foreach command {set_input_delay set_output_delay} {
    rename $command ::budget_$command
    proc $command {args} [format {
        note_port_delay $args
        uplevel 1 [list ::budget_%s {*}$args]
    } $command]
}

# The clock pins get no driving cell, so that insertion counts from the pin
# itself. The cell would add about 10 ps to every clock arrival. It moves the
# port budgets' reference by about as much, so their slack changes by 2 to
# 3 ps only.
set clock_ports [lmap port [get_ports $::env(FIGURES_CLOCKS)] {get_full_name $port}]
rename set_driving_cell ::budget_set_driving_cell
proc set_driving_cell {args} {
    global clock_ports
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        uplevel 1 [list ::budget_set_driving_cell {*}[lrange $args 0 end-1] $ports]
    }
}

require_file $::env(FIGURES_SDC) constraints
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# CLOCK INSERTION
# From the clock pin to the clock pin of every flop, early arrivals for the
# minimum and late ones for the maximum, with the constraints' derate. The
# mean is that of the midpoints between early and late, as the port budgets
# take it. Clock gates sit upstream of the flops they feed and are left out.
# The SRAMs' clock pins are given on their own.
proc extreme {pins property pick} {
    set best {}
    foreach pin $pins {
        set time [get_property $pin $property]
        if {![llength $best] || ($pick eq "min" ? $time < [lindex $best 0] : $time > [lindex $best 0])} {
            set best [list $time [get_full_name $pin]]
        }
    }
    return $best
}

proc mean_midpoint {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    expr {$sum / [llength $pins]}
}

foreach clock $::env(FIGURES_CLOCKS) {
    set port [get_ports $clock]
    set pin_early [get_property $port arrival_min_rise]
    set pin_late [get_property $port arrival_max_rise]
    set classes {tile {} top {} sram {}}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        if {[get_property $cell is_memory]} {
            dict lappend classes sram $pin
        } elseif {[lindex [split $cell_name /] 0] in $tiles} {
            dict lappend classes tile $pin
        } else {
            dict lappend classes top $pin
        }
    }
    set flops [concat [dict get $classes tile] [dict get $classes top]]
    if {![llength $flops]} {
        stop "no flop clock pin on $clock"
    }
    dict for {class pins} $classes {
        if {![llength $pins]} {
            continue
        }
        lassign [extreme $pins arrival_min_rise min] earliest earliest_pin
        lassign [extreme $pins arrival_max_rise max] latest latest_pin
        puts [format "insertion %s %s %s: min %.1f ps at %s, max %.1f ps at %s, mean %.1f ps, over %d clock pins" \
            $clock $corner $class [expr {$earliest - $pin_early}] $earliest_pin \
            [expr {$latest - $pin_late}] $latest_pin [expr {[mean_midpoint $pins] - ($pin_early + $pin_late) / 2}] \
            [llength $pins]]
    }
    lassign [extreme $flops arrival_min_rise min] earliest earliest_pin
    lassign [extreme $flops arrival_max_rise max] latest latest_pin
    set earliest [expr {$earliest - $pin_early}]
    set latest [expr {$latest - $pin_late}]
    set mean [expr {[mean_midpoint $flops] - ($pin_early + $pin_late) / 2}]
    if {$clock eq $::env(FIGURES_LIMITED_CLOCK) && $corner eq "slow"} {
        set limit $::env(FIGURES_INSERTION_LIMIT)
        verdict [expr {$latest <= $limit}] "insertion $clock $corner" \
            [format "min %.1f ps, max %.1f ps, mean %.1f ps over %d flops (limit %g ps)" $earliest $latest $mean \
                [llength $flops] $limit]
    } else {
        puts [format "figure insertion %s %s: min %.1f ps, max %.1f ps, mean %.1f ps over %d flops" \
            $clock $corner $earliest $latest $mean [llength $flops]]
    }
}

# PORT BUDGETS
# Setup is judged at the slow corner and hold at the fast one. Each group's
# budget is the port delay that the constraints give the outside, and the
# slack is what the routed engine leaves of its own share.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
foreach {group patterns} $::env(FIGURES_GROUPS) {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        verdict 0 "budget $group" "no port matches $patterns"
        continue
    }
    foreach direction {input output} {
        set members {}
        foreach port $ports {
            if {[get_property $port direction] eq $direction} {
                lappend members [get_full_name $port]
            }
        }
        if {![llength $members]} {
            continue
        }
        set budgets {}
        foreach name $members {
            if {![dict exists $port_delays $name $delay]} {
                stop "$group $direction $name has no $delay port delay in the constraints"
            }
            lappend budgets [dict get $port_delays $name $delay]
        }
        set budgets [lsort -unique $budgets]
        set budget_text [join [lmap budget $budgets {
            lassign $budget value clock reference
            set text [format "%g ps of %g (%s)" $value [get_property [get_clocks $clock] period] $clock]
            if {$reference ne ""} {
                set pin [get_pins $reference]
                append text [format " after %s at %.1f to %.1f ps" $reference \
                    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            }
            set text
        }] ", "]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $side [get_ports $members] -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            verdict 0 "budget $group ${direction}s $check $corner" "no constrained path"
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths {
            list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]
        }]] 0]
        lassign $worst slack from to
        verdict [expr {$slack >= 0}] "budget $group ${direction}s $check $corner" \
            [format "outside %s, worst slack %.1f ps, %s -> %s, %d ports" $budget_text $slack $from $to [llength $members]]
    }
}

finish
