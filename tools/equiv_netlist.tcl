# The equivalence reference has no scan outputs, so the netlist loses them too.
read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
