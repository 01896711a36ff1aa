# Netlist for the equivalence check, without the scan outputs

read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_OUT)
