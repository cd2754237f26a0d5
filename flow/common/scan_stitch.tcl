# SCAN STITCH
# Chains are cut by x into equal parts, one for each scan_in/scan_out pair.
# Each part is walked up its west half and down its east half in serpentine
# bands, so that every chain starts and ends near the pin edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND_UM)]

proc scan_is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

proc scan_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_connected_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc scan_new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match "$::env(SCAN_FLOP)*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    error "scan stitch: $total scan flops for $chain_count chains"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set part [lrange $flops $first $last]

    # ORDER
    set middle [expr {[llength $part] / 2}]
    set order {}
    foreach half [list [lrange $part 0 [expr {$middle - 1}]] [lrange $part $middle end]] direction {up down} {
        set banded {}
        foreach flop $half {
            lassign $flop x y inst
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend banded [list $row $key $inst]
        }
        set banded [lsort -integer -index 1 $banded]
        if {$direction eq "up"} {
            set banded [lsort -integer -increasing -index 0 $banded]
        } else {
            set banded [lsort -integer -decreasing -index 0 $banded]
        }
        foreach item $banded {
            lappend order [lindex $item 2]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose QN would
    # then feed a port as well as the second stage.
    set end [lindex $order end]
    if {[string match $::env(SCAN_NOT_LAST) [$end getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![string match $::env(SCAN_NOT_LAST) [$candidate getName]]} {
                set order [lreplace $order $index $index]
                lappend order $candidate
                break
            }
        }
    }

    # HEAD
    set port_name "$::env(SCAN_IN_PORT)\[$chain\]"
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [scan_new_net $block $port_name]
        $bterm connect $net
    }
    set loads [scan_net_loads $net]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[scan_output $buffer] getNet]
    }

    # BODY
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [scan_new_net $block "scan_chain${chain}_$index"]
            $qn connect $net
        }
        incr index
    }

    # TAIL
    # The last QN drives the scan_out port through the port buffer. What drove
    # that buffer before (a tie cell from the RTL) is removed.
    set port_name "$::env(SCAN_OUT_PORT)\[$chain\]"
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    set out_net [$bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [scan_new_net $block $port_name]
        $bterm connect $out_net
    }
    set driver [scan_net_driver $out_net]
    if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer$chain"]
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [scan_output $buffer] connect $out_net
    }
    foreach iterm [$buffer getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {$old_net eq "NULL" || [llength [scan_net_loads $old_net]] || [llength [$old_net getBTerms]]} {
            continue
        }
        set old_driver [scan_net_driver $old_net]
        if {$old_driver ne "NULL" && ![llength [scan_connected_inputs [$old_driver getInst]]]} {
            odb::dbInst_destroy [$old_driver getInst]
        }
        odb::dbNet_destroy $old_net
    }
    global_connect
    puts "scan stitch: chain $chain has [llength $order] flops, last [[lindex $order end] getName]"
}
