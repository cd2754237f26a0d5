# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/mac_engine/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    global report
    puts "eco1: $text"
    puts $report $text
}

# QUERIES
# Registers keep their RTL names with a suffix from synthesis, such as
# u_regs.status_q[2]$_DFF_P_. Every query must match exactly one object.
proc plain_name {name} {
    return [string map {"\\" ""} $name]
}

proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set plain [plain_name [$inst getName]]
        if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[plain_name [$inst getName]] has no pin $name"
    }
    return $iterm
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is not connected"
    }
    return $net
}

# The flops have only a QN output, so a register's net carries its complement.
proc register_complement {name} {
    set inst [register $name]
    if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
        error "$name has a Q output; the script expects QN only"
    }
    return [net_of [pin $inst QN]]
}

# An input port reaches the logic through one buffer, and the new cells load
# the buffer's output, so the port's own load is unchanged.
proc port_buffered {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "port $name does not drive a single buffer"
    }
    return [net_of [pin [[lindex $loads 0] getInst] Y]]
}

proc is_input {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT"}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[is_input $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A net and every net that buffers copy it to.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [loads_of $net] {
        set master [[$iterm getInst] getMaster]
        if {[string match "BUF*" [$master getName]]} {
            lappend nets {*}[buffered_nets [net_of [pin [$iterm getInst] Y]]]
        }
    }
    return $nets
}

# TIMING BEFORE
# The flow's own extraction of the start layout, read for each corner.
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

set endpoints {
    u_regs.status_q[2] D
    u_regs.status_q[3] D
    u_regs.prdata[0] D
    u_regs.prdata[1] D
    u_regs.prdata[2] D
}

proc timing_lines {stage} {
    global endpoints
    foreach {name pin_name} $endpoints {
        set pin [sta::find_pin "[[register $name] getName]/$pin_name"]
        note [format "%s: %-22s setup slow %.1f ps, hold fast %.1f ps" $stage "$name/$pin_name" \
            [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack] \
            [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]]
    }
    note [format "%s: design setup %.1f ps, hold %.1f ps" $stage [worst_slack -max] [worst_slack -min]]
}

extract_corners eco1_start
timing_lines before

# START STATE
# Places of every cell, so that the script can prove that only its own cells
# were placed, and each net's pins, so that changed nets lose their wires.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[$iterm getInst] [[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set pins_before [net_pins $block]
global_route -start_incremental

# NEW CELLS AND NETS
set added {}
proc add_cell {name master inputs output} {
    global db block added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin_name net} $inputs {
        [pin $inst $pin_name] connect $net
    }
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType SIGNAL
    [pin $inst $output] connect $net
    lappend added $inst
    return $net
}

proc move_load {iterm net} {
    set old [net_of $iterm]
    $iterm disconnect
    $iterm connect $net
    note "rewired [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
    return $old
}

# LOGIC INPUT OF A REGISTER
# The pin that the register's new logic must drive: its D pin, or the input
# of the buffers that serve the D pin alone.
proc logic_input {name} {
    set load [pin [register $name] D]
    while {1} {
        set net [net_of $load]
        set driver ""
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] \
                || [llength [loads_of $net]] != 1} {
            return $load
        }
        set load [pin $driver A]
    }
}

# The complement of a net: an inverter that synthesis already has on it or
# on its buffers, else a new one.
proc complement_of {net name} {
    foreach buffered [buffered_nets $net] {
        foreach iterm [loads_of $buffered] {
            if {[string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
                return [net_of [pin [$iterm getInst] Y]]
            }
        }
    }
    return [add_cell $name INVx1_ASAP7_75t_L [list A $net] Y]
}

# STATUS_Q[3:2] ON THE CLK SIDE
# The register's bits c3 and c2 take the queue's code, which follows the
# valid bits t3 and t2 (00, 01, 11) one bit per cycle, as in the RTL for
# every value of the four bits:
#   c2 = t2 & ~(c3 & ~c2 & ~t3)
#   c3 = (t3 & ~(~c3 & ~c2 & t2)) | (c3 & c2 & ~t3 & ~t2)
# The flops give QN, so their nets carry ~c and ~t.
set valid0_n [register_complement u_cmd.queue_valid[0]]
set valid1_n [register_complement u_cmd.queue_valid[1]]
set code3_n [register_complement u_regs.status_q[3]]
set code2_n [register_complement u_regs.status_q[2]]
set valid0 [complement_of $valid0_n eco1_queue_valid0]
set valid1 [complement_of $valid1_n eco1_queue_valid1]

set code3 [add_cell eco1_code3 INVx1_ASAP7_75t_L [list A $code3_n] Y]
set hold2 [add_cell eco1_code2_hold AND3x1_ASAP7_75t_L [list A $code3 B $code2_n C $valid1_n] Y]
set next2 [add_cell eco1_code2 NOR2x1_ASAP7_75t_L [list A $valid0_n B $hold2] Y]
set fill_n [add_cell eco1_code3_fill_n NAND3x1_ASAP7_75t_L [list A $code3_n B $code2_n C $valid0] Y]
set both [add_cell eco1_code_both NOR2x1_ASAP7_75t_L [list A $code3_n B $code2_n] Y]
set drop [add_cell eco1_code3_drop AND3x1_ASAP7_75t_L [list A $both B $valid1_n C $valid0_n] Y]
set next3 [add_cell eco1_code3_next AO21x1_ASAP7_75t_L [list A1 $valid1 A2 $fill_n B $drop] Y]

set dropped {}
lappend dropped [move_load [logic_input u_regs.status_q[2]] $next2]
lappend dropped [move_load [logic_input u_regs.status_q[3]] $next3]

# STATUS BIT 2 ON THE PCLK SIDE
# The read logic takes ~(s2 & ~s3) = QN2 | s3 in place of QN2. The scan-in
# load of QN2 stays on the flop.
set stage2_bit2 [register_complement u_regs.u_status_sync.stage2[2]]
set stage2_bit3 [register_complement u_regs.u_status_sync.stage2[3]]
set read_loads {}
foreach iterm [loads_of $stage2_bit2] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
        lappend read_loads $iterm
    }
}
if {[llength $read_loads] == 0} {
    error "no read logic on u_regs.u_status_sync.stage2[2]"
}
set status3 [add_cell eco1_status3 INVx1_ASAP7_75t_L [list A $stage2_bit3] Y]
set status2_read [add_cell eco1_status2 OR2x2_ASAP7_75t_L [list A $stage2_bit2 B $status3] Y]
foreach iterm $read_loads {
    move_load $iterm $status2_read
}

