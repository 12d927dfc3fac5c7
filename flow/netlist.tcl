set results $::env(FLOW_RESULTS)
read_db $results/final.odb
set block [ord::get_db_block]

# NETLISTS
# The netlist leaves out taps, fill and decap, which have no function. The copy for the equivalence
# check is the functional one: with scan_en low the scan outputs carry nothing that the RTL has, so
# they are no ports there. This session is not saved.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $results/final.v

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir [file dirname $::env(FUNCTIONAL_NETLIST)]
write_verilog $::env(FUNCTIONAL_NETLIST)
