# ============================================================================
# equivalence_netlist.tcl : layout netlist for eqcheck, scan outputs removed
# ============================================================================
# laypnr writes the netlist of a stage. The scan outputs are taken off this
# copy, as they are off the reference, because the RTL ties them low.

source flow/lib/common.tcl
read_db $env(EQUIV_DB)

set db_block [ord::get_db_block]
foreach bterm [$db_block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# The lockup latches and the scan_out gates serve only the scan outputs,
# and taps have no function, so all leave this copy too.
foreach inst [$db_block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_gate_* [$inst getName]] ||
        [string match TAPCELL* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $env(EQUIV_NETLIST)
