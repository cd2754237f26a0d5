# SCAN FLOPS
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# CONSTRAINTS AGAIN
# The swap makes new instances, which drops every exception that names the old
# ones (the synchronizer stages and the clear mask), so the constraints are
# read once more.
read_sdc $::env(FLOW_SDC)
