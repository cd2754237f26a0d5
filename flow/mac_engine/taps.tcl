# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The tap inserter leaves rows shorter than about 14 um without a tap, and the
# channels between tiles and beside the SRAMs are made of such rows. Each row
# without a tap gets one in its middle, which covers the whole short row.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set row_y [$box yMin]
    set covered 0
    if {[dict exists $tapped $row_y]} {
        foreach x [dict get $tapped $row_y] {
            if {$x >= $row_lx && $x < $row_ux} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        continue
    }
    set site_w [[$row getSite] getWidth]
    set sites [expr {($row_ux - $row_lx) / $site_w}]
    if {$sites < [expr {[$tap_master getWidth] / $site_w}]} {
        continue
    }
    set x [expr {$row_lx + ($sites / 2) * $site_w}]
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $row_y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $added added in short rows"
