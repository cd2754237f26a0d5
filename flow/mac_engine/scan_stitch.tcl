# SCAN STITCH
# Chain 2t+i enters at scan_in[2t+i], runs through tile t's chain i, then
# through a share of the top's own clk flops, and ends at scan_out[2t+i]. Chain 16 runs through the pclk flops from scan_in[16] to
# scan_out[16]. Shares are cut by x, so the chains of the western tiles take
# the flops of the SRAM column and those of the eastern tiles the spine's.
set block [ord::get_db_block]
set db [ord::get_db]
set band [ord::microns_to_dbu 4.0]

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc stitch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc stitch_is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

proc stitch_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The net that a port's chain starts from, past the port buffer.
proc stitch_head {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads [stitch_loads $net]
    if {[llength $loads] == 1 && [stitch_is_buffer [[lindex $loads 0] getInst]]} {
        set net [stitch_output_net [[lindex $loads 0] getInst]]
    }
    return $net
}

# Serpentine order in 4 um columns, west to east.
proc stitch_order {block flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $band}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then leave the synchronizer, so the last flop of another kind
    # moves to the end.
    if {[string match $::env(SCAN_NOT_LAST) [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![string match $::env(SCAN_NOT_LAST) [$candidate getName]]} {
                set order [lreplace $order $index $index]
                lappend order $candidate
                break
            }
        }
    }
    return $order
}

proc stitch_chain {block order net} {
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# FLOPS BY CLOCK
# Each flop's clock port is found by walking back from its clock pin through
# any buffers.
proc stitch_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 20 && $net ne "NULL"} {incr hop} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# SPARES
source $::env(PROJECT_ROOT)/flow/mac_engine/spares.tcl

set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match "$::env(SCAN_FLOP)*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock [stitch_clock_port $inst]
    switch $clock {
        clk { lappend clk_flops [list [lindex [$inst getLocation] 0] $inst] }
        pclk { lappend pclk_flops $inst }
        default { error "scan stitch: [$inst getName] has no clk or pclk clock" }
    }
}
set clk_flops [lmap item [lsort -integer -index 0 $clk_flops] {lindex $item 1}]

# TILE CHAINS
# The top's flops follow the tile's segment, so each tile's scan_in stays on
# its port as in the RTL, and the equivalence of the tiles' inputs holds.
proc stitch_drop_net {net} {
    if {![llength [stitch_loads $net]] && ![llength [$net getBTerms]] && [stitch_driver $net] eq "NULL"} {
        odb::dbNet_destroy $net
    }
}

set entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mac_tile"} {
        continue
    }
    regexp {(\d+)\D*$} [$inst getName] -> index
    foreach bit {0 1} {
        set iterm [$inst findITerm "scan_out\[$bit\]"]
        lassign [$iterm getAvgXY] found x y
        lappend entries [list $x [expr {2 * $index + $bit}] $iterm]
    }
}
set entries [lsort -integer -index 0 $entries]

set total [llength $clk_flops]
set count [llength $entries]
set position 0
foreach entry $entries {
    lassign $entry x chain tile_out
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]

    set order [stitch_order $block [lrange $clk_flops $first $last] $band]

    # Whatever the tile's scan_out drove on its way to the port, buffers
    # included, moves behind the chain's last flop.
    set tile_net [$tile_out getNet]
    set start [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_out disconnect
    $tile_out connect $start
    set tail [stitch_chain $block $order $start]
    foreach load [stitch_loads $tile_net] {
        $load disconnect
        $load connect $tail
    }
    foreach port_term [$tile_net getBTerms] {
        $port_term disconnect
        $port_term connect $tail
    }
    stitch_drop_net $tile_net
    puts "scan stitch: chain $chain has [llength $order] top flops after [[$tile_out getInst] getName]"
    incr position
}

# PCLK CHAIN
# scan_out[16] is tied low in the RTL. The chain's last output takes over the
# port buffer's input, and the tie cell goes. The floorplan does not always
# buffer a port that a tie cell drives, so a buffer is added at the pin when
# there is none: the last flop's output also drives logic, and no port may
# meet logic without a buffer.
set order [stitch_order $block $pclk_flops $band]
set tail [stitch_chain $block $order [stitch_head $block "scan_in\[16\]"]]
set port [$block findBTerm "scan_out\[16\]"]
set driver [stitch_driver [$port getNet]]
if {$driver eq "NULL" || ![stitch_is_buffer [$driver getInst]]} {
    set port_net [odb::dbNet_create $block "scan_out_16_port"]
    set old_port_net [$port getNet]
    if {$old_port_net eq "NULL"} {
        set old_port_net [odb::dbNet_create $block "scan_out_16_tie"]
    }
    $port disconnect
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer16"]
    lassign [$port getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $port_net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $old_port_net
        }
    }
    set driver [stitch_driver $port_net]
}
foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
        set sink $iterm
    }
}
set old_net [$sink getNet]
$sink disconnect
$sink connect $tail
set old_driver [stitch_driver $old_net]
if {![llength [stitch_loads $old_net]] && ![llength [$old_net getBTerms]]} {
    if {$old_driver ne "NULL"} {
        odb::dbInst_destroy [$old_driver getInst]
    }
    odb::dbNet_destroy $old_net
}

# HOLD DELAY INTO THE TILES' CHAINS
# A tile's chain starts at its scan_in pin, whose hold time at FF takes up all
# that the port buffer and the wire give, so the repair left less than 1 ps
# there (R67). A delay cell beside each pin, kept from the repair, adds the
# margin.
set delay_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mac_tile"} {
        continue
    }
    foreach bit {0 1} {
        set pin [$inst findITerm "scan_in\[$bit\]"]
        set net [$pin getNet]
        set name "scan_in_delay_[$inst getName]_$bit"
        set delay [odb::dbInst_create $block [$db findMaster $::env(SCAN_TILE_DELAY_CELL)] $name]
        set delayed [odb::dbNet_create $block "${name}_net"]
        $pin disconnect
        $pin connect $delayed
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        lassign [$pin getAvgXY] found x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        incr delay_cells
    }
}
global_connect
puts "scan stitch: chain 16 has [llength $order] pclk flops, $delay_cells delay cells ahead of the tiles' chains"
