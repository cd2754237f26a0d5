# VIEWS
foreach lef $::env(BUMP_LEFS) {
    read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster $::env(BUMP_MACRO)]
set layer [[$db getTech] findLayer $::env(BUMP_LAYER)]
if {$master eq "NULL" || $layer eq "NULL"} {
    puts "FAIL bump trial: no macro $::env(BUMP_MACRO) or no layer $::env(BUMP_LAYER)"
    exit 1
}
set microns [expr {double([[$master getLib] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $microns}]
set height [expr {[$master getHeight] / $microns}]

proc microns_of {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::microns}}
}

proc overlaps {box other} {
    lassign $box xmin ymin xmax ymax
    lassign $other other_xmin other_ymin other_xmax other_ymax
    expr {min($xmax, $other_xmax) - max($xmin, $other_xmin) > 0.001
          && min($ymax, $other_ymax) - max($ymin, $other_ymin) > 0.001}
}

# SUPPLY PINS AND OBSTRUCTIONS
set supply {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    dict set supply [$mterm getName] {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                dict lappend supply [$mterm getName] [microns_of $box]
            }
        }
    }
}
# The pad is drawn on the layer above the straps, and its cuts land on its
# own rail's straps alone, so an obstruction on either layer blocks it.
set pad_layer [[$db getTech] findLayer $::env(BUMP_PAD_LAYER)]
if {$pad_layer eq "NULL"} {
    puts "FAIL bump trial: no layer $::env(BUMP_PAD_LAYER)"
    exit 1
}
set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer || [$box getTechLayer] eq $pad_layer} {
        lappend obstructions [microns_of $box]
    }
}
puts "bump macro $::env(BUMP_MACRO): $width x $height um,\
    on $::env(BUMP_LAYER) [join [lmap net [dict keys $supply] {format "%s shapes %d" $net [llength [dict get $supply $net]]}] ", "],\
    obstructions [llength $obstructions]"

# PADS
# Each rail's pads sit on the bump pitch from its first site, wherever the
# pad centre lies on the macro.
set failures 0
set half [expr {$::env(BUMP_PAD) / 2.0}]
foreach {net x0 y0} $::env(BUMP_ORIGINS) {
    if {![dict exists $supply $net] || ![llength [dict get $supply $net]]} {
        puts "FAIL bump $net: no supply pin shapes on $::env(BUMP_LAYER)"
        incr failures
        continue
    }
    set pads 0
    set blocked {}
    set mixed {}
    for {set x $x0} {$x <= $width} {set x [expr {$x + $::env(BUMP_PITCH)}]} {
        for {set y $y0} {$y <= $height} {set y [expr {$y + $::env(BUMP_PITCH)}]} {
            incr pads
            set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            set under {}
            foreach other [dict keys $supply] {
                dict set under $other [llength [lmap box [dict get $supply $other] {
                    if {![overlaps $pad $box]} continue
                    set box
                }]]
            }
            set covering [llength [lmap box $obstructions {
                if {![overlaps $pad $box]} continue
                set box
            }]]
            set counts [join [lmap other [dict keys $under] {format "%s shapes %d" $other [dict get $under $other]}] ", "]
            if {$pads == 1} {
                puts "bump $net pad at ($x, $y): $counts, obstructions $covering"
            }
            if {$covering} {
                lappend blocked "($x, $y) with obstructions $covering"
            }
            if {![dict get $under $net]} {
                lappend mixed "($x, $y) with $counts"
            }
        }
    }
    if {!$pads} {
        puts "FAIL bump $net: no pad site on the macro"
        incr failures
        continue
    }
    foreach {check found text} [list obstructions $blocked "none under an obstruction" \
            nets $mixed "each over $net straps for its cuts"] {
        if {[llength $found]} {
            puts "FAIL bump $net $check: [llength $found] of $pads pads, first at [lindex $found 0]"
            incr failures
        } else {
            puts "PASS bump $net $check: $pads pads of $::env(BUMP_PAD) um, $text"
        }
    }
}
if {$failures} {
    puts "bump trial: $failures failed"
    exit 1
}
puts "bump trial: passed"
