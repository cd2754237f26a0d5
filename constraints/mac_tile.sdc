# Times in ps, capacitance in fF.

# CLOCK
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the tile. The top needs about 300 ps of
# buffered wire from the feeder to the farthest tile input, and again from the
# farthest tile output to the result register, on top of clock-to-output and
# setup there. The tile therefore gives 550 ps of each input and output path to
# the top and keeps about 360 ps for its own pin-to-register buffering.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {step_* act_data* wgt_data*}]
set data_outputs [get_ports {result_* nan_input acc_saturated}]
set_input_delay {*}$outside -max 550 $data_inputs
set_input_delay {*}$outside -min 40 $data_inputs
set_output_delay {*}$outside -max 550 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset comes from the top's synchronizer and scan_en from a test controller
# register, so both are ordinary synchronous inputs here.
set control_inputs [get_ports {reset scan_en}]
set_input_delay {*}$outside -max 550 $control_inputs
set_input_delay {*}$outside -min 40 $control_inputs

# SCAN PORTS
set_input_delay {*}$outside -max 550 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
