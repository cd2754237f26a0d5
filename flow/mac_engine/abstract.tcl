# DESIGN
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer M9]
set microns [$block getDbUnitsPerMicron]

# SUPPLY PINS ON M9
set supply_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} {
                lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $supply_boxes]} {
    error "no supply pin shapes on M9"
}

# M9 SHAPES OFF THE SUPPLY PINS
proc block_top_shape {xmin ymin xmax ymax} {
    foreach pin $::supply_boxes {
        lassign $pin pin_xmin pin_ymin pin_xmax pin_ymax
        if {$xmin >= $pin_xmin && $ymin >= $pin_ymin && $xmax <= $pin_xmax && $ymax <= $pin_ymax} {
            return
        }
    }
    lappend ::blocked [list $xmin $ymin $xmax $ymax]
}

set blocked {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set on_top [expr {[$via getTopLayer] eq $top_layer}]
            } else {
                set on_top [expr {[$box getTechLayer] eq $top_layer}]
            }
            if {$on_top} {
                block_top_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set on_top [expr {[$via getTopLayer] eq $top_layer}]
        } else {
            set on_top [expr {[$shape getTechLayer] eq $top_layer}]
        }
        if {$on_top} {
            block_top_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_layer} {
        block_top_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# An instance with any M9 geometry is blocked over its whole outline.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq $top_layer} {
            set outline [$inst getBBox]
            block_top_shape [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
            break
        }
    }
}
puts "M9: [llength $supply_boxes] supply pin shapes, [llength $blocked] other shapes blocked"

# ABSTRACT
# Every layer in use is blocked over the whole outline, and the chip reaches
# the signal pins from outside the die edge. M9 carries the supply pins, on
# which the bump pads land, so its outline-wide obstruction is replaced by the
# M9 shapes that are not supply pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full

set source [open $::env(VIEW_LEF).full]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set target [open $::env(VIEW_LEF) w]
set section ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
        if {[llength $blocked]} {
            puts $target "    LAYER M9 ;"
            foreach box $blocked {
                puts $target "     RECT  [join [lmap value $box {expr {double($value) / $microns}}]] ;"
            }
        }
        set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set section [expr {$layer eq "M9" ? "top" : "obstruction"}]
    }
    if {$section ne "top"} {
        puts $target $line
    }
}
close $target
file delete $::env(VIEW_LEF).full
