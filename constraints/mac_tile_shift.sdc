# Times in ps, capacitance in fF.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift and capture at the 10 ns test period. scan_en is left free, so
# both the shift paths through SI and the capture paths are timed, and so is
# the enable's own tree to every scan flop and lane clock gate. Function mode
# holds it low.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_inputs [get_ports {scan_in* reset step_* act_data* wgt_data*}]
set shift_outputs [get_ports {scan_out* result_* nan_input acc_saturated}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 40 $shift_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# The scan protocol changes scan_en at least 1 ns after a test clock edge and
# at least 3.75 ns ahead of the next one, so its tree must settle within
# 3.75 ns, the top's tree included.
set_input_delay {*}$outside -max 6250 [get_ports scan_en]
set_input_delay {*}$outside -min 1000 [get_ports scan_en]
