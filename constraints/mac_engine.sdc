# Times in ps, capacitance in fF.

# CLOCKS
# One layout serves both speed grades: the specification's 937.5 ps and the
# 1.2 GHz grade's 833.3 ps. CLOCK_PERIOD_PS picks the grade, and the
# specification's period stands when it is not set.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clock_period $::env(CLOCK_PERIOD_PS)
} else {
    set clock_period 937.5
}
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the
# characterized cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Sign-off holds both scan enables low in function mode. The flow leaves them
# free, so that it repairs the shift paths as well.
set signoff [info exists ::env(SIGNOFF_MODE)]
if {$signoff} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set load_inputs [get_ports {act_tdata* act_tvalid act_tlast act_tdest wgt_tdata* wgt_tvalid wgt_tlast wgt_tdest}]
set load_outputs [get_ports {act_tready wgt_tready}]
set_input_delay {*}$outside -max 420 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 420 $load_outputs
set_output_delay {*}$outside -min 0 $load_outputs

set_input_delay {*}$outside -max 375 [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$outside -max 375 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

set_output_delay {*}$outside -max 470 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST PORTS
# Chains 0 to 15 shift on clk and chain 16 on pclk. The scan ports are used
# only while shifting, which the shift mode times at its own period, so here
# they get a token budget.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 100 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 100 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

if {!$signoff} {
    set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
    # The enables are static while pclk runs in function mode, and change only
    # under the slow test clocks, so they get a bound into pclk instead of the
    # clk to pclk edge relation.
    set_max_delay $clock_period -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
    # Static enables have no hold relation to pclk.
    set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
    # scan_en reaches every flop and tile, and it settles over several clk
    # cycles between shift and capture, so its setup gets four cycles. The
    # hold check stays at the launch edge.
    set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]
}

# ASYNCHRONOUS RESETS
# rst_n and presetn enter through two-flop synchronizers. Each gets a zero
# delay on its own domain's clock only so that the timer starts paths there,
# and the bound below replaces the clock relation.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# The synchronizer's first stage needs only a bounded delay from the pin.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset pin has no launching clock to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Status bits, sticky flags and the clear acknowledge enter pclk only through
# two-flop synchronizers, so their first stage needs a bounded delay instead of
# a check against an unrelated clock. The bound is one clk period of the grade,
# because QUEUE_COUNT changes one bit per clk cycle and stays coherent only
# while its two bits reach the first stage within one period of each other.
set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*}]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_sync_first
# A synchronizer's first stage may go metastable, so hold is not checked there.
set_false_path -hold -from [get_clocks clk] -to $pclk_sync_first

# The flag clear request enters clk through a synchronizer of its own.
set clk_sync_first [get_cells -hierarchical *u_request_sync*stage1*]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_sync_first
# As above, hold is not checked into a synchronizer's first stage.
set_false_path -hold -from [get_clocks pclk] -to $clk_sync_first

# The clear mask is held stable while the request is high and is sampled only
# on the synchronized request's rising edge, two or more clk cycles later.
set clear_mask [get_cells -hierarchical *u_regs*clear_mask*]
set_max_delay $clock_period -ignore_clock_latency -from $clear_mask -to [get_clocks clk]
# The mask is stable long before it is sampled, so hold does not apply.
set_false_path -hold -from $clear_mask -to [get_clocks clk]
