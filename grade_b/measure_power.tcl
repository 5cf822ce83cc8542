# Power by group at the typical corner, with the sustained workload's activity
# The views, constraints, wire values and activity are those of the idle
# power check, read here from a layout stage's DEF. A stage before routing
# takes the placement's wire estimate, and the final stage the flow's
# extracted parasitics.
# Run it with the timer that the idle power check uses. The router's own
# power engine gives about a third less register power on the same inputs.

set_thread_count $::env(LAYOUT_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(MEASURE_STAGE)
set out_dir $::env(MEASURE_OUT)
set saif $::env(MEASURE_SAIF)
set scope $::env(MEASURE_SCOPE)
file mkdir $out_dir

# Views
set sram_libs {}
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend sram_libs $master $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach {master lib} $sram_libs {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach {master lib} $sram_libs {
  read_liberty $lib
}
read_def $layout_dir/$stage.def

set sdc_mode func
read_sdc $::env(SDC_FILE)

# Parasitics
if {$stage eq "final"} {
  read_spef $layout_dir/final.spef
  set parasitics "extracted, $layout_dir/final.spef"
} else {
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Net activity as pin activity
# The simulation records nets, the timer reads pins, so each net's record
# goes to every pin on it. A net of this stage that the simulated netlist
# lacks, such as a buffer's output that a later stage removed, is left to
# the timer's propagation, and the count of such pins is reported.
# The layout's repair names its nets netNUMBER, and a later stage can give
# a freed name to another net. On any stage but the simulated one such a
# net takes the record of the net before its buffers and inverters, or is
# left to propagation.
set simulated_stage [expr {[info exists ::env(MEASURE_SAIF_STAGE)] ? $::env(MEASURE_SAIF_STAGE) : "final"}]
proc saif_name {name} {
  regsub -all {[][]} $name {\\&} escaped
  return $escaped
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set in [open $saif]
set path {}
set blocks {}
set activity [dict create]
set duration ""
set timescale ""
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net t0 t1 tx tc]} {
    if {[join $path /] eq $scope} {
      dict set activity [plain $net] "(T0 $t0) (T1 $t1) (TX $tx) (TC $tc)"
    }
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path $name
    lappend blocks instance
  } elseif {$line eq "(NET"} {
    lappend blocks net
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE (.+)\)$} $line -> timescale]} {
  } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)} $line] && $line ne ""} {
    error "unparsed line in $saif: $line"
  }
}
close $in
if {$duration eq "" || $timescale eq "" || [dict size $activity] == 0} {
  error "$saif has no duration, time scale or nets in $scope"
}

set resolved [dict create]
proc net_activity {net} {
  set name [plain [$net getName]]
  if {[dict exists $::resolved $name]} {
    return [dict get $::resolved $name]
  }
  set record ""
  if {$::stage eq $::simulated_stage || ![regexp {^net[0-9]+$} $name]} {
    if {[dict exists $::activity $name]} {
      set record [dict get $::activity $name]
    }
  } else {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [set master [[$driver getMaster] getName]]]} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set record [net_activity [lindex $inputs 0]]
        if {$record ne "" && [string match sg13g2_inv* $master]} {
          regexp {\(T0 (\d+)\) \(T1 (\d+)\) (.*)} $record -> t0 t1 rest
          set record "(T0 $t1) (T1 $t0) $rest"
        }
      }
    }
  }
  dict set ::resolved $name $record
  return $record
}

set block [ord::get_db_block]
set pin_file $out_dir/power_${stage}_pins.saif
set out [open $pin_file w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )"
puts $out "(DIVIDER / )\n(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE top\n(NET"
set pins 0
set missing_pins 0
set missing_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$net getName]]
  set record [net_activity $net]
  if {$record ne ""} {
    puts $out "([saif_name [$bterm getName]] $record)"
    incr pins
  } else {
    incr missing_pins
    lappend missing_nets $name
  }
}
puts $out ")"
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$net getName]]
    set record [net_activity $net]
    if {$record ne ""} {
      lappend lines "([saif_name [[$iterm getMTerm] getName]] $record)"
    } else {
      incr missing_pins
      lappend missing_nets $name
    }
  }
  if {[llength $lines] > 0} {
    puts $out "(INSTANCE [saif_name [plain [$inst getName]]]\n(NET\n[join $lines \n]\n)\n)"
    incr pins [llength $lines]
  }
}
puts $out ")\n)"
close $out
set missing_nets [lsort -unique $missing_nets]
read_saif -scope top $pin_file

