# SPARE CLUSTERS ON A GRID
# A square grid of SPARE_GRID clusters a side over the core, each at the
# centre of its cell of the grid, so that no point of the core is more than
# one grid pitch (Manhattan) from an anchor.
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid $::env(SPARE_GRID)
set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $grid}]
set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $grid}]
set anchors {}
for {set row 0} {$row < $grid} {incr row} {
    for {set column 0} {$column < $grid} {incr column} {
        set x [expr {[ord::dbu_to_microns [$core xMin]] + ($column + 0.5) * $pitch_x}]
        set y [expr {[ord::dbu_to_microns [$core yMin]] + ($row + 0.5) * $pitch_y}]
        lappend anchors [list core [expr {$row * $grid + $column}] clk $x $y]
    }
}
spare_clusters $anchors

# SCAN STITCH
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
