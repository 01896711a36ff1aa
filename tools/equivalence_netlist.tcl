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
# Give each register that a patch moved onto a spare flop its old name
# The checker pairs registers through the names of the synthesis stages, so
# the spare flop takes the name, and the old flop, which the patch left with
# no load but its scan chain, is taken out with its chain joined around it.
if {[info exists ::env(EQUIVALENCE_MOVED)] && $::env(EQUIVALENCE_MOVED) ne ""} {
  set file [open $::env(EQUIVALENCE_MOVED)]
  set moved [read $file]
  close $file
  foreach pair [split [string trim $moved] \n] {
    lassign $pair old_name new_name
    set old [$block findInst $old_name]
    set new [$block findInst $new_name]
    if {$old eq "NULL" || $new eq "NULL"} {
      error "equivalence: no instance $old_name or $new_name"
    }
    set chain_in [[$old findITerm SCD] getNet]
    set chain_out [[$old findITerm Q] getNet]
    foreach iterm [$chain_out getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        error "equivalence: $old_name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach iterm [$old getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $old
    foreach iterm [$chain_out getITerms] {
      $iterm disconnect
      $iterm connect $chain_in
    }
    $new rename $old_name
    puts "equivalence: $new_name takes the name $old_name, whose old flop is left out of its chain"
  }
}
write_verilog $::env(EQUIVALENCE_OUT)
