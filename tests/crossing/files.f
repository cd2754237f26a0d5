rtl/mac_pkg.sv
tests/crossing/mac_sync_late.sv
rtl/mac_clock_gate.sv
rtl/mac_sram_256x128.sv
rtl/mac_sram_256x32.sv
rtl/mac_prefix_adder.sv
rtl/mac_lane.sv
rtl/mac_drain.sv
rtl/mac_tile.sv
rtl/mac_load.sv
rtl/mac_cmd.sv
rtl/mac_feeder.sv
rtl/mac_result.sv
rtl/mac_regs.sv
rtl/mac_engine.sv
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/ICGx2_ASAP7_75t_L.v
sim/ICGx5_ASAP7_75t_L.v
tests/crossing/crossing_probes.sv
tests/crossing/mac_engine_crossing_tb.sv
