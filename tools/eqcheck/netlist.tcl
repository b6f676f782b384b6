# Netlist of the placed partition without its scan outputs, for the equivalence job
read_db $::env(BAG_EQUIV_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(BAG_EQUIV_NETLIST)
