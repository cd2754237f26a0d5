# SLACK SUMMARY
# The caller sets timing_report to the file name. The worst slacks cover both
# corners, and the path lists give setup at the slow corner and hold at the
# fast one.
set handle [open $timing_report w]
foreach check {max min} {
    with_output_to_variable worst [list report_worst_slack -$check -digits 1]
    with_output_to_variable total [list report_tns -$check -digits 1]
    puts $handle "$check: [string trim $worst], [string trim $total]"
}
with_output_to_variable setup_paths [list report_checks -scenes slow -path_delay max -format end -group_path_count 10 -digits 1]
with_output_to_variable hold_paths [list report_checks -scenes fast -path_delay min -format end -group_path_count 10 -digits 1]
with_output_to_variable worst_path [list report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1]
puts $handle "$setup_paths\n$hold_paths\n$worst_path"
close $handle
puts "timing: [exec head -2 $timing_report]"
