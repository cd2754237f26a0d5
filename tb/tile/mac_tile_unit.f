rtl/mac_pkg.sv
sim/ICGx2_ASAP7_75t_L.v
rtl/mac_clock_gate.sv
rtl/mac_prefix_adder.sv
rtl/mac_lane.sv
rtl/mac_drain.sv
rtl/mac_tile.sv
tb/tile/mac_tile_unit_tb.sv