# ID VERSION
# prdata loads ID in the setup phase of a read of offset 0 outside reset:
# t = psel & (~penable | preset_delayed) & ~preset & ~pwrite & (paddr[11:2] == 0).
# Version 1 to 2 clears bit 0 and sets bit 1 when t holds, so the D pins of
# prdata[1:0] take D0 & ~t and D1 | t. Every other load is unchanged.
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    lappend address [port_buffered apb_paddr\[$bit\]]
}
set pwrite [port_buffered apb_pwrite]
set psel [port_buffered apb_psel]
set penable [port_buffered apb_penable]
set preset_delayed_n [register_complement u_regs.preset_delayed]
set preset_n [register_complement u_preset_sync.stage2]

set address_low [add_cell eco1_id_address_low OR4x1_ASAP7_75t_L \
    [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]] Y]
set address_mid [add_cell eco1_id_address_mid OR4x1_ASAP7_75t_L \
    [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]] Y]
set address_high [add_cell eco1_id_address_high OR3x1_ASAP7_75t_L \
    [list A [lindex $address 8] B [lindex $address 9] C $pwrite] Y]
set not_id_read [add_cell eco1_id_miss OR3x1_ASAP7_75t_L \
    [list A $address_low B $address_mid C $address_high] Y]
set phase [add_cell eco1_setup_phase NAND2x1_ASAP7_75t_L [list A $penable B $preset_delayed_n] Y]
set not_setup [add_cell eco1_setup_n NAND3x1_ASAP7_75t_L [list A $phase B $psel C $preset_n] Y]
set id_load_n [add_cell eco1_id_load_n OR2x2_ASAP7_75t_L [list A $not_id_read B $not_setup] Y]
set id_load [add_cell eco1_id_load NOR2x1_ASAP7_75t_L [list A $not_id_read B $not_setup] Y]

set prdata0_d [pin [register u_regs.prdata[0]] D]
set prdata1_d [pin [register u_regs.prdata[1]] D]
set prdata0_old [net_of $prdata0_d]
set prdata1_old [net_of $prdata1_d]
move_load $prdata0_d [add_cell eco1_id_bit0 AND2x2_ASAP7_75t_L [list A $prdata0_old B $id_load_n] Y]
move_load $prdata1_d [add_cell eco1_id_bit1 OR2x2_ASAP7_75t_L [list A $prdata1_old B $id_load] Y]

# DEAD LOGIC
# Cells whose output no longer reaches a load are removed, starting from the
# net that status_q[2] left, and the sweep follows their inputs.
set removed {}
while {[llength $dropped] > 0} {
    set net [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![is_input $iterm]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[is_input $iterm] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend inputs [$iterm getNet]
        }
    }
    note "removed [$driver getName] ([[$driver getMaster] getName]), output [$net getName] has no load"
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend dropped {*}$inputs
}

# PLACEMENT
# Each new cell starts at the centre of the cells it connects to, and the
# detailed placer moves it to free sites nearby while every other cell is
# locked. A cell that connects only to new cells waits for them.
set unplaced $added
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [lsearch -exact $unplaced $other_inst] >= 0} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "new cells with no placed neighbour: [llength $waiting]"
    }
    set unplaced $waiting
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        note "start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    note [format "added %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# WIRES OF CHANGED NETS
set pins_after [net_pins $block]
set rerouted 0
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
note "[llength $added] cells added, [llength $removed] removed, $rerouted nets to route"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}

# TIMING AFTER
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
timing_lines after
close $report
puts "eco1: done"
