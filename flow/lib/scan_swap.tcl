# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================
# The rows have no scan command for ASAP7, so the swap is done on the
# database. Each flop keeps its name, place and nets; SE joins scan_en and SI
# stays open until the chains are stitched.

set db_block  [ord::get_db_block]
set db        [ord::get_db]
set scan_enable_net [[$db_block findBTerm scan_en] getNet]

set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
               DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set swapped 0
foreach inst [$db_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(\w+)$} $master_name -> plain flavour]} continue
    set twin [$db findMaster "[dict get $scan_twin $plain]_ASAP7_75t_$flavour"]

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $db_block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$db_block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan swap: $left flops have no scan twin"
}

# The new flops join the supply rules of the grid.
global_connect
