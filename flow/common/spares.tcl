# SPARE CELLS
# Clusters of spare gates and scan flops for changes made in metal alone,
# created after global placement and legalized with the rest. The level's own
# script gives each anchor as {region index clock x y}, in microns, and may
# add cells to the clusters of a region in ::spare_extras. Gate inputs are
# tied low and the flops' D high, so that a change finds both constants in
# every cluster. Gate outputs stay open, and gates, ties and tie nets are
# dont_touch. The flops stay free, because a dont_touch flop stops the tree
# builder, and are stitched into the chains with the function flops.
set ::spare_kinds {
    inverter INVx2_ASAP7_75t_L
    inverter INVx2_ASAP7_75t_L
    inverter INVx2_ASAP7_75t_L
    inverter INVx2_ASAP7_75t_L
    buffer BUFx4_ASAP7_75t_L
    delay HB4xp67_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nand3 NAND3x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    nor3 NOR3x1_ASAP7_75t_L
    andor AO21x1_ASAP7_75t_L
    orand OA21x2_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
    xor XOR2x2_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
if {![info exists ::spare_extras]} {
    set ::spare_extras {}
}
set ::spare_ties {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}
set ::spare_tie_fanout 15

proc spare_clusters {anchors} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # The scan enable behind its port buffer, since no port may meet logic
    set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
    set loads {}
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "spares: $::env(SCAN_ENABLE_PORT) has no port buffer"
    }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set scan_enable [$iterm getNet]
        }
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]

    set created 0
    foreach anchor $anchors {
        lassign $anchor region index clock x y
        set clock_net [[$block findBTerm $clock] getNet]
        if {$clock_net eq "NULL"} {
            error "spares: no net on clock port $clock"
        }
        set prefix "spare_${region}_${index}"

        # CELLS
        # Two rows, each about half the cluster's width, centred on the anchor.
        set members {}
        set counts {}
        set kinds $::spare_kinds
        if {[dict exists $::spare_extras $region]} {
            lappend kinds {*}[dict get $::spare_extras $region]
        }
        foreach {kind cell} $kinds {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell"
            }
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
            lappend members $inst
        }
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set row_width [expr {$width / 2}]
        set left [expr {[ord::microns_to_dbu $x] - $row_width / 2}]
        set left [expr {max([$core xMin], min($left, [$core xMax] - $row_width - 4 * $site_width))}]
        set left [expr {$left - $left % $site_width}]
        set bottom [ord::microns_to_dbu $y]
        set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - 2 * $row_height))}]
        set bottom [expr {$bottom - ($bottom - [$core yMin]) % $row_height}]
        set cursor $left
        set row 0
        foreach inst $members {
            if {$row == 0 && $cursor - $left > $row_width} {
                set cursor $left
                set row 1
            }
            $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr cursor [[$inst getMaster] getWidth]
        }

        # TIES AND CLOCK
        set tie_count {low 0 high 0}
        set tie_net {low NULL high NULL}
        set loads {low 0 high 0}
        set held {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                if {$pin eq "SE"} {
                    $iterm connect $scan_enable
                    continue
                }
                if {$pin eq "SI"} {
                    continue
                }
                set level [expr {$pin eq "D" ? "high" : "low"}]
                if {[dict get $tie_net $level] eq "NULL" || [dict get $loads $level] == $::spare_tie_fanout} {
                    set number [dict get $tie_count $level]
                    set tie [odb::dbInst_create $block [$db findMaster [dict get $::spare_ties $level]] \
                        "${prefix}_tie${level}_$number"]
                    $tie setLocation $cursor [expr {$bottom + $row * $row_height}]
                    $tie setPlacementStatus PLACED
                    incr cursor [[$tie getMaster] getWidth]
                    set net [odb::dbNet_create $block "${prefix}_${level}_$number"]
                    foreach tie_term [$tie getITerms] {
                        if {[$tie_term isOutputSignal]} {
                            $tie_term connect $net
                        }
                    }
                    lappend held $tie $net
                    dict set tie_net $level $net
                    dict incr tie_count $level
                    dict set loads $level 0
                }
                $iterm connect [dict get $tie_net $level]
                dict incr loads $level
            }
            if {![[$inst getMaster] isSequential]} {
                lappend held $inst
            }
        }
        foreach object $held {
            $object setDoNotTouch 1
        }
        incr created
    }
    global_connect
    puts "spares: $created clusters of [expr {[llength $::spare_kinds] / 2}] cells, the regions' extra cells and their ties"
}
