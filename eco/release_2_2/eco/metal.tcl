# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/mac_engine/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    global report
    puts "eco2: $text"
    puts $report $text
}

# Registers keep their names from synthesis with escapes, such as
# u_regs.prdata\[6\]$_SDFFE_PP0P_, so names are compared without them.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    if {![info exists ::plain_insts]} {
        set ::plain_insts {}
        foreach candidate [$block getInsts] {
            set plain [string map {\\ ""} [$candidate getName]]
            if {$plain ne [$candidate getName]} {
                dict set ::plain_insts $plain $candidate
            }
        }
    }
    if {[dict exists $::plain_insts $name]} {
        return [dict get $::plain_insts $name]
    }
    error "no instance $name"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# NETS THAT THE CHANGE READS
# Release 2.1's routed top is rebuilt byte for byte, so its net names are
# stable. Each is checked against the driver that gives it its meaning, and
# the equivalence check proves the function.
set existing {
    _01823_         {u_result.res_tlast$_SDFF_PP0_ QN}
    _01822_         {u_result.valid_q$_SDFF_PP0_ QN}
    net9118         {load_slew9128 Y}
    net7811         {load_slew7821 Y}
    _06661_         {_11362_ Y}
    net186          {input186 Y}
    net6628         {load_slew6638 Y}
    _06513_         {_11214_ Y}
    _06518_         {_11219_ Y}
    _06526_         {_11227_ Y}
    net193          {input193 Y}
    _06532_         {_11233_ Y}
    _06553_         {_11254_ Y}
    scan_net_20203  {spare_registers_9_flop_0 QN}
    scan_net_20241  {spare_registers_11_flop_0 QN}
    scan_net_20260  {spare_registers_12_flop_0 QN}
    scan_net_20261  {spare_registers_12_flop_1 QN}
}

foreach {name driver} $existing {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    lassign $driver inst_name pin
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $inst_name && [[$iterm getMTerm] getName] eq $pin} {
            set found 1
        }
    }
    if {!$found} {
        error "net $name is not driven by $inst_name/$pin"
    }
}

set pwdata6 [[$block findBTerm {apb_pwdata[6]}] getNet]
if {[llength [$pwdata6 getITerms]] != 0} {
    error "apb_pwdata\[6\] already drives a cell"
}

# CONNECTIONS
# Cell, pin and net for every new connection. Nets named eco2_* are new and
# driven by the cell's output Y. The spare flops have only QN, so PASS_DONE
# is held inverted in spare_registers_9_flop_0 and its QN is the flag.
set connections {
    spare_spine_5_strong_0        A  _01823_
    spare_spine_5_strong_0        Y  eco2_last_n
    spare_spine_6_nor2_0          A  eco2_last_n
    spare_spine_6_nor2_0          B  _01822_
    spare_spine_6_nor2_0          Y  eco2_pass_end
    spare_spine_6_strong_0        A  eco2_pass_end
    spare_spine_6_strong_0        Y  eco2_pass_end_far

    spare_registers_9_orand_0     A1 net7811
    spare_registers_9_orand_0     A2 scan_net_20241
    spare_registers_9_orand_0     B  scan_net_20203
    spare_registers_9_orand_0     Y  eco2_flag_kept
    spare_registers_9_mux_0       A1 eco2_pass_end_far
    spare_registers_9_mux_0       A2 net9118
    spare_registers_9_mux_0       B1 eco2_flag_kept
    spare_registers_9_mux_0       B2 net9118
    spare_registers_9_mux_0       Y  eco2_flag_next
    spare_registers_9_inverter_0  A  eco2_flag_next
    spare_registers_9_inverter_0  Y  eco2_flag_next_n
    spare_registers_9_flop_0      D  eco2_flag_next_n

    spare_registers_12_flop_0     D  scan_net_20203
    spare_registers_12_flop_1     D  scan_net_20260

    spare_registers_11_buffer_0   A  apb_pwdata[6]
    spare_registers_11_buffer_0   Y  eco2_pwdata6
    spare_registers_11_nand3_0    A  _06661_
    spare_registers_11_nand3_0    B  eco2_pwdata6
    spare_registers_11_nand3_0    C  net186
    spare_registers_11_nand3_0    Y  eco2_mask_load_n
    spare_registers_11_orand_0    A1 _06661_
    spare_registers_11_orand_0    A2 scan_net_20241
    spare_registers_11_orand_0    B  eco2_mask_load_n
    spare_registers_11_orand_0    Y  eco2_mask_next_n
    spare_registers_11_inverter_0 A  eco2_mask_next_n
    spare_registers_11_inverter_0 Y  eco2_mask_next
    spare_registers_11_flop_0     D  eco2_mask_next

    spare_registers_11_nor3_0     A  net6628
    spare_registers_11_nor3_0     B  _06518_
    spare_registers_11_nor3_0     C  net193
    spare_registers_11_nor3_0     Y  eco2_flags_read
    spare_registers_11_andor_0    A1 eco2_flags_read
    spare_registers_11_andor_0    A2 scan_net_20261
    spare_registers_11_andor_0    B  _06553_
    spare_registers_11_andor_0    Y  eco2_prdata6_next
    u_regs.prdata\[6\]$_SDFFE_PP0P_ D eco2_prdata6_next

    spare_registers_10_nor2_0     A  _06526_
    spare_registers_10_nor2_0     B  net193
    spare_registers_10_nor2_0     Y  eco2_id_read
    spare_registers_10_andor_0    A1 _06513_
    spare_registers_10_andor_0    A2 eco2_id_read
    spare_registers_10_andor_0    B  _06532_
    spare_registers_10_andor_0    Y  eco2_prdata0_next
    u_regs.prdata\[0\]$_SDFFE_PP0P_ D eco2_prdata0_next
}

