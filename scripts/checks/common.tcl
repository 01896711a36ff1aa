# Procedures shared by the checks

source [file join [file dirname [file normalize [info script]]] .. .. flow config.tcl]
set check_threads 4
if {[info exists ::env(CHECK_THREADS)]} {
  set check_threads $::env(CHECK_THREADS)
}
set_thread_count $check_threads

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the environment gives no $name"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path]} {
    error "no $what at $path"
  }
  return $path
}

# Read the cell and macro LEFs, then a database or a DEF
proc read_layout {path} {
  global tech_lef cell_lef macro_lef
  need_file $path layout
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $path"
  }
  puts "[check_name]: read $path, [llength [$block getInsts]] instances"
  return $block
}

proc check_name {} {
  if {[info exists ::check]} {
    return $::check
  }
  return check
}

# End with one verdict line and the exit status that make reads
proc finish {faults} {
  if {$faults == 0} {
    puts "[check_name]: PASS"
    exit 0
  }
  puts "[check_name]: FAIL, $faults faults"
  exit 1
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_clock_gate $inst]} {
    return 0
  }
  return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# Buffers, delay cells and inverters, which a path may pass through
# Returns 0 for none, 1 for a buffer and -1 for an inverter.
proc repeater_kind {inst} {
  set master [master_of $inst]
  if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
    return 1
  }
  if {[string match {sg13g2_inv_*} $master]} {
    return -1
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walk back from a clock pin through repeaters and clock gates to a port
# Returns {port gated}, where gated counts the clock gates passed.
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $gated]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      incr gated
      set iterm [$inst findITerm CLK]
    } elseif {[repeater_kind $inst] != 0} {
      set iterm [$inst findITerm A]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# Walk back from an input pin through repeaters to the instance that drives it
proc data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    if {[input_port_of $net] ne ""} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[repeater_kind $inst] == 0} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# Walk back from an input pin through repeaters to an input port
proc port_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [repeater_kind [$driver getInst]] == 0} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}
