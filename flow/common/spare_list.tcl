# SPARE CELL LIST
# One line for each spare cell of the routed database: its cluster, the clock
# of the cluster's flop, which a change made in metal would use, where it
# stands, and whether it is still dont_touch. Every spare gate, tie cell and
# tie net must be, so that no repair has moved or resized it.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

proc spare_clock {net} {
    for {set hop 0} {$hop < 40 && $net ne "NULL"} {incr hop} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    error "spare list: no clock port behind [$net getName]"
}

set spares {}
set clocks {}
set loose {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> region cluster kind]} {
        continue
    }
    lappend spares [list $inst $region $cluster $kind]
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
    if {[string match tie* $kind]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch])} {
                lappend loose "the net of [$inst getName]"
            }
        }
    }
    if {$kind eq "flop"} {
        dict set clocks $region$cluster [spare_clock [[$inst findITerm CLK] getNet]]
    }
}
if {![llength $spares]} {
    puts "FAIL spare list: no spare cells in $::env(SPARE_DB)"
    exit 1
}
if {[llength $loose]} {
    puts "FAIL spare list: not dont_touch: [join [lrange $loose 0 4] {, }]"
    exit 1
}

set out [open $::env(SPARE_LIST) w]
puts $out "instance,cell,kind,region,cluster,clock,x_um,y_um,orientation,dont_touch"
foreach spare [lsort -dictionary -index 0 [lmap spare $spares {list [[lindex $spare 0] getName] {*}$spare}]] {
    lassign $spare name inst region cluster kind
    if {![dict exists $clocks $region$cluster]} {
        error "spare list: cluster $region $cluster has no flop"
    }
    lassign [$inst getLocation] x y
    puts $out [join [list $name [[$inst getMaster] getName] $kind $region $cluster [dict get $clocks $region$cluster] \
        [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] \
        [expr {[$inst isDoNotTouch] ? "yes" : "no"}]] ,]
}
close $out
puts "spare list: [llength $spares] cells in [dict size $clocks] clusters"