# Every spare gate used must have its whole function: no input may stay tied.
set used {}
foreach {inst_name pin net_name} $connections {
    set inst [find_inst [string map {\\ ""} $inst_name]]
    if {[lsearch -exact $used $inst] < 0} {
        lappend used $inst
    }
}
foreach inst $used {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set listed 0
        foreach {inst_name pin_name net_name} $connections {
            if {[find_inst [string map {\\ ""} $inst_name]] eq $inst && $pin_name eq $pin} {
                set listed 1
            }
        }
        if {!$listed && ![string match *SDFH* [[$inst getMaster] getName]]} {
            error "[$inst getName]/$pin would stay tied"
        }
    }
}

# TIMING BEFORE
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

set endpoints {
    spare_registers_9_flop_0
    spare_registers_12_flop_0
    spare_registers_12_flop_1
    spare_registers_11_flop_0
    u_regs.prdata[0]$_SDFFE_PP0P_
    u_regs.prdata[6]$_SDFFE_PP0P_
}

proc endpoint_line {stage name} {
    set pin [sta::find_pin "[[find_inst $name] getName]/D"]
    set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    set text "$stage: $name/D"
    foreach {kind path} [list "setup slow" $setup "hold fast" $hold] {
        if {$path eq ""} {
            append text ", $kind unconstrained"
        } else {
            append text [format ", %s %.1f ps from %s" $kind [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    note $text
}

proc timing_lines {stage} {
    global endpoints
    foreach name $endpoints {
        endpoint_line $stage $name
    }
    note [format "%s: design setup %.1f ps at slow, hold %.1f ps at fast" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

extract_corners eco2_start
timing_lines before

# START STATE
# Each cell's master, place and orientation, so that the script can show that
# no routing step changed a cell, and each net's pins, so that only changed
# nets lose their wires.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]

# DONT_TOUCH
# The used spares and the tie nets that they leave are released, since
# dont_touch refuses any change of their connections.
set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low_* [$net getName]] || \
                $net ne "NULL" && [string match spare_*_high_* [$net getName]]} {
            if {[lsearch -exact $tie_nets $net] < 0} {
                lappend tie_nets $net
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}
note "released [llength $used] cells and [llength $tie_nets] tie nets"

# EDIT
global_route -start_incremental

foreach {inst_name pin net_name} $connections {
    set inst [find_inst [string map {\\ ""} $inst_name]]
    set iterm [find_iterm $inst $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} {
            error "no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Every new net has exactly one driver and at least one load.
foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "net [$net getName] has $drivers drivers and $loads loads"
    }
}

# WIRES OF CHANGED NETS
set pins_after [net_pins $block]
set changed {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
}
note "[llength $changed] nets to route: [lsort $changed]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The tie nets keep the other spares, so they are held again.
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# CELLS AFTER ROUTING
set cells_after [cell_states $block]
set differences 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        note "cell $name removed"
        incr differences
    } elseif {[dict get $cells_after $name] ne $state} {
        note "cell $name changed: $state -> [dict get $cells_after $name]"
        incr differences
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        note "cell $name added"
        incr differences
    }
}
if {$differences > 0} {
    error "$differences cells added, removed, moved or resized"
}
note "cells: none added, removed, moved or resized ([dict size $cells_after] cells)"

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# TIMING AFTER
timing_lines after

# NEW PATHS
# Each new path with its stages: setup at the slow corner, hold at the fast.
proc pin_of {inst_name pin} {
    return [sta::find_pin "[[find_inst $inst_name] getName]/$pin"]
}

set paths {
    max slow u_result.res_tlast$_SDFF_PP0_ CLK spare_registers_9_flop_0 D
    max slow spare_registers_11_flop_0 CLK spare_registers_9_flop_0 D
    max slow spare_registers_9_flop_0 CLK spare_registers_12_flop_0 D
    max slow spare_registers_12_flop_1 CLK u_regs.prdata[6]$_SDFFE_PP0P_ D
    min fast spare_registers_12_flop_0 CLK spare_registers_12_flop_1 D
    min fast spare_registers_9_flop_0 CLK spare_registers_9_flop_0 D
    min fast spare_registers_12_flop_1 CLK u_regs.prdata[6]$_SDFFE_PP0P_ D
}
set path_report $::env(REPORTS_DIR)/eco2_paths.txt
file delete $path_report
foreach {delay corner from from_pin to to_pin} $paths {
    report_checks -from [pin_of $from $from_pin] -to [pin_of $to $to_pin] -path_delay $delay -corner $corner \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $path_report
}
foreach {delay corner to} {max slow spare_registers_11_flop_0 min fast spare_registers_11_flop_0 \
        min fast u_regs.prdata[0]$_SDFFE_PP0P_ min fast u_regs.prdata[6]$_SDFFE_PP0P_} {
    report_checks -to [pin_of $to D] -path_delay $delay -corner $corner \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $path_report
}
close $report
puts "eco2: done"
