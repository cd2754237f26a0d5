# SPARE CELL LIST
# One line for each spare cell of the routed database: its cluster, the clock
# of the cluster's flop, which a change made in metal would use, where it
# stands, whether a metal-only change has used it, and whether it is still
# dont_touch. Every unused spare gate, tie cell and tie net must be, so that
# no repair has moved or resized it. A used spare has left its ties and may
# have lost dont_touch.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_used {inst kind} {
    if {[string match tie* $kind]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SI SE} && ![tied $iterm]} {
            return 1
        }
    }
    return 0
}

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
    set used [spare_used $inst $kind]
    lappend spares [list $inst $region $cluster $kind $used]
    if {$kind ne "flop" && !$used && ![$inst isDoNotTouch]} {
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
puts $out "instance,cell,kind,region,cluster,clock,x_um,y_um,orientation,used,dont_touch"
set used_count 0
foreach spare [lsort -dictionary -index 0 [lmap spare $spares {list [[lindex $spare 0] getName] {*}$spare}]] {
    lassign $spare name inst region cluster kind used
    incr used_count $used
    if {![dict exists $clocks $region$cluster]} {
        error "spare list: cluster $region $cluster has no flop"
    }
    lassign [$inst getLocation] x y
    puts $out [join [list $name [[$inst getMaster] getName] $kind $region $cluster [dict get $clocks $region$cluster] \
        [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] \
        [expr {$used ? "yes" : "no"}] [expr {[$inst isDoNotTouch] ? "yes" : "no"}]] ,]
}
close $out
puts "spare list: [llength $spares] cells in [dict size $clocks] clusters, $used_count used"
