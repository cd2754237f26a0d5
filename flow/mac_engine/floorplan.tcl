# MACROS BY KIND
# Instances are found by their cell. Sorting by name puts activation bank 0
# ahead of bank 1, and weight bank 0's SRAMs ahead of bank 1's.
set block [ord::get_db_block]

proc macros_of {block cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set tiles [macros_of $block mac_tile]
set act_srams [macros_of $block fakeram_256x128]
set wgt_srams [macros_of $block fakeram7_256x32]
set bank_srams [expr {[llength $wgt_srams] / 2}]
if {[llength $tiles] != 8 || [llength $act_srams] != 2 || [llength $wgt_srams] % 2 || !$bank_srams} {
    error "floorplan: expected 8 tiles, 2 activation SRAMs and two equal weight banks, found\
        [llength $tiles], [llength $act_srams] and [llength $wgt_srams]"
}

proc master_size {cell} {
    set master [[ord::get_db] findMaster $cell]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size mac_tile] tile_w tile_h
lassign [master_size fakeram_256x128] act_w act_h
lassign [master_size fakeram7_256x32] wgt_w wgt_h

# The die is fixed, so a tile that grows narrows the channels between tiles.
if {$::env(ENGINE_TILE_CHANNEL) < $::env(ENGINE_TILE_CHANNEL_MIN)} {
    error "floorplan: tiles of [format %.3f $tile_w] um leave channels of $::env(ENGINE_TILE_CHANNEL) um,\
        less than the $::env(ENGINE_TILE_CHANNEL_MIN) um minimum"
}

# GRID
# Tiles go on a 0.432 um step in x, where sites and the M3 and M5 tracks meet,
# so the tile's own tracks line up with ours, and on row edges in y. SRAMs go
# on a 2.16 um step in y, where rows and the M4 tracks meet, so their M4 pins
# sit on our tracks.
proc snap {value step} {
    expr {$step * round(ceil($value / $step - 1e-6))}
}

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]

# TILES
# The north row is upright with its pin edge facing south. The south row is
# mirrored about x, so its pin edge faces north across the spine.
set column_w [expr {$act_w + $::env(ENGINE_LOAD_CHANNEL) + 2 * $wgt_w + $::env(ENGINE_FEED_CHANNEL)}]
set tiles_x [snap [expr {$core_lx + $column_w}] 0.432]
set south_y [expr {$core_ly + $::env(ENGINE_BAND)}]
set north_y [snap [expr {$south_y + $tile_h + $::env(ENGINE_SPINE)}] 0.27]
set spine_y [expr {$south_y + $tile_h + $::env(ENGINE_SPINE) / 2.0}]

foreach tile $tiles {
    regexp {(\d+)\D*$} $tile -> index
    set column [expr {$index % 4}]
    set x [snap [expr {$tiles_x + $column * ($tile_w + $::env(ENGINE_TILE_CHANNEL))}] 0.432]
    if {$index < 4} {
        place_macro -macro_name $tile -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $tile -location [list $x $south_y] -orientation MX -exact
    }
}

# ACTIVATION SRAMS
# Stacked against the west edge around the spine, mirrored so that their pins
# face east into the load channel. Abutting SRAMs break the spacing rules
# between their obstructions and leave no room at the pins next to the seam,
# so each stack steps by the SRAM's height rounded up to the 2.16 um grid.
set act_pitch [snap $act_h 2.16]
set act_y [snap [expr {$spine_y - $act_pitch + ($act_pitch - $act_h) / 2.0}] 2.16]
foreach sram $act_srams y [list [expr {$act_y + $act_pitch}] $act_y] {
    place_macro -macro_name $sram -location [list $core_lx $y] -orientation MY -exact
}

# WEIGHT SRAMS
# Bank 0 faces west into the load channel and bank 1, back to back with it
# across a 0.432 um gap, faces east toward the feeder and the spine. Each bank
# is a stack around the spine, with its first SRAM on top, on the same grid
# step as the activation SRAMs.
set bank0_x [snap [expr {$core_lx + $act_w + $::env(ENGINE_LOAD_CHANNEL)}] 0.054]
set bank1_x [snap [expr {$bank0_x + $wgt_w + 0.432}] 0.054]
set wgt_pitch [snap $wgt_h 2.16]
set wgt_y [snap [expr {$spine_y - ($bank_srams * $wgt_pitch - ($wgt_pitch - $wgt_h)) / 2.0}] 2.16]
set index 0
foreach sram $wgt_srams {
    set y [expr {$wgt_y + ($bank_srams - 1 - $index % $bank_srams) * $wgt_pitch}]
    if {$index < $bank_srams} {
        place_macro -macro_name $sram -location [list $bank0_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $sram -location [list $bank1_x $y] -orientation MY -exact
    }
    incr index
}

# SEAMS
# The gaps between stacked SRAMs and between the two banks only lead into the
# SRAMs on their own layers, and a wire that the global router sends into one
# of them has no way out. They are blocked on M1 to M4, clear of the pin
# edges by 0.3 um so that the wires to the pins next to a seam keep their
# spacing.
set tech [[ord::get_db] getTech]
set pin_clearance 0.3
proc block_seam {block tech lx ly ux uy} {
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [ord::microns_to_dbu $lx] \
            [ord::microns_to_dbu $ly] [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
    }
}
block_seam $block $tech $core_lx [expr {$act_y + $act_h}] [expr {$core_lx + $act_w - $pin_clearance}] \
    [expr {$act_y + $act_pitch}]
for {set index 0} {$index < $bank_srams - 1} {incr index} {
    set seam_y [expr {$wgt_y + $index * $wgt_pitch + $wgt_h}]
    block_seam $block $tech [expr {$bank0_x + $pin_clearance}] $seam_y [expr {$bank1_x + $wgt_w - $pin_clearance}] \
        [expr {$seam_y + $wgt_pitch - $wgt_h}]
}
block_seam $block $tech [expr {$bank0_x + $wgt_w}] $wgt_y $bank1_x \
    [expr {$wgt_y + ($bank_srams - 1) * $wgt_pitch + $wgt_h}]

# CHECKS
# Every macro must be fixed inside the core, and the widest tile channel must
# stay within 12 um.
foreach inst [concat $tiles $act_srams $wgt_srams] {
    set box [[$block findInst $inst] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $inst lies outside the core"
    }
    [$block findInst $inst] setPlacementStatus FIRM
}
set widest 0.0
foreach row_y [list $north_y $south_y] {
    set spans {}
    foreach tile $tiles {
        set box [[$block findInst $tile] getBBox]
        if {abs([ord::dbu_to_microns [$box yMin]] - $row_y) < 0.01} {
            lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1])}]
    }
}
if {$widest > 12.0} {
    error "floorplan: a tile channel of [format %.3f $widest] um exceeds 12 um"
}
puts "floorplan: tiles from x [format %.3f $tiles_x], channel $::env(ENGINE_TILE_CHANNEL) um, widest [format %.3f $widest] um,\
    spine centre y [format %.3f $spine_y]"
