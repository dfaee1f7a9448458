# Netlist of a database for the equivalence check, with the scan outputs taken off.

read_db $::env(EQ_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQ_NETLIST)
