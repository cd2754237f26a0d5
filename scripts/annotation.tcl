# UNANNOTATED DRIVERS
# The timer lists the drivers that the SPEF files leave out, among them the
# outputs that drive no net, such as the spare cells', which have no wire to
# annotate. The result is {drivers without parasitics, open outputs}.
proc unannotated_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        return -code error "no annotation count in: [string range $annotation 0 200]"
    }
    set names {}
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[string match "Found *" $line]} {
            set listing [regexp {^Found \d+ unannotated drivers} $line]
        } elseif {$listing && [string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {[llength $names] != $listed} {
        return -code error "$listed unannotated drivers counted, [llength $names] listed"
    }
    set unannotated 0
    set open 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            return -code error "unannotated driver $name is no pin"
        }
        if {[llength [get_nets -quiet -of_objects $pin]]} {
            incr unannotated
        } else {
            incr open
        }
    }
    return [list $unannotated $open]
}
