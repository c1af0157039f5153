# NETLIST FOR THE A1 EQUIVALENCE CHECK
# The checker pairs registers by name, and the spare flop that holds WAIT_SEEN keeps its spare
# name in the layout, so this copy gives it the name of the RTL register. The scan outputs are
# taken off as for A0, because the RTL ties them low. The database on disk is not changed.
read_db $::env(ODB)
set block [ord::get_db_block]

set registers {a1_wait_seen_next {u_csr_cdc.wait_seen$_DFF_P_}}
foreach {net_name register} $registers {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      utl::info FLW 970 "[[$pin getInst] getName] is $register"
      [$pin getInst] rename $register
    }
  }
}

foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST)
