# Times in ps, capacitance in fF.

# CLOCK
# One layout serves both speed grades: the specification's 937.5 ps and the
# 1.2 GHz grade's 833.3 ps. CLOCK_PERIOD_PS picks the grade, and the
# specification's period stands when it is not set.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clock_period $::env(CLOCK_PERIOD_PS)
} else {
    set clock_period 937.5
}
create_clock -name clk -period $clock_period [get_ports clk]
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
# Every port is registered inside the tile. The top's side of each boundary
# path is its clock-to-output and buffered wire to the farthest tile, or back
# to the register that takes a tile's output. Its wires do not scale with the
# period, so its budgets are the same at both grades: 600 ps into the tile and
# 520 ps out of it (specification, section Tile boundary budgets). The tile
# keeps the rest of the cycle for its own pin-to-register buffering.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {step_* act_data* wgt_data*}]
set data_outputs [get_ports {result_* nan_input acc_saturated}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 40 $data_inputs
set_output_delay {*}$outside -max 520 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset comes from the top's synchronizer, so it is an ordinary synchronous
# input here.
set_input_delay {*}$outside -max 600 [get_ports reset]
set_input_delay {*}$outside -min 40 [get_ports reset]

# SCAN ENABLE
# scan_en is static in function mode: the scan protocol changes it at least
# 1 ns after a test clock edge and at least 3.75 ns before the next one, and
# the shift mode times it at the 10 ns test period. Sign-off therefore holds
# it low here. The flow leaves it free so that the shift paths get hold
# repair, and gives its setup four clk cycles (3.33 ns at 833.3 ps, 3.75 ns at
# 937.5 ps), no more than the 3.75 ns that the protocol leaves it to settle.
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 40 [get_ports scan_en]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Four cycles of setup for the settling enable; hold stays at the launch edge.
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    set_multicycle_path 3 -hold -from [get_ports scan_en]
}

# SCAN PORTS
set_input_delay {*}$outside -max 600 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 520 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
