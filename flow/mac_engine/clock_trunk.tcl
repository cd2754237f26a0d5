# CLOCK WIRES
source $::env(PROJECT_ROOT)/flow/common/cts.tcl

# SINKS OF CLK
set block [ord::get_db_block]
set clk_net [$block findNet clk]
set tile_pins {}
set sram_pins {}
set flop_pins {}

# A clock gate whose output drives an SRAM's clock pin.
proc sram_gate {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach load [$gated getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

foreach iterm [$clk_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "mac_tile"} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock] || [sram_gate $iterm]} {
        lappend sram_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
}
if {[llength $tile_pins] != 8} {
    error "clock trunk: [llength $tile_pins] tile clock pins on clk, expected 8"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc um {value} {
    ord::microns_to_dbu $value
}

# COLUMNS
# The two tiles of a column face each other across the spine with their clock
# pins at the same x, so one leaf buffer on the spine serves both.
set columns {}
foreach iterm $tile_pins {
    lassign [pin_xy $iterm] x y
    dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "clock trunk: tile clock pins in [llength $column_xs] columns, expected 4"
}
set pin_ys {}
foreach iterm $tile_pins {
    lappend pin_ys [lindex [pin_xy $iterm] 1]
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# BUFFERS AND NETS
# Hooks are sourced inside a proc, so the list of new cells is global.
set ::clock_trunk_cells {}
proc trunk_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setOrient R0
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::clock_trunk_cells $name
    return $output
}

# TRUNK
# From the pin at the northeast corner down the east channel to the spine,
# west along the spine to the middle of the four columns, then split twice
# with equal arms, so that every tile sees the same trunk delay. The long
# runs get the strongest cell.
set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx12_ASAP7_75t_L
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set centre_x [expr {([lindex $column_xs 1] + [lindex $column_xs 2]) / 2}]
set west_pair_x [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}]
set east_pair_x [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]

$clk_net setSigType CLOCK
set root_net [trunk_buffer clk_trunk_root $trunk_cell $port_x [expr {$port_y - [um 4]}] $clk_net]
set east_net [trunk_buffer clk_trunk_east $trunk_cell $port_x $spine_y $root_net]
set repeat_net [trunk_buffer clk_trunk_repeat $trunk_cell [expr {($port_x + $centre_x) / 2}] $spine_y $east_net]
set centre_net [trunk_buffer clk_trunk_centre $trunk_cell $centre_x $spine_y $repeat_net]
set west_net [trunk_buffer clk_trunk_pair_west $leaf_cell $west_pair_x $spine_y $centre_net]
set east_pair_net [trunk_buffer clk_trunk_pair_east $leaf_cell $east_pair_x $spine_y $centre_net]
set trunk_nets [list $root_net $east_net $repeat_net $centre_net $west_net $east_pair_net]

set index 0
foreach x $column_xs {
    set pair_net [expr {$index < 2 ? $west_net : $east_pair_net}]
    set leaf_net [trunk_buffer clk_trunk_column$index $leaf_cell $x $spine_y $pair_net]
    foreach iterm [dict get $columns $x] {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    incr index
}

# LOCAL TREES OF THE TOP
# Most of the top's flops stand in the SRAM column and the feeder at the west
# end, and the result register stands at the east end. Each group gets a
# tree of its own behind the pair buffer on its side, so that neither tree
# spans the die. A chain of delay stages ahead of each tree brings its flops
# level with the flops inside the tiles, which are clocked the tile's own
# tree delay after the tile's pin.
lassign $::env(ENGINE_CLOCK_DELAY_STAGES) west_stages east_stages
set west_pins {}
set east_pins {}
foreach iterm $flop_pins {
    if {[lindex [pin_xy $iterm] 0] < $centre_x} {
        lappend west_pins $iterm
    } else {
        lappend east_pins $iterm
    }
}
foreach side {west east} stages [list $west_stages $east_stages] \
        tap [list $west_net $east_pair_net] x [list $west_pair_x $east_pair_x] {
    set local_net $tap
    for {set stage 0} {$stage < $stages} {incr stage} {
        set local_net [trunk_buffer clk_local_${side}_delay$stage $leaf_cell $x [expr {$spine_y - [um 2]}] $local_net]
    }
    set local_net [trunk_buffer clk_local_${side}_root $leaf_cell $x [expr {$spine_y - [um 2]}] $local_net]
    $local_net rename clk_local_$side
    foreach iterm [set ${side}_pins] {
        $iterm disconnect
        $iterm connect $local_net
    }
}

# SRAM CLOCK PINS
# Each SRAM's clock comes through its clock gate. The tree builder would put
# the gates on a tree of their own, clocked well ahead of the flops. Their
# clock pins are left open here and joined to the leaves of the top's tree
# after it is built.
foreach iterm $sram_pins {
    $iterm disconnect
}
global_connect

# NON-DEFAULT RULE
# The trunk above the leaf buffers gets double width and spacing. The stubs
# into the tiles' narrow M3 pins keep the default rule.
create_ndr -name clk_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clk_trunk -net [$net getName]
}
set_dont_touch $::clock_trunk_cells
detailed_placement

puts "clock trunk: [llength $::clock_trunk_cells] buffers, tiles on [llength $column_xs] columns,\
    [llength $west_pins] flops on the west tree after $west_stages delay stages, [llength $east_pins] on the east tree\
    after $east_stages, [llength $sram_pins] SRAM clock gates open"