# Groups
set record [open $out_dir/power_$stage.txt w]
puts $record "stage $stage, typical corner, parasitics $parasitics"
puts $record "activity $saif ($scope), $pins pins annotated, $missing_pins pins on [llength $missing_nets] nets left to propagation"
if {[llength $missing_nets] > 0} {
  puts $record "  for example [lrange $missing_nets 0 4]"
}
set power [sta::design_power [sta::cmd_scene]]
puts $record [format "\n%-22s %10s %10s %10s %10s" group "internal" "switching" "leakage" "total (mW)"]
foreach group {total registers logic clock macros pads} offset {0 4 8 12 16 20} {
  lassign [lrange $power $offset [expr {$offset + 3}]] internal switching leakage total
  puts $record [format "%-22s %10.3f %10.3f %10.4f %10.3f" $group [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
set macro_total [lindex $power 19]
set pad_total [lindex $power 23]
puts $record [format "%-22s %43.3f" "standard cells" [expr {([lindex $power 3] - $macro_total - $pad_total) * 1e3}]]
sta::with_output_to_variable text {
  report_power
}
puts $record "\n$text"

# Macros with the activity of their clock and control pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc pin_record {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set record [net_activity $net]
  if {$record eq ""} {
    return [list "" ""]
  }
  regexp {\(T1 (\d+)\).*\(TC (\d+)\)} $record -> t1 tc
  return [list [expr {double($t1) / $::duration}] $tc]
}

regexp {^(\d+) ?(ps|ns)$} $timescale -> step unit
set seconds [expr {$duration * $step * ($unit eq "ns" ? 1e-9 : 1e-12)}]
puts $record [format "%-45s %10s %8s %8s %8s" macro "A_CLK MHz" "A_MEN" "A_WEN" "A_REN"]
puts $record [format "%-45s %10s %8s %8s %8s" "" "(rises)" "high" "high" "high"]
foreach inst $macros {
  lassign [pin_record $inst A_CLK] - clock_toggles
  if {$clock_toggles eq ""} {
    set row [format "%-45s %10s" [plain [$inst getName]] "none"]
  } else {
    set row [format "%-45s %10.2f" [plain [$inst getName]] [expr {$clock_toggles / 2.0 / $seconds / 1e6}]]
  }
  foreach pin {A_MEN A_WEN A_REN} {
    lassign [pin_record $inst $pin] share -
    if {$share eq ""} {
      append row [format " %8s" none]
    } else {
      append row [format " %8.4f" $share]
    }
  }
  puts $record $row
}

# Clock pin energy of the SRAMs by state, from their Liberty
# The rise energy of A_CLK under each "when" of the pin, in pJ. With A_MEN
# low the macro still draws this on every rising edge that reaches it.
puts $record "\nA_CLK internal energy per rising edge (pJ), typical corner"
foreach {master lib} $sram_libs {
  set in [open $lib]
  set text [read $in]
  close $in
  set start [string first "pin(A_CLK)" $text]
  set end [string first "bus(A_DIN)" $text $start]
  if {$start < 0 || $end < 0} {
    error "no A_CLK pin in $lib"
  }
  set body [string range $text $start $end]
  set states [regexp -all -inline {when : "([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\);} $body]
  if {[llength $states] == 0} {
    error "no internal power of A_CLK in $lib"
  }
  foreach {- when energy} $states {
    set when [regsub -all {\s+} $when { }]
    set note [expr {[string match "!A_MEN*" $when] ? "A_MEN low" : ""}]
    puts $record [format "  %-32s %-28s %8.4f  %s" $master $when $energy $note]
  }
}

# Cells that the revision adds or changes
# Each group's total power, summed over its cells, so that the revision and
# release 2.0 can be set side by side. A group without cells reads 0.
set groups {
  "macro clock gates"        {^(g_bank\[[0-3]\]\.u_bank\.g_half\[[01]\]|u_seabed\.g_bank\[[0-3]\])\.u_macro_gate\.}
  "macro clock buffers"      {^macro_clock_buffer_[0-9]+$}
  "pair and store gates"     {^(g_bank\[[0-3]\]\.u_bank|u_seabed)\.u_gate\.}
  "rotation select copies"   {^u_window\.rotation_copy}
  "rotation select original" {^u_sequencer\.read_rotation\[1\]}
  "output stage registers"   {^u_output\.}
  "inferred gates of the output stage" {^clockgate\$_([2-9]|1[0-9]|2[0-2])$}
}
puts $record "\ncell group                               cells   total (mW)"
foreach {label pattern} $groups {
  set cells {}
  foreach inst [get_cells *] {
    if {[regexp $pattern [plain [get_full_name $inst]]]} {
      lappend cells $inst
    }
  }
  set total 0.0
  if {[llength $cells] > 0} {
    sta::redirect_string_begin
    report_power -instances $cells -digits 8
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 5 && [string is double -strict [lindex $words 3]]} {
        set total [expr {$total + [lindex $words 3]}]
      }
    }
  }
  puts $record [format "%-40s %5d %12.4f" $label [llength $cells] [expr {$total * 1e3}]]
}
close $record

set in [open $out_dir/power_$stage.txt]
puts [read $in]
close $in
