# CLOCK ARRIVAL BY SINK GROUP
# The caller sets groups_report to the file name. Late arrivals are the slow
# corner's and early ones the fast corner's, with derates. The tiles' own
# flops are clocked their view's clock tree delay after the tile's pin, which
# report_clock_latency adds with -include_internal_latency. The top's flops
# are split at the middle of the die, as their two trees are.
set block [ord::get_db_block]
set half_x [expr {[[$block getDieArea] xMax] / 2}]
set groups [dict create tile_pins {} top_west {} top_east {} sram_pins {} pclk_flops {}]
foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {$reference eq "mac_tile"} {
        dict lappend groups tile_pins $pin
    } elseif {[string match fakeram* $reference]} {
        dict lappend groups sram_pins $pin
    } elseif {$clock eq "pclk"} {
        dict lappend groups pclk_flops $pin
    } elseif {[lindex [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 0] < $half_x} {
        dict lappend groups top_west $pin
    } else {
        dict lappend groups top_east $pin
    }
}

set handle [open $groups_report w]
puts $handle [format "%-12s %6s %8s %8s %8s %8s %8s" group pins late_min late_mean late_max early_min spread]
dict for {group pins} $groups {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        puts $handle [format "%-12s %6d" $group 0]
        continue
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $handle [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $late] \
        $late_min $late_mean $late_max [tcl::mathfunc::min {*}$early] [expr {$late_max - $late_min}]]
}
foreach scene {slow fast} {
    with_output_to_variable latency [list report_clock_latency -clocks clk -scenes $scene -include_internal_latency -digits 1]
    with_output_to_variable skew [list report_clock_skew -clocks clk -scenes $scene -include_internal_latency -digits 1]
    puts $handle "corner $scene, with the tiles' own trees\n[string trim $latency]\n[string trim $skew]"
}
close $handle

set handle [open $groups_report]
puts [read $handle]
close $handle
