# NETLIST FOR THE EQUIVALENCE CHECK
# The scan outputs are taken off this copy, because the RTL ties them low and the chains now
# drive them. The database on disk is not changed.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST)
