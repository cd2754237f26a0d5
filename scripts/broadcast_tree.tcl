set failed 0

proc verdict {pass name text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        verdict 0 "broadcast tree" "cannot read $what '$path'"
        exit 1
    }
}

# LAYOUT AND PARASITICS
foreach library $::env(BROADCAST_LIBS) {
    require_file $library "Liberty file"
    read_liberty $library
}
require_file $::env(BROADCAST_DB) "routed database"
read_db $::env(BROADCAST_DB)
require_file $::env(BROADCAST_SPEF) SPEF
read_spef $::env(BROADCAST_SPEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GROUPS
# Each group names its source registers or ports by a pattern on the
# instance or port name. A group with a gate goes on through the one gate
# that all its registers feed. From release 2.0 synthesis folds the restart
# term into each accumulator bit's own gates, so no single gate carries it
# and its four registers are reported as trees of their own.
switch [$block getName] {
    mac_engine {
        set groups {
            feed_wgt   {inst {^u_feeder\.feed_wgt\[\d+\]\$} 0}
            feed_mode  {inst {^u_feeder\.feed_mode\$} 0}
            feed_clear {inst {^u_feeder\.feed_clear\$} 0}
        }
    }
    mac_tile {
        set groups {
            wgt_data       {port {^wgt_data\[\d+\]$} 0}
            step_mode      {port {^step_mode$} 0}
            step_clear     {port {^step_clear$} 0}
            decode_mode    {inst {^stage_mode\[3\]\$} 0}
            addend_mode    {inst {^stage_mode\[7\]\$} 0}
            restart        {inst {^(stage_first\[8\]|stage_clear\[8\]|stage_mode\[8\]|last_mode)\$} 0}
        }
    }
    default {
        verdict 0 "broadcast tree" "no groups for block [$block getName]"
        exit 1
    }
}

# TREE WALK
# Buffers and inverters are the tree. Any other cell, a macro pin or a port
# ends a branch as a sink.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc plain {name} {
    string map {\\ {}} $name
}

proc wire_capacitance {net} {
    with_output_to_variable text { report_net [$net getName] }
    if {![regexp {Wire capacitance: *([-0-9.eE]+)(?:-([-0-9.eE]+))?} $text -> low high]} {
        verdict 0 "broadcast tree" "no wire capacitance for [$net getName]"
        exit 1
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Returns the nets, repeaters, wire length in um, wire capacitance in fF and
# the sinks as {name pin master level instance}.
proc walk {net} {
    global dbu
    set nets 0
    set repeaters 0
    set length 0
    set capacitance 0.0
    set sinks {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
        set capacitance [expr {$capacitance + [wire_capacitance $net]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                incr repeaters
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$level + 1}]]
                }
            } else {
                lappend sinks [list [plain [$inst getName]] [[$iterm getMTerm] getName] \
                    [[$inst getMaster] getName] $level $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list [plain [$bterm getName]] port port $level NULL]
            }
        }
    }
    return [list $nets $repeaters [expr {double($length) / $dbu}] $capacitance $sinks]
}

proc sink_kind {sink} {
    lassign $sink name pin master
    if {$master eq "port"} {
        return "output port"
    } elseif {$pin eq "SI"} {
        return "scan input"
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        return "flop $pin"
    } elseif {[regexp {^(fakeram|mac_)} $master]} {
        return "$master pin"
    }
    return "logic input"
}

# REPORT
proc report {group sources} {
    set nets 0
    set repeaters 0
    set length 0.0
    set capacitance 0.0
    set longest 0.0
    set fanouts {}
    set kinds [dict create]
    foreach {source net} $sources {
        lassign [walk $net] tree_nets tree_repeaters tree_length tree_capacitance sinks
        incr nets $tree_nets
        incr repeaters $tree_repeaters
        set length [expr {$length + $tree_length}]
        set capacitance [expr {$capacitance + $tree_capacitance}]
        set longest [expr {max($longest, $tree_length)}]
        lappend fanouts [llength $sinks]
        foreach sink $sinks {
            dict lappend kinds [sink_kind $sink] [lindex $sink 3]
        }
    }
    set fanouts [lsort -integer $fanouts]
    set kind_text {}
    dict for {kind levels} $kinds {
        set levels [lsort -integer $levels]
        lappend kind_text "[llength $levels] $kind at levels [lindex $levels 0] to [lindex $levels end]"
    }
    puts [format "TREE %s: %d sources, %d nets, %d repeaters, %d to %d sinks per source (%s), wire %.1f um (longest tree %.1f um), wire capacitance %.1f fF" \
        $group [expr {[llength $sources] / 2}] $nets $repeaters [lindex $fanouts 0] [lindex $fanouts end] \
        [join $kind_text ", "] $length $longest $capacitance]
}

# A gate after the restart term with this many sinks is one of its branches.
set branch_sinks 16

dict for {group definition} $groups {
    lassign $definition kind pattern through
    set sources {}
    if {$kind eq "port"} {
        foreach bterm [$block getBTerms] {
            if {[regexp $pattern [plain [$bterm getName]]]} {
                lappend sources [plain [$bterm getName]] [$bterm getNet]
            }
        }
    } else {
        foreach inst [$block getInsts] {
            if {[regexp $pattern [plain [$inst getName]]]} {
                lappend sources [plain [$inst getName]] [output_net $inst]
            }
        }
    }
    if {![llength $sources]} {
        verdict 0 "broadcast tree" "no source of $group matches $pattern"
        continue
    }
    report $group $sources

    # The gate that every source reaches, and its own tree.
    if {$through} {
        set common {}
        set first 1
        foreach {source net} $sources {
            set gates {}
            foreach sink [lindex [walk $net] 4] {
                if {[sink_kind $sink] eq "logic input"} {
                    lappend gates [lindex $sink 4]
                }
            }
            if {$first} {
                set common [lsort -unique $gates]
                set first 0
            } else {
                set kept {}
                foreach gate $common {
                    if {$gate in $gates} {
                        lappend kept $gate
                    }
                }
                set common $kept
            }
        }
        if {[llength $common] != 1} {
            verdict 0 "broadcast tree" "$group: [llength $common] gates are fed by every source"
            continue
        }
        set gate [lindex $common 0]
        set gate_name [plain [$gate getName]]
        puts "GATE $group: $gate_name ([[$gate getMaster] getName])"
        report "$group gate" [list $gate_name [output_net $gate]]

        # Synthesis may merge the term into other signals, which fan out again.
        foreach sink [lindex [walk [output_net $gate]] 4] {
            if {[sink_kind $sink] ne "logic input"} {
                continue
            }
            set net [output_net [lindex $sink 4]]
            if {$net ne "NULL" && [llength [lindex [walk $net] 4]] >= $branch_sinks} {
                puts "BRANCH $group: [lindex $sink 0] ([lindex $sink 2])"
                report "$group branch" [list [lindex $sink 0] $net]
            }
        }
    }
}

exit $failed
