# Clock arrival at the core's registers, at one corner
# Arguments by environment: ODB, SPEF (the routed design's parasitics, or
# empty for the placement estimate of the stages after the clock tree),
# CORNER, LANE_PATTERN and ENTRY_PATTERN (regular expressions on register
# names), REPORT, and the flow's LAYOUT_DIR, LAYOUT_THREADS and SDC_FILE.

foreach input {ODB SDC_FILE} {
  if {![file exists $::env($input)]} {
    puts "measure clock: FAIL (missing $::env($input))"
    exit 1
  }
}
if {$::env(SPEF) ne "" && ![file exists $::env(SPEF)]} {
  puts "measure clock: FAIL (missing $::env(SPEF))"
  exit 1
}
if {$::env(CORNER) ni {slow fast}} {
  puts "measure clock: FAIL (unknown corner '$::env(CORNER)')"
  exit 1
}
set ::env(LAYOUT_CORNERS) $::env(CORNER)

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
read_db $::env(ODB)

# Timing as after the clock tree, or on the routed design
# The parasitics are read before the constraints, as the hand-off's
# sessions do, so that the reference register of the port budgets is
# chosen on them.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} {
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -placement
  set parasitics placement
}

# Drivers without parasitics
# A hand-off folder can hold the extraction of an older layout, which
# leaves most nets bare, so a driven net without parasitics fails the
# session. Spare cells and unused outputs have no wire to extract.
set bare 0
set listed 0
if {$::env(SPEF) ne ""} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set headers 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
      incr headers
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      puts "measure clock: FAIL (unparsed annotation line '$line')"
      exit 1
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  if {$headers != 2} {
    puts "measure clock: FAIL (the annotation report did not parse)"
    exit 1
  }
  puts "annotation: $listed drivers without parasitics, $bare of them drive a load"
  if {$bare > 0} {
    puts "measure clock: FAIL ($bare driven nets without parasitics in $::env(SPEF))"
    exit 1
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Registers by group
# Flops only; the SRAM macros are counted apart, since their clock pins
# are placed early on purpose.
set groups {clk lanes entries macros hclk}
foreach group $groups {
  dict set arrivals $group {}
}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [plain [get_full_name $cell]]
    set value [arrival $pin]
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      dict lappend arrivals [expr {$clock eq "clk" ? "macros" : "hclk"}] $value
      continue
    }
    if {$clock eq "hclk"} {
      dict lappend arrivals hclk $value
      continue
    }
    dict lappend arrivals clk $value
    if {[regexp $::env(LANE_PATTERN) $name]} {
      dict lappend arrivals lanes $value
    }
    if {[regexp $::env(ENTRY_PATTERN) $name]} {
      dict lappend arrivals entries $value
    }
  }
}
if {[llength [dict get $arrivals clk]] == 0} {
  puts "measure clock: FAIL (no register clocked by clk in $::env(ODB))"
  exit 1
}

# Report
set report [open $::env(REPORT) w]
set written [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
puts $report "# $::env(ODB) (written $written UTC), corner $::env(CORNER), parasitics $parasitics"
puts $report "# group registers mean_ns min_ns max_ns"
foreach group $groups {
  set values [dict get $arrivals $group]
  if {[llength $values] == 0} {
    set row [list $group 0 - - -]
  } else {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set row [list $group [llength $values] [format %.4f $mean] \
      [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]]]
  }
  puts $report [join $row " "]
  puts "group [join $row { }]"
}

# Reference registers of the port budgets
# The constraints name one when they are read, with the parasitics of that
# moment, and the second choice is made again on the finished session.
foreach clock {clk hclk} chosen [list $::core_clock $::fabric_clock] {
  foreach when {read session} {
    if {$when eq "session"} {
      set chosen [at_mean_arrival $clock]
    }
    set at [lsearch -exact $chosen -reference_pin]
    if {$at < 0} {
      puts "measure clock: FAIL (no reference register for $clock in '$chosen')"
      exit 1
    }
    set pin [lindex $chosen [expr {$at + 1}]]
    set row [list reference_$when $clock [plain [get_full_name $pin]] [format %.4f [arrival $pin]]]
    puts $report [join $row " "]
    puts [join $row " "]
  }
}

# Reference registers that the closure stage was given, if any
if {$::env(REFERENCES) ne ""} {
  if {![file exists $::env(REFERENCES)]} {
    puts "measure clock: FAIL (missing $::env(REFERENCES))"
    exit 1
  }
  set in [open $::env(REFERENCES)]
  set names [lsort -unique [lmap line [split [string trim [read $in]] \n] {lindex [split $line \t] 3}]]
  close $in
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "measure clock: FAIL (reference register $name of $::env(REFERENCES) not found)"
      exit 1
    }
    set row [list reference_closure [join [lmap clock [get_property $pin clocks] {get_full_name $clock}] ,] $name [format %.4f [arrival $pin]]]
    puts $report [join $row " "]
    puts [join $row " "]
  }
}
close $report
puts "measure clock: PASS ([llength [dict get $arrivals clk]] clk registers, report $::env(REPORT))"
