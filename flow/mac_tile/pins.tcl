# PIN ORDER
# All ports sit on the south edge, which faces the top's spine. From west to
# east: scan inputs, then the weights spread evenly with the activations, step
# tags, clock, reset and scan enable gathered at the middle, then the results
# together at the east end, where the top collects them, and the scan outputs.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc tile_ports {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

set west [tile_ports $block {scan_in*}]
set weights [tile_ports $block {wgt_data*}]
set middle [concat \
    [tile_ports $block {step_*}] \
    [lrange [tile_ports $block {act_data*}] 0 7] \
    [tile_ports $block reset] \
    [tile_ports $block clk] \
    [tile_ports $block scan_en] \
    [lrange [tile_ports $block {act_data*}] 8 end]]
set east [concat \
    [tile_ports $block {result_valid}] \
    [tile_ports $block {result_first}] \
    [tile_ports $block {result_last}] \
    [tile_ports $block {result_mode}] \
    [tile_ports $block {result_data*}] \
    [tile_ports $block {result_saturated}] \
    [tile_ports $block {acc_saturated}] \
    [tile_ports $block {nan_input}] \
    [tile_ports $block {scan_out*}]]

# Weights fill the west three quarters of the edge, split around the middle
# group, so each lane's weight bits stay near that lane's logic.
set west_weights [lrange $weights 0 [expr {[llength $weights] / 2 - 1}]]
set east_weights [lrange $weights [expr {[llength $weights] / 2}] end]
set ordered [concat $west $west_weights $middle $east_weights $east]

set all_ports [tile_ports $block *]
if {[llength $ordered] != [llength $all_ports] || [llength [lsort -unique $ordered]] != [llength $all_ports]} {
    error "pins: [llength $ordered] ordered ports against [llength $all_ports] in the design"
}

# PLACEMENT
# Even slots take M3 and odd slots M5, each snapped to its own track grid.
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_width [expr {[ord::dbu_to_microns [$die xMax]] - $die_left}]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set margin $::env(TILE_PIN_MARGIN_UM)
set pitch [expr {($die_width - 2 * $margin) / ([llength $ordered] - 1)}]
set layers {M3 M5}
set pin_depth 0.288

set slot 0
foreach name $ordered {
    set layer_name [lindex $layers [expr {$slot % 2}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set track_origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set x [expr {$die_left + $margin + $slot * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    set width [ord::dbu_to_microns [$layer getWidth]]
    place_pin -pin_name $name -layer $layer_name \
        -location [list $x [expr {$die_bottom + $pin_depth / 2}]] \
        -pin_size [list $width $pin_depth]
    incr slot
}
puts "pins: [llength $ordered] ports on the south edge at [format %.3f $pitch] um"
