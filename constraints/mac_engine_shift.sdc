# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
# Scan shift and capture at the 10 ns test period. scan_en is left free, so
# that both the shift paths and the capture paths are timed, and the enable's
# own tree to every flop, clock gate and tile as well. Function mode holds it
# low.
# Test mode keeps the SRAMs neither read nor written while patterns shift.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set clk_inputs [get_ports {act_tdata* act_tvalid act_tlast act_tdest wgt_tdata* wgt_tvalid wgt_tlast wgt_tdest cmd_data* cmd_valid}]
set clk_outputs [get_ports {act_tready wgt_tready cmd_ready res_*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# The scan protocol changes scan_en at least 1 ns after an edge of either test
# clock and at least 3.75 ns ahead of the next one (integration notes, section
# Scan), so its tree must settle within 3.75 ns.
set_input_delay {*}$outside -max 6250 [get_ports scan_en]
set_input_delay {*}$outside -min 1000 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 6250 [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside -min 1000 [get_ports scan_en] -add_delay

set pclk_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* scan_in[16]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb_outside -max 5000 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 5000 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# ASYNCHRONOUS RESETS
# The crossing bounds are one function-mode clk period of the speed grade, as
# in the function mode's constraints.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set function_period $::env(CLOCK_PERIOD_PS)
} else {
    set function_period 937.5
}

# rst_n and presetn enter through two-flop synchronizers. Each gets a zero
# delay on its own domain's clock only so that the timer starts paths there,
# and the bound below replaces the clock relation.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# The synchronizer's first stage needs only a bounded delay from the pin.
set_max_delay $function_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset pin has no launching clock to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Status bits, sticky flags and the clear acknowledge enter pclk only through
# two-flop synchronizers, so their first stage needs a bounded delay instead of
# a check against an unrelated clock.
# The bounds start at the registers, so that scan_en, which reaches the same
# flops, keeps the test period.
set pclk_sync_first [get_cells -hierarchical {*u_status_sync*stage1* *u_flags_sync*stage1* *u_ack_sync*stage1*}]
set_max_delay $function_period -ignore_clock_latency -from [all_registers -clock clk] -to $pclk_sync_first
# A synchronizer's first stage may go metastable, so hold is not checked there.
set_false_path -hold -from [all_registers -clock clk] -to $pclk_sync_first

# The flag clear request enters clk through a synchronizer of its own.
set clk_sync_first [get_cells -hierarchical *u_request_sync*stage1*]
set_max_delay $function_period -ignore_clock_latency -from [all_registers -clock pclk] -to $clk_sync_first
# As above, hold is not checked into a synchronizer's first stage.
set_false_path -hold -from [all_registers -clock pclk] -to $clk_sync_first

# The clear mask is held stable while the request is high and is sampled only
# on the synchronized request's rising edge, two or more clk cycles later.
set clear_mask [get_cells -hierarchical *u_regs*clear_mask*]
set_max_delay $function_period -ignore_clock_latency -from $clear_mask -to [get_clocks clk]
# The mask is stable long before it is sampled, so hold does not apply.
set_false_path -hold -from $clear_mask -to [get_clocks clk]
