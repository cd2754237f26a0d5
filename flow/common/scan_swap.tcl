# SCAN FLOP SWAP
# The kit's scan flop shares D, CLK and QN with the plain flop but has two more
# pins, so each flop is replaced by a new instance of the same name. SI stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net $::env(SCAN_ENABLE_PORT)"
}

set swapped 0
set plain_prefix $::env(SCAN_PLAIN_FLOP)
set scan_prefix $::env(SCAN_FLOP)
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match "${plain_prefix}*" $master_name]} {
        continue
    }
    set scan_name [string map [list $plain_prefix $scan_prefix] $master_name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop $scan_name for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# Every register must now be a scan flop: a plain flop of any other kind would
# drop out of the chains without notice.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set master_name [$master getName]
    if {[string match "${scan_prefix}*" $master_name] || [string match "ICG*" $master_name]} {
        continue
    }
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
