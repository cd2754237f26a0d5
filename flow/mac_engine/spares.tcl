# SPARE CLUSTERS BY REGION
# Sourced by the stitch before it sorts the flops by clock, so that the spare
# flops join the chains. Each function flop belongs to a region of the
# floorplan: the SRAM column with its load FIFOs and feeders, the command
# queue, the register file with its APB synchronizers and the reset
# synchronizers by their module, and the rest by where it stands (the result
# port east of the tiles, the spine between them). SPARE_MINIMUM gives the
# clusters that each region and clock needs for the changes expected there.
# Each new cluster stands at the flop that covers the most flops still
# without an anchor of their clock within SPARE_REACH_UM (Manhattan), or,
# once a region's flops are all covered, at the flop farthest from the
# region's anchors. More follow until every function flop is covered.
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
set ::spare_extras {
    spine {strong BUFx12_ASAP7_75t_L}
    result {strong BUFx12_ASAP7_75t_L}
    command {flop SDFHx1_ASAP7_75t_L}
    registers {flop SDFHx1_ASAP7_75t_L}
    reset {flop SDFHx1_ASAP7_75t_L}
}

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

# FLOPS BY REGION
# Global placement leaves some cells over the tiles, up to 34 um from where
# the legalizer puts them, so the anchors are taken from legal places.
detailed_placement
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match "$::env(SCAN_FLOP)*" [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp {^u_(act_load|wgt_load|feeder)} $name] || $x < $tiles_west} {
        set region column
    } else {
        set region spine
    }
    if {[string match u_cmd* $name]} {
        set region command
    } elseif {[string match u_regs* $name]} {
        set region registers
    } elseif {[string match *reset_sync* $name] || [string match tile_reset* $name]} {
        set region reset
    } elseif {[string match u_result* $name] && $x > $tiles_east} {
        set region result
    }
    lappend spare_flops [list $x $y [stitch_clock_port $inst] $region]
}

# ANCHORS
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
set covered [lrepeat [llength $spare_flops] 0]
set anchors {}

proc spare_distance {x y anchor_x anchor_y} {
    expr {abs($x - $anchor_x) + abs($y - $anchor_y)}
}

# The next anchor of REGION on CLOCK, among that region's flops on that clock
# which still have no anchor within reach, or among all of them once none is
# left.
proc spare_anchor {region clock} {
    upvar spare_flops flops covered covered anchors anchors reach reach
    set open {}
    set all {}
    for {set flop 0} {$flop < [llength $flops]} {incr flop} {
        lassign [lindex $flops $flop] x y flop_clock flop_region
        if {$flop_region eq $region && $flop_clock eq $clock} {
            lappend all $flop
            if {![lindex $covered $flop]} {
                lappend open $flop
            }
        }
    }
    if {![llength $all]} {
        error "spares: no $clock flops in region $region"
    }
    set candidates [expr {[llength $open] ? $open : $all}]
    set step [expr {max(1, [llength $candidates] / 100)}]
    set best {}
    set best_score -1
    for {set index 0} {$index < [llength $candidates]} {incr index $step} {
        lassign [lindex $flops [lindex $candidates $index]] anchor_x anchor_y
        if {[llength $open]} {
            set score 0
            foreach flop $open {
                lassign [lindex $flops $flop] x y
                if {[spare_distance $x $y $anchor_x $anchor_y] <= $reach} {
                    incr score
                }
            }
        } else {
            set score inf
            foreach anchor $anchors {
                lassign $anchor anchor_region number anchor_clock x y
                if {$anchor_region eq $region && $anchor_clock eq $clock} {
                    set distance [spare_distance [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $anchor_x $anchor_y]
                    set score [expr {min($score, $distance)}]
                }
            }
        }
        if {$score > $best_score} {
            set best_score $score
            set best [list $anchor_x $anchor_y]
        }
    }
    lassign $best anchor_x anchor_y
    for {set flop 0} {$flop < [llength $flops]} {incr flop} {
        lassign [lindex $flops $flop] x y flop_clock
        if {$flop_clock eq $clock && [spare_distance $x $y $anchor_x $anchor_y] <= $reach} {
            lset covered $flop 1
        }
    }
    lappend anchors [list $region [llength $anchors] $clock [ord::dbu_to_microns $anchor_x] \
        [ord::dbu_to_microns $anchor_y]]
}

foreach {region clock count} $::env(SPARE_MINIMUM) {
    for {set made 0} {$made < $count} {incr made} {
        spare_anchor $region $clock
    }
}
for {set flop 0} {$flop < [llength $spare_flops]} {incr flop} {
    while {![lindex $covered $flop]} {
        spare_anchor [lindex $spare_flops $flop 3] [lindex $spare_flops $flop 2]
    }
}
foreach anchor $anchors {
    puts "spares: [lindex $anchor 0] cluster [lindex $anchor 1] on [lindex $anchor 2] at\
        [format {%.1f %.1f} [lindex $anchor 3] [lindex $anchor 4]]"
}
spare_clusters $anchors
