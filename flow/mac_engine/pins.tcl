# PORT GROUPS
# Load and command ports enter on the west edge, results leave on the east
# edge beside the spine, APB and scan sit on the south edge under the SRAM
# column, and clk enters at the northeast corner. The handshakes and rst_n sit
# in the middle of their edge, because the synchronized reset gates every
# ready and valid output.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc ports_matching {block args} {
    set names {}
    foreach pattern $args {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

set west [ports_matching $block act_tdata* \
    act_tvalid act_tready act_tlast act_tdest rst_n cmd_valid cmd_ready cmd_data* \
    wgt_tvalid wgt_tready wgt_tlast wgt_tdest wgt_tdata*]
set results [ports_matching $block res_tdata*]
set east [concat [lrange $results 0 127] [ports_matching $block res_tvalid res_tlast res_tuser*] \
    [lrange $results 128 end]]
set south [ports_matching $block presetn pclk apb_* scan_en scan_mode scan_in* scan_out*]
set north [ports_matching $block clk]

set placed [concat $west $east $south $north]
set all_ports [ports_matching $block *]
if {[llength $placed] != [llength $all_ports] || [llength [lsort -unique $placed]] != [llength $all_ports]} {
    error "pins: [llength $placed] ports in the groups against [llength $all_ports] in the design"
}

# EDGES
# Ports are spread evenly over a stretch of an edge, alternating between two
# layers and snapped to each layer's tracks. The SRAMs block M1 to M4 along
# the west edge, so the west ports use M6 alone.
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

proc place_edge {block tech ports edge from to layers} {
    set die [$block getDieArea]
    set die_lx [ord::dbu_to_microns [$die xMin]]
    set die_ly [ord::dbu_to_microns [$die yMin]]
    set die_ux [ord::dbu_to_microns [$die xMax]]
    set die_uy [ord::dbu_to_microns [$die yMax]]
    set pin_depth 0.288
    set pitch [expr {($to - $from) / max(1, [llength $ports] - 1)}]
    set slot 0
    foreach name $ports {
        set layer_name [lindex $layers [expr {$slot % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set width [ord::dbu_to_microns [$layer getWidth]]
        set along [expr {$from + $slot * $pitch}]
        if {$edge in {west east}} {
            lassign [$grid getGridPatternY 0] origin count step
        } else {
            lassign [$grid getGridPatternX 0] origin count step
        }
        set origin [ord::dbu_to_microns $origin]
        set step [ord::dbu_to_microns $step]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            west  { set location [list [expr {$die_lx + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_ux - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            south { set location [list $along [expr {$die_ly + $pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$die_uy - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr slot
    }
    puts "pins: [llength $ports] ports on the $edge edge from [format %.2f $from] to [format %.2f $to] um"
}

# WEST
# From north to south: activation data, the handshakes with rst_n and the
# commands, weight data, over the whole edge.
place_edge $block $tech [lreverse $west] west [expr {$die_ly + 4.0}] [expr {$die_uy - 4.0}] {M6}

# EAST
# Centred on the spine, where the result register sits, with the valid and
# its tags in the middle.
set spine_y [expr {($die_ly + $die_uy) / 2.0}]
set east_span [expr {0.4 * [llength $east]}]
place_edge $block $tech $east east [expr {$spine_y - $east_span / 2}] [expr {$spine_y + $east_span / 2}] {M4 M6}

# SOUTH
# Under the SRAM column, west of the first tile, where the APB registers are
# placed.
set act_w [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set wgt_w [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
set column_w [expr {$act_w + $::env(ENGINE_LOAD_CHANNEL) + 2 * $wgt_w + $::env(ENGINE_FEED_CHANNEL)}]
place_edge $block $tech $south south [expr {$die_lx + 3.0}] [expr {$die_lx + $column_w - 2.0}] {M5 M3}

# NORTH
# clk enters over the east channel, next to the northeast corner.
place_edge $block $tech $north north [expr {$die_ux - $::env(ENGINE_EAST_CHANNEL) / 2}] \
    [expr {$die_ux - $::env(ENGINE_EAST_CHANNEL) / 2}] {M5}
