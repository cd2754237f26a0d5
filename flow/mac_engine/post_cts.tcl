# SRAM CLOCK GATES
# An SRAM's clock pin loads 25 fF, as much as a whole leaf of flops. Its clock
# gate, an ICGx5 that drives the pin alone, takes the place of a leaf buffer:
# its clock pin joins the net that drives the leaf buffer of the SRAM's
# nearest flop on the top's clk tree. The SRAM pin is then clocked with the
# flops that it talks to, one cell after the leaf's parent as they are.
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
        # Flops behind a clock gate are no neighbours: their leaf is gated.
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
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

set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        continue
    }
    set sram_pin ""
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set sram_pin $load
        }
    }
    if {$sram_pin eq ""} {
        error "post cts: [$inst getName] has an open clock pin and drives no SRAM"
    }
    lassign [$sram_pin getAvgXY] found pin_x pin_y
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
    $clock_pin connect $parent
    puts "post cts: [$inst getName] clock beside [$leaf getName] on [$parent getName]"
    incr joined
}
global_connect
detailed_placement
puts "post cts: $joined SRAM clock gates on the leaves' parent nets"
if {$joined != 10} {
    error "post cts: $joined SRAM clock gates joined, expected 10"
}

# REPAIR AND REPORTS
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
set groups_report $::env(REPORTS_DIR)/4_clock_groups.txt
source $::env(PROJECT_ROOT)/flow/mac_engine/clock_groups.tcl
