# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the
# register-level equivalence and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
