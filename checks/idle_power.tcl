# Standard-cell power between pings against the sustained workload

set_thread_count $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(OUT)
file mkdir $out_dir

# Views
# We use the typical corner. The limit serves the vehicle's standby budget, an
# average figure, and the power report of the hand-off is made there too.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(DEF)

set sdc_mode func
read_sdc $::env(SDC)
set period_ps [expr {round([get_property [get_clocks clk] period] * 1000)}]
puts [format "clock: clk %.3f ns" [expr {$period_ps / 1000.0}]]

# Parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: extracted, $::env(SPEF)"
} else {
  # Wire values of the kit's OpenROAD fit (ohm and pF per um), as in the layout
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# Net activity of a simulation as pin activity
# The simulator records nets, and the timer takes activity only on pins, so
# each net's record is copied to every pin on it. Names are written with
# escaped brackets alone, because the reader keeps any other backslash.
proc saif_name {name} {
  regsub -all {[][]} $name {\\&} escaped
  return $escaped
}

proc unescape {name} {
  return [string map {\\ {}} $name]
}

proc read_net_activity {path scope} {
  set file [open $path]
  set instances {}
  set open_blocks {}
  set duration ""
  set timescale ""
  set activity [dict create]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net t0 t1 tx tc]} {
      if {[join $instances /] eq $scope} {
        dict set activity [unescape $net] "(T0 $t0) (T1 $t1) (TX $tx) (TC $tc)"
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend instances $name
      lappend open_blocks instance
    } elseif {$line eq "(NET"} {
      lappend open_blocks net
    } elseif {$line eq ")"} {
      if {[lindex $open_blocks end] eq "instance"} {
        set instances [lrange $instances 0 end-1]
      }
      set open_blocks [lrange $open_blocks 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (.+)\)$} $line -> timescale]} {
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)} $line] && $line ne ""} {
      error "unparsed line in $path: $line"
    }
  }
  close $file
  if {$duration eq "" || $timescale eq "" || [dict size $activity] == 0} {
    error "$path has no duration, time scale or nets in $scope"
  }
  return [list $duration $timescale $activity]
}

proc write_pin_activity {path duration timescale activity} {
  set block [ord::get_db_block]
  set missing {}
  set pins 0
  set file [open $path w]
  puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )"
  puts $file "(DIVIDER / )\n(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE top\n(NET"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [unescape [$net getName]]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    puts $file "([saif_name [$bterm getName]] [dict get $activity $name])"
    incr pins
  }
  puts $file ")"
  foreach inst [$block getInsts] {
    set lines {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [unescape [$net getName]]
      if {![dict exists $activity $name]} {
        lappend missing $name
        continue
      }
      lappend lines "([saif_name [[$iterm getMTerm] getName]] [dict get $activity $name])"
    }
    if {[llength $lines] > 0} {
      puts $file "(INSTANCE [saif_name [unescape [$inst getName]]]\n(NET\n[join $lines \n]\n)\n)"
      incr pins [llength $lines]
    }
  }
  puts $file ")\n)"
  close $file
  return [list $pins [lsort -unique $missing]]
}

# Window lengths from the testbench's figures
set windows [dict create]
set windows_file [open $::env(WINDOWS)]
while {[gets $windows_file line] >= 0} {
  if {![regexp {^(busy|idle) (\d+)$} $line -> window length]} {
    error "unparsed line in $::env(WINDOWS): $line"
  }
  dict set windows $window $length
}
close $windows_file

# Power of each window
set misses 0
set figures [dict create]
foreach window {busy idle} {
  set source_file $::env([string toupper $window]_SAIF)
  lassign [read_net_activity $source_file $::env(SCOPE)] duration timescale activity

  # The record may end at the last clock edge before the window's end, so
  # one core period of difference is allowed.
  if {![regexp {^(\d+) ?(ps|ns)$} $timescale -> step unit]} {
    error "unknown time scale $timescale in $source_file"
  }
  set recorded_ps [expr {$duration * $step * ($unit eq "ns" ? 1000 : 1)}]
  if {![dict exists $windows $window] || abs($recorded_ps - [dict get $windows $window]) > $period_ps} {
    puts "MISS: $window: activity over $recorded_ps ps, the window is [expr {[dict exists $windows $window] ? [dict get $windows $window] : {unknown}}] ps"
    incr misses
  }
  set pin_file $out_dir/${window}_pins.saif
  lassign [write_pin_activity $pin_file $duration $timescale $activity] pins missing
  if {[llength $missing] > 0} {
    puts "MISS: $window: [llength $missing] nets have no activity, for example [lrange $missing 0 4]"
    incr misses
  }

  read_saif -scope top $pin_file
  sta::with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || $annotated != $pins} {
    puts "MISS: $window: the timer took [expr {[info exists annotated] ? $annotated : 0}] of $pins pin activities"
    incr misses
  }

  # Groups: total, sequential, combinational, clock, macro, pad
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {$total - $macro - $pad}]
  dict set figures $window $cells
  puts [format "%s: %d pins over %.3f us, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.4f), macros %.3f mW" \
    $window $pins [expr {$recorded_ps * 1e-6}] [expr {$cells * 1e3}] [expr {[lindex $power 7] * 1e3}] \
    [expr {[lindex $power 11] * 1e3}] [expr {[lindex $power 15] * 1e3}] \
    [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e3}] [expr {$macro * 1e3}]]
  report_power > $out_dir/$window.power.txt
}

# Share
set busy [dict get $figures busy]
set idle [dict get $figures idle]
if {$busy <= 0.0} {
  puts "FAIL idle power: no busy power"
  exit 1
}
set share [expr {100.0 * $idle / $busy}]
puts [format "FIGURE busy_power_mw %.3f" [expr {$busy * 1e3}]]
puts [format "FIGURE idle_power_mw %.3f" [expr {$idle * 1e3}]]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$share > $::env(LIMIT_PCT)} {
  puts [format "MISS: idle standard-cell power is %.2f%% of the busy figure, above %s%%" $share $::env(LIMIT_PCT)]
  incr misses
}
if {$misses > 0} {
  puts "FAIL idle power: $misses misses"
  exit 1
}
puts "PASS idle power"
