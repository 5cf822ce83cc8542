# Checks that stop a layout stage

# Constraint queries that match nothing
# Each query of the constraints is run again for every pattern it names,
# so that a list in which one name matches nothing is caught too.
proc watch_constraint_queries {} {
  set ::unmatched_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::constraint_$command] ne ""} {
      continue
    }
    rename ::$command ::constraint_$command
    proc ::$command {args} [string map [list QUERY $command] {
      set found [uplevel 1 [list ::constraint_QUERY {*}$args]]
      if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {[llength [uplevel 1 [list ::constraint_QUERY -quiet {*}$options $pattern]]] == 0} {
            lappend ::unmatched_queries "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
}

proc check_constraint_queries {} {
  if {[llength $::unmatched_queries] > 0} {
    error "constraints that match nothing: [join [lsort -unique $::unmatched_queries] {, }]"
  }
}

# Timing gaps
# Unclocked registers, loops and endpoints without a check stop the stage.
# An input port that drives nothing counts as an endpoint in the timer's
# list but has no path to time, so it is left out.
proc check_timing_gaps {stage} {
  set report $::layout_dir/${stage}_timing_gaps.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set in [open $report]
  set lines [split [read $in] \n]
  close $in

  set gaps {}
  set listing ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      set listing $warning
      if {![regexp {unconstrained endpoint} $warning]} {
        lappend gaps $warning
      }
    } elseif {[regexp {^\s+(\S+)} $line -> name] && [regexp {unconstrained endpoint} $listing]} {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT"
          && [llength [[$port getNet] getITerms]] == 0} {
        continue
      }
      lappend gaps "unconstrained endpoint $name"
    }
  }
  puts "$stage: [llength $gaps] timing gaps, see $report"
  if {[llength $gaps] > 0} {
    error "timing gaps: [join [lrange $gaps 0 9] {, }]"
  }
}

# Macros
# Every macro is fixed in R0 or MX, on the manufacturing grid, inside the
# core and clear of the others.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is in [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is not inside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts "$stage: [llength $macros] macros, [llength $faults] faults"
  if {[llength $macros] != 12 || [llength $faults] > 0} {
    error "illegal macros ([llength $macros] found): [join $faults {, }]"
  }
}

# Supply pins
# Every supply pin of every instance is on VDD or VSS, as its kind asks.
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "$stage: $pins supply pins, [llength $faults] not on their supply"
  if {$pins == 0 || [llength $faults] > 0} {
    error "supply pins not connected: [join [lrange $faults 0 9] {, }]"
  }
}

# Routes
# Every signal net with a driver and a load has wires.
proc check_routes {stage} {
  set block [ord::get_db_block]
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  puts "$stage: $routed nets routed, [llength $unrouted] unrouted"
  if {[llength $unrouted] > 0} {
    error "unrouted nets: [join [lrange $unrouted 0 9] {, }]"
  }
}

# Violations in a report of the router's checker. The report must exist,
# since a check that wrote none has not run.
proc count_router_violations {report} {
  if {![file exists $report]} {
    error "the router's checker wrote no report $report"
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}
