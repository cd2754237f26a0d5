# ECO JUDGEMENT
# The worst setup and hold slack of one mode at one corner of a routed
# layout, read as sign-off reads it: in OpenROAD, sign-off's timer, in a
# session of its own, with the corner's parasitics in place before the mode's
# SDC, SIGNOFF_MODE set to the mode's name and the clocks propagated. The port
# budgets take their reference pin from the registers' clock arrivals at the
# moment the SDC is read, so the order counts. JUDGE_ORDER=sdc_first reads the
# SDC before the parasitics and without SIGNOFF_MODE, only to show that the
# ECO stage's agreement check fails on that order.
# Appends 'MODE CORNER setup PS' and 'MODE CORNER hold PS' to JUDGE_OUT.
foreach lib $::env(JUDGE_LIBS) {
    read_liberty $lib
}
foreach lef $::env(JUDGE_LEFS) {
    read_lef $lef
}
read_def $::env(JUDGE_DEF)

set order [expr {[info exists ::env(JUDGE_ORDER)] ? $::env(JUDGE_ORDER) : "parasitics_first"}]
set ::clock_tree_built 1
if {$order eq "parasitics_first"} {
    read_spef $::env(JUDGE_SPEF)
    set ::env(SIGNOFF_MODE) $::env(JUDGE_MODE)
    read_sdc $::env(JUDGE_SDC)
    set_propagated_clock [all_clocks]
    # Loads that the SDC sets are timed wrongly until the SPEF is read again.
    read_spef $::env(JUDGE_SPEF)
} elseif {$order eq "sdc_first"} {
    read_sdc $::env(JUDGE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(JUDGE_SPEF)
} else {
    error "eco_judge: JUDGE_ORDER must be parasitics_first or sdc_first, not $order"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $::env(JUDGE_OUT) a]
puts $handle [format "%s %s setup %.4f" $::env(JUDGE_MODE) $::env(JUDGE_CORNER) $setup]
puts $handle [format "%s %s hold %.4f" $::env(JUDGE_MODE) $::env(JUDGE_CORNER) $hold]
close $handle
puts [format "eco judge: %s %s setup %.2f ps, hold %.2f ps" $::env(JUDGE_MODE) $::env(JUDGE_CORNER) $setup $hold]
