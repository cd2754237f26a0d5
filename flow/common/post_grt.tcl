# TIMING ON GLOBAL ROUTES
set timing_report $::env(REPORTS_DIR)/5_grt_timing.txt
source $::env(PROJECT_ROOT)/flow/common/timing_report.tcl
