# SRAM CLOCK PINS
# An SRAM's clock pin loads 25 fF, as much as a whole leaf of flops, so each
# SRAM gets a leaf buffer of its own beside the leaf buffer of its nearest
# flop on the top's clk tree, driven from the same net. It is then clocked
# with the flops that it talks to, and their leaf keeps its slew.
set block [ord::get_db_block]

proc clock_port_of {net} {
    for {set hop 0} {$hop < 30 && $net ne "NULL"} {incr hop} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set clk_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    if {[clock_port_of [$pin getNet]] eq "clk"} {
        lassign [$inst getLocation] x y
        lappend clk_flops [list $x $y [$pin getNet]]
    }
}

set sram_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set joined 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
        continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach flop $clk_flops {
        lassign $flop x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[clock_driver $best] getInst]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_cell "clkbuf_sram_$joined"]
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "clknet_sram_$joined"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "post cts: [$inst getName] clock beside [$leaf getName] on [$parent getName]"
    incr joined
}
global_connect
detailed_placement
puts "post cts: $joined SRAM clock pins on leaf buffers of their own"

# REPAIR AND REPORTS
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
set groups_report $::env(REPORTS_DIR)/4_clock_groups.txt
source $::env(PROJECT_ROOT)/flow/mac_engine/clock_groups.tcl
