# Two flattened copies of the top for the proof

yosys -import

set out_dir $::env(PROOF_DIR)
set kit_cells tests/proof/kit_cells.sv

# Build each copy with its macros turned into ports and its state exposed
foreach {copy files} [list original $::env(ORIGINAL_RTL) mutant $::env(MUTANT_RTL)] {
  puts "proof: reading the $copy copy"
  design -reset
  read_slang --top sterna_csc $kit_cells {*}$files
  hierarchy -top sterna_csc
  flatten
  opt_clean

  # Keep the port list before the macros and registers join it
  if {$copy eq "original"} {
    write_json -compat-int $out_dir/interface.json
  }

  # Macro pins become ports, and every flop and latch an output
  # The mutant's logic reads its flops and latches through inputs of their
  # own, so that the top can feed it the original's state.
  expose -evert t:RM_IHPSG13_1P_256x48_c2_bm_bist
  expose w:core_rst_n
  if {$copy eq "mutant"} {
    expose -cut -dff
  } else {
    expose -dff
  }
  opt_clean
  yosys rename sterna_csc proof_$copy
  design -stash $copy
}

# Join the copies in one design
design -reset
design -copy-from original -as proof_original proof_original
design -copy-from mutant -as proof_mutant proof_mutant
stat
write_rtlil $out_dir/pair.il
write_json -compat-int $out_dir/pair.json
