# INSERTION AND SKEW
# The caller sets clock_report to the file name. Both corners are written: the
# insertion budget applies at the slow one, and hold is judged at the fast one.
set handle [open $clock_report w]
foreach scene {slow fast} {
    puts $handle "corner $scene"
    with_output_to_variable latency [list report_clock_latency -scenes $scene -digits 1]
    with_output_to_variable setup_skew [list report_clock_skew -scenes $scene -digits 1]
    with_output_to_variable hold_skew [list report_clock_skew -hold -scenes $scene -digits 1]
    puts $handle [string trim "$latency\n$setup_skew\n$hold_skew"]
}

# TREE CELLS
set tree_cells 0
set tree_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr tree_cells
        dict incr tree_masters [[$inst getMaster] getName]
    }
}
puts $handle "tree buffers $tree_cells"
dict for {master count} $tree_masters {
    puts $handle "  $master $count"
}

# CLOCK NETWORK POWER
# The slow corner with the timer's default activity: the clock group does not
# depend on the data, so it compares trees, not the sign-off figure.
with_output_to_variable power [list report_power -scene slow -digits 3]
puts $handle [string trim $power]
close $handle

set handle [open $clock_report]
puts [read $handle]
close $handle

