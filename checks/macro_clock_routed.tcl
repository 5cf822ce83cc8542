# Early clock of each SRAM macro on the routed design, at one corner
# Arguments by environment: ODB and SPEF (the routed database and its
# extracted parasitics), CORNER, MIN_NS and MAX_NS (the window, both empty
# where the corner's amounts are only recorded), REPORT, and the flow's
# LAYOUT_DIR, LAYOUT_THREADS and SDC_FILE for its session setup.

foreach input {ODB SPEF SDC_FILE} {
  if {![file exists $::env($input)]} {
    puts "macro clock routed: FAIL (missing $::env($input))"
    exit 1
  }
}
if {$::env(CORNER) ni {slow fast}} {
  puts "macro clock routed: FAIL (unknown corner '$::env(CORNER)')"
  exit 1
}
set ::env(LAYOUT_CORNERS) $::env(CORNER)

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir geometry.tcl]
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set check_corner $::env(CORNER)
set min_ns $::env(MIN_NS)
set max_ns $::env(MAX_NS)
set windowed [expr {$min_ns ne "" || $max_ns ne ""}]
if {$windowed && !([string is double -strict $min_ns] && [string is double -strict $max_ns])} {
  puts "macro clock routed: FAIL (window '$min_ns' to '$max_ns' is not two numbers)"
  exit 1
}
set misses 0

# Drivers without parasitics
# The timer lists every driver that the parasitics leave out. Outputs and
# ports that drive nothing (spare cells, unused macro outputs, unread
# inputs) have no wire to extract; any other listed driver is a miss.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set listed {unannotated 0 partially 0}
set expected {}
set loose 0
set bare 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [lindex $kind 0]
    dict set expected $section $count
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $line eq $name} {
    puts "MISS annotation: unparsed line '$line'"
    incr misses
    continue
  }
  dict incr listed $section
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "MISS annotation: driver $name not found in the design"
    incr misses
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    incr loose
    continue
  }
  set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$section eq "partially" || $terminals > 1} {
    if {[incr bare] <= 20} {
      puts "MISS annotation: net [get_full_name $net] ($terminals pins, driven by $name) has [expr {$section eq {partially} ? {partial} : {no}}] parasitics"
    }
    incr misses
  } else {
    incr loose
  }
}
foreach section {unannotated partially} {
  if {![dict exists $expected $section] || [dict get $expected $section] != [dict get $listed $section]} {
    puts "MISS annotation: the timer's $section list did not parse ([dict get $listed $section] names)"
    incr misses
  }
}
puts "annotation: [expr {[dict get $listed unannotated] + [dict get $listed partially]}] drivers without parasitics, $loose of them drive no load, $bare drive a load"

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
# As at the tree stage: the early amount is the mean clock arrival at the
# registers below the gate of the macro's read registers, less the
# arrival at the macro's clock pin.
set macros [find_macros]
set rows {}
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

  set verdict [expr {$windowed ? "ok" : "recorded"}]
  if {$windowed && ($early < $min_ns || $early > $max_ns)} {
    set verdict MISS
    incr misses
    puts [format "MISS %s: clocked %.3f ns before the mean of %d registers below %s at %s, outside %.3f to %.3f ns" \
      $name $early [llength $registers] [plain [$gate getName]] $check_corner $min_ns $max_ns]
  }
  lappend rows [list $name [plain [$gate getName]] [format %.3f $mean] [format %.3f $pin] [format %.3f $early] $verdict $own_name]
}

# Report
set window [expr {$windowed ? [format "window %.3f to %.3f ns" $min_ns $max_ns] : "no window"}]
set report [open $::env(REPORT) w]
puts $report "# early clock at $check_corner, $window, $::env(ODB) with $::env(SPEF)"
puts $report "# macro gate register_mean_ns pin_ns early_ns verdict macro_clock_gate"
foreach row $rows {
  puts $report [join $row " "]
  puts "macro [join $row { }]"
}
close $report

if {[llength $rows] != 12 || $misses > 0} {
  puts "macro clock routed: FAIL ($misses misses at $check_corner among [llength $rows] macros, $window)"
  exit 1
}
puts "macro clock routed: PASS (12 macros at $check_corner, $window)"
