# Early clock of each SRAM macro before its pair's read registers
# Arguments by environment: ODB (a database after the clock tree), MIN_NS and
# MAX_NS (the window), REPORT, and the flow's LAYOUT_DIR, LAYOUT_THREADS and
# SDC_FILE for its session setup.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir geometry.tcl]

if {![file exists $::env(ODB)]} {
  puts "macro clock: FAIL (missing $::env(ODB))"
  exit 1
}
read_db $::env(ODB)

# Timing as after the clock tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set min_ns $::env(MIN_NS)
set max_ns $::env(MAX_NS)

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells, with their output pin
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [$inst findITerm X]
  }
  if {[regexp {^sg13g2_inv} $master]} {
    return [$inst findITerm Y]
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Flops whose D a net reaches through repeaters
proc data_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend flops {*}[data_flops [$output getNet]]
    }
  }
  return $flops
}

# Clock gate above a clock net through repeaters, or NULL
proc gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {[repeater_output $inst] eq "NULL"} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Register clock pins below a net through repeaters
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {[is_flop $inst]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[register_clock_pins [$output getNet]]
    }
  }
  return $pins
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin"
  }
  return $value
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Pair gate of each macro
# The pair's gate is the one above the clock of the flops that the macro's
# outputs feed. Every such flop must hang below that one gate.
set macros [find_macros]
set rows {}
set misses 0
foreach key [lsort -dictionary [dict keys $macros]] {
  set macro [dict get $macros $key]
  set name [plain [$macro getName]]

  set readers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend readers {*}[data_flops [$iterm getNet]]
    }
  }
  set gates [lsort -unique [lmap flop $readers {
    set above [gate_above [[$flop findITerm CLK] getNet]]
    expr {$above eq "NULL" ? "none" : [$above getName]}
  }]]

  set clock_net [[$macro findITerm A_CLK] getNet]
  set own_gate [expr {$clock_net eq "NULL" ? "NULL" : [gate_above $clock_net]}]
  set own_name [expr {$own_gate eq "NULL" ? "none" : [plain [$own_gate getName]]}]

  if {[llength $readers] == 0 || [llength $gates] != 1 || $gates eq "none" || $clock_net eq "NULL"} {
    if {$clock_net eq "NULL"} {
      set problem "A_CLK unconnected"
    } elseif {[llength $readers] == 0} {
      set problem "no read registers at its outputs"
    } else {
      set problem "read registers below [join [lmap gate $gates {plain $gate}] {, }]"
    }
    puts "MISS $name: no pair gate traced, $problem"
    lappend rows [list $name none - - - MISS $own_name]
    incr misses
    continue
  }
  set gate [[ord::get_db_block] findInst [lindex $gates 0]]

  set registers [register_clock_pins [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    puts "MISS $name: no registers below [plain [$gate getName]]"
    lappend rows [list $name [plain [$gate getName]] - - - MISS $own_name]
    incr misses
    continue
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [arrival $register]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set pin [arrival "[$macro getName]/A_CLK"]
  set early [expr {$mean - $pin}]

  set verdict ok
  if {$early < $min_ns || $early > $max_ns} {
    set verdict MISS
    incr misses
    puts [format "MISS %s: clocked %.3f ns before the mean of %d registers below %s, outside %.3f to %.3f ns" \
      $name $early [llength $registers] [plain [$gate getName]] $min_ns $max_ns]
  }
  lappend rows [list $name [plain [$gate getName]] [format %.3f $mean] [format %.3f $pin] [format %.3f $early] $verdict $own_name]
}

# Report
set report [open $::env(REPORT) w]
puts $report [format "# early clock window %.3f to %.3f ns, %s" $min_ns $max_ns $::env(ODB)]
puts $report "# macro gate register_mean_ns pin_ns early_ns verdict macro_clock_gate"
foreach row $rows {
  puts $report [join $row " "]
  puts "macro [join $row { }]"
}
close $report

if {[llength $rows] != 12 || $misses > 0} {
  puts "macro clock: FAIL ($misses of [llength $rows] macros outside [format {%.3f to %.3f} $min_ns $max_ns] ns or untraced)"
  exit 1
}
puts "macro clock: PASS (12 macros inside [format {%.3f to %.3f} $min_ns $max_ns] ns)"
