# FLOORPLAN
# The floorplan step repairs timing before any later step bars cells, so the
# barred cells are set here first.
set_dont_use $::env(DONT_USE_CELLS)

# Flops become scan flops before the outline is made, so the 58% utilization
# counts the scan flops' area.
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
