# SPARE CLUSTERS BY REGION
# Sourced by the stitch before it sorts the flops by clock, so that the spare
# flops join the chains. Each function flop belongs to a region of the
# floorplan: the command queue, the register file with its APB
# synchronizers and the reset synchronizers by their module, and the rest by
# where they stand (the SRAM column west of the tiles, the result port east
# of them, the spine between). Every region gets a cluster where it covers
# the most flops, and more clusters follow until every function flop of the
# region has an anchor of its own clock within SPARE_REACH_UM (Manhattan).
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
set tiles_west {}
set tiles_east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mac_tile"} {
        lappend tiles_west [[$inst getBBox] xMin]
        lappend tiles_east [[$inst getBBox] xMax]
    }
}
set tiles_west [tcl::mathfunc::min {*}$tiles_west]
set tiles_east [tcl::mathfunc::max {*}$tiles_east]

set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match "$::env(SCAN_FLOP)*" [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[string match u_cmd* $name]} {
        set region command
    } elseif {[string match u_regs* $name]} {
        set region registers
    } elseif {[string match *reset_sync* $name] || [string match tile_reset* $name]} {
        set region reset
    } elseif {$x < $tiles_west} {
        set region column
    } elseif {$x > $tiles_east} {
        set region result
    } else {
        set region spine
    }
    lappend spare_flops [list $x $y [stitch_clock_port $inst] $region]
}

set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
set covered [lrepeat [llength $spare_flops] 0]
set anchors {}
set index 0
foreach region {registers command column spine result reset} {
    set members {}
    for {set flop 0} {$flop < [llength $spare_flops]} {incr flop} {
        if {[lindex $spare_flops $flop 3] eq $region} {
            lappend members $flop
        }
    }
    set first 1
    while {[llength $members]} {
        set open {}
        foreach flop $members {
            if {![lindex $covered $flop]} {
                lappend open $flop
            }
        }
        if {![llength $open]} {
            if {!$first} {
                break
            }
            set open $members
        }
        set step [expr {max(1, [llength $open] / 100)}]
        set best {}
        set best_count -1
        for {set candidate 0} {$candidate < [llength $open]} {incr candidate $step} {
            lassign [lindex $spare_flops [lindex $open $candidate]] anchor_x anchor_y clock
            set count 0
            for {set flop 0} {$flop < [llength $spare_flops]} {incr flop} {
                lassign [lindex $spare_flops $flop] x y flop_clock
                if {$flop_clock eq $clock && abs($x - $anchor_x) + abs($y - $anchor_y) <= $reach
                        && ([lindex $covered $flop] == 0 || $first)} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best [list $anchor_x $anchor_y $clock]
            }
        }
        lassign $best anchor_x anchor_y clock
        for {set flop 0} {$flop < [llength $spare_flops]} {incr flop} {
            lassign [lindex $spare_flops $flop] x y flop_clock
            if {$flop_clock eq $clock && abs($x - $anchor_x) + abs($y - $anchor_y) <= $reach} {
                lset covered $flop 1
            }
        }
        lappend anchors [list $region $index $clock [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y]]
        incr index
        set first 0
    }
}
foreach anchor $anchors {
    puts "spares: [lindex $anchor 0] cluster [lindex $anchor 1] on [lindex $anchor 2] at\
        [format {%.1f %.1f} [lindex $anchor 3] [lindex $anchor 4]]"
}
spare_clusters $anchors
