# Netlist for the equivalence check, without the scan outputs

read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Take out the spare flops for a register by register comparison
# They exist in the layout alone, and only the scan chains read them, so
# each one's chain is joined around it.
if {[info exists ::env(EQUIVALENCE_DROP)] && $::env(EQUIVALENCE_DROP) ne ""} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {![string match $::env(EQUIVALENCE_DROP) [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    set chain_in [[$inst findITerm SCD] getNet]
    set chain_out [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$chain_out ne "NULL"} {
      foreach iterm [$chain_out getITerms] {
        $iterm disconnect
        $iterm connect $chain_in
      }
      foreach bterm [$chain_out getBTerms] {
        $bterm disconnect
        $bterm connect $chain_in
      }
    }
    incr dropped
  }
  puts "equivalence: $dropped instances matching $::env(EQUIVALENCE_DROP) left out of their chains"
}
write_verilog $::env(EQUIVALENCE_OUT)
