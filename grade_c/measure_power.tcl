# Power by group at the typical corner, with the workload's activity on a layout stage
# The activity is a simulation of the stage's own netlist over the whole
# workload run, reset and the idle tail included, which is how the sign-off
# averages its sustained figure. The standard cells' typical Liberty is the
# one that the sign-off reads, the flow's copy of the kit's.

set_thread_count $::env(LAYOUT_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(MEASURE_STAGE)
set out_dir $::env(MEASURE_OUT)
set saif $::env(MEASURE_SAIF)
set scope $::env(MEASURE_SCOPE)
file mkdir $out_dir

# Views
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $srams {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $::env(TYPICAL_LIBERTY)
foreach master $srams {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $layout_dir/$stage.def

set sdc_mode func
read_sdc $::env(SDC_FILE)

# A stage with its clock tree is timed with propagated clocks. With ideal
# clocks the timer took other slews at the clock pins, and release 2.2's
# routed design read 1 mW more.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# A stage without a clock tree
# Its gates drive their registers directly, which gives slews far outside
# the Liberty tables. The clock pins take the mean slew of release 2.2's
# routed lanes instead, and the tree is estimated from that design's energy
# per clock pin transition (MEASURE_REFERENCE, a record of this script).
if {$clocks eq "ideal"} {
  set reference $::env(MEASURE_REFERENCE)
  set in [open $reference]
  set text [read $in]
  close $in
  if {![regexp {lane clock pin slew, mean ([0-9.]+) ns} $text -> clock_slew]
      || ![regexp {clock energy below the lane gates ([0-9.]+) fJ} $text -> leaf_energy]
      || ![regexp {clock energy of the upper tree ([0-9.]+) fJ} $text -> upper_energy]} {
    error "$reference has no clock slew or clock energy"
  }
  set clock_pins {}
  foreach inst [get_cells *] {
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [get_property $inst ref_name]]} {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend clock_pins $pin
        }
      }
    }
  }
  set_assigned_transition -rise $clock_slew $clock_pins
  set_assigned_transition -fall $clock_slew $clock_pins
  set clocks "ideal, [llength $clock_pins] clock pins at $clock_slew ns"
}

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

# Net activity from the simulation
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
      dict set activity [plain $net] [list $t1 $tc]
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
if {$duration eq "" || ![regexp {^(\d+) ?(ps|ns)$} $timescale -> step unit] || [dict size $activity] == 0} {
  error "$saif has no duration, time scale or nets in $scope"
}
set seconds [expr {$duration * $step * ($unit eq "ns" ? 1e-9 : 1e-12)}]

# Each pin takes the record of its net, as toggles per second and the share
# of time high. A pin whose net the simulation lacks stops the measurement.
proc record_of {net_name} {
  if {![dict exists $::activity $net_name]} {
    return ""
  }
  lassign [dict get $::activity $net_name] t1 tc
  return [list [expr {$tc / $::seconds}] [expr {double($t1) / $::duration}]]
}

set pins 0
set annotated 0
set missing_nets {}
foreach port [get_ports *] {
  set record [record_of [plain [get_full_name $port]]]
  if {$record ne "" && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$record
  }
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set net_name [plain [get_full_name [$pin net]]]
    set record [record_of $net_name]
    if {$record eq ""} {
      lappend missing_nets $net_name
      continue
    }
    sta::set_power_pin_activity $pin {*}$record
    incr annotated
  }
}
set missing_nets [lsort -unique $missing_nets]
if {$annotated != $pins} {
  error "[expr {$pins - $annotated}] of $pins pins have no activity record, on nets such as [lrange $missing_nets 0 4]"
}

# Cell kinds
set block [ord::get_db_block]
set kind [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    set class gate
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set class register
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
    set class buffer
  } else {
    set class logic
  }
  dict set kind [$inst getName] $class
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Units of named cells
# Registers, macros and the architectural gates keep their RTL names.
proc unit_of {name} {
  set name [plain $name]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.(window|lead_line|lag_line|lead_out|lag_out|middle)\[} $name]} {
    return lane_window
  }
  if {[regexp {^g_lane\[\d+\]\.} $name]} {
    return lane
  }
  if {[regexp {^(u_window|u_counter|u_picker|u_sequencer|u_seabed|u_output)\.} $name]} {
    return vote
  }
  if {[regexp {^([a-z_]+)(\[\d+\])?\.} $name -> unit]} {
    return $unit
  }
  return unnamed
}

# Clock network
# Walked from each clock port through buffers and gates. Every buffer
# belongs to the nearest gate above it, or to the upper tree.
set clock_owner [dict create]
set gate_sinks [dict create]
set sink_rate [dict create]
proc add_sink {owner net} {
  set rate [lindex [record_of [plain [$net getName]]] 0]
  if {$rate ne ""} {
    dict set ::sink_rate $owner [expr {([dict exists $::sink_rate $owner] ? [dict get $::sink_rate $owner] : 0.0) + $rate}]
  }
}
set walk {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend walk [list [$bterm getNet] ""]
  }
}
while {[llength $walk] > 0} {
  set next {}
  foreach item $walk {
    lassign $item net owner
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_owner $name]} {
        continue
      }
      switch [dict get $kind $name] {
        buffer {
          dict set clock_owner $name $owner
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next [list $out $owner]
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          dict set clock_owner $name $name
          dict set gate_sinks $name {}
          add_sink $owner $net
          lappend next [list [output_net $inst] $name]
        }
        macro {
          add_sink $owner $net
          if {$owner ne ""} {
            dict lappend gate_sinks $owner macro
          }
        }
        default {
          add_sink $owner $net
          if {$owner ne ""} {
            dict lappend gate_sinks $owner [unit_of $name]
          }
        }
      }
    }
  }
  set walk $next
}

# A gate belongs to the unit of most of its registers, so that the
# inferred gates, which have no RTL name, find their unit.
set gate_unit [dict create]
dict for {gate sinks} $gate_sinks {
  set counts [dict create]
  foreach unit $sinks {
    if {$unit eq "lane_window"} {
      set unit lane
    }
    dict incr counts $unit
  }
  set best unnamed
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  dict set gate_unit $gate $best
}

# Groups of the named cells and of the clock network
set group [dict create]
dict for {name class} $kind {
  if {[dict exists $clock_owner $name]} {
    set owner [dict get $clock_owner $name]
    if {$owner eq ""} {
      dict set group $name "rest: upper clock tree"
    } else {
      set unit [dict get $gate_unit $owner]
      set part [expr {$owner eq $name ? "gates" : "buffers"}]
      switch $unit {
        lane { dict set group $name "lane clock: $part" }
        vote { dict set group $name "vote side: clock $part" }
        macro { dict set group $name "macros: clock $part" }
        default { dict set group $name "rest: $unit clock $part" }
      }
    }
  } elseif {$class eq "macro"} {
    dict set group $name "macros"
  } elseif {$class eq "register"} {
    switch [set unit [unit_of $name]] {
      lane_window { dict set group $name "lane window cells" }
      lane { dict set group $name "lane other registers" }
      vote { dict set group $name "vote side: registers" }
      default { dict set group $name "rest: $unit registers" }
    }
  }
}

# Logic goes to the unit of the nearest register, macro, gate or output port
# that it feeds, found by walking back from their inputs.
proc logic_group {seed_group} {
  switch -glob $seed_group {
    "lane window cells" - "lane other registers" - "lane clock:*" { return "lane logic" }
    "vote side:*" { return "vote side: logic" }
    "macros*" { return "rest: macro input logic" }
    "rest: upper clock tree" { return "rest: clock root logic" }
  }
  regexp {^rest: (\S+)} $seed_group -> unit
  return "rest: $unit logic"
}

set walk {}
dict for {name seed_group} $group {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend walk [list [$iterm getNet] [logic_group $seed_group]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend walk [list [$bterm getNet] "rest: output ports"]
  }
}
while {[llength $walk] > 0} {
  set next {}
  foreach item $walk {
    lassign $item net label
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $group $name]} {
        continue
      }
      dict set group $name $label
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
          lappend next [list [$input getNet] $label]
        }
      }
    }
  }
  set walk $next
}

# Power of each cell, summed by group
set scene [sta::cmd_scene]
set sums [dict create]
set cells [dict create]
set sta_inst [dict create]
foreach inst [sta::network_leaf_instances] {
  set odb_name [[sta::sta_to_db_inst $inst] getName]
  dict set sta_inst $odb_name $inst
  set label [expr {[dict exists $group $odb_name] ? [dict get $group $odb_name] : "rest: fill, taps and unreached cells"}]
  set power [sta::instance_power $inst $scene]
  dict incr cells $label
  if {![dict exists $sums $label]} {
    dict set sums $label {0.0 0.0 0.0 0.0}
  }
  set sum {}
  foreach value [dict get $sums $label] add $power {
    lappend sum [expr {$value + $add}]
  }
  dict set sums $label $sum
}

set design [sta::design_power $scene]

# Clock and scan data pins of the lanes' registers
# Each register's pin is set still in turn and the cell's power taken
# again, so that the difference is the internal power that the pin's
# transitions draw. A scan flop's SCD pin draws it with scan_en low too.
set pin_shares [dict create]
set clock_slews {}
foreach label {"lane window cells" "lane other registers"} {
  set insts {}
  dict for {name member} $group {
    if {$member eq $label} {
      lappend insts [dict get $sta_inst $name]
    }
  }
  foreach pin_name {CLK SCD D} {
    set held {}
    foreach inst $insts {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
          lappend held $inst $pin [get_property $pin activity]
          if {$pin_name eq "CLK"} {
            lappend clock_slews [get_property $pin slew_max]
          }
        }
      }
    }
    if {$pin_name eq "CLK" && [llength $held] != 3 * [llength $insts]} {
      error "a register of $label has no clock pin"
    }
    foreach {inst pin saved} $held {
      sta::set_power_pin_activity $pin 0.0 [lindex $saved 1]
    }
    set still 0.0
    foreach inst $insts {
      set still [expr {$still + [lindex [sta::instance_power $inst $scene] 0]}]
    }
    dict set pin_shares $label $pin_name [expr {[lindex [dict get $sums $label] 0] - $still}]
    foreach {inst pin saved} $held {
      sta::set_power_pin_activity $pin [lindex $saved 0] [lindex $saved 1]
    }
  }
}

# Record
set record [open $out_dir/power_$stage.txt w]
puts $record "stage $stage, typical corner ([file tail $::env(TYPICAL_LIBERTY)]), parasitics $parasitics, clocks $clocks"
puts $record "activity $saif ($scope), [format %.3f [expr {$seconds * 1e6}]] us"
puts $record [format "annotation %d of %d pins (%.3f%%), %d nets without a record" $annotated $pins \
  [expr {100.0 * $annotated / $pins}] [llength $missing_nets]]
if {[llength $missing_nets] > 0} {
  puts $record "  for example [lrange $missing_nets 0 4]"
}

set order {
  "lane window cells" "lane other registers" "lane logic" "lane clock: gates" "lane clock: buffers"
  "vote side: registers" "vote side: logic" "vote side: clock gates" "vote side: clock buffers"
  "macros" "macros: clock gates" "macros: clock buffers"
}
foreach label [lsort [dict keys $sums]] {
  if {$label ni $order} {
    lappend order $label
  }
}
puts $record [format "\n%-44s %6s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total (mW)"]
set total {0.0 0.0 0.0 0.0}
foreach label $order {
  if {![dict exists $sums $label]} {
    continue
  }
  set sum [dict get $sums $label]
  lassign $sum internal switching leakage all
  puts $record [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" $label [dict get $cells $label] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
  if {[dict exists $pin_shares $label]} {
    foreach {pin_name words} {CLK "clock pins" SCD "scan data pins" D "data pins"} {
      puts $record [format "%-44s %6s %10.3f" "  of which $words (internal)" "" [expr {[dict get $pin_shares $label $pin_name] * 1e3}]]
    }
  }
  set sum_all {}
  foreach value $total add $sum {
    lappend sum_all [expr {$value + $add}]
  }
  set total $sum_all
}
lassign $total internal switching leakage all
puts $record [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" "sum of the groups" [llength [sta::network_leaf_instances]] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
lassign [lrange $design 0 3] internal switching leakage design_total
puts $record [format "%-44s %6s %10.3f %10.3f %10.4f %10.3f" "design total" "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$design_total * 1e3}]]

# Seven summary groups
puts $record [format "\n%-44s %6s %10s %10s %10s %10s" "summary group" cells internal switching leakage "total (mW)"]
foreach {title pattern} {
  "(a) lane window cells" {^lane window cells$}
  "(b) lanes' other registers" {^lane other registers$}
  "(c) lane logic" {^lane logic$}
  "(d) clock below the lane gates, gates incl." {^lane clock: }
  "(e) vote side" {^vote side: }
  "(f) macros, their gates and clock buffers" {^macros}
  "(g) the rest" {^rest: }
} {
  set sum {0.0 0.0 0.0 0.0}
  set count 0
  dict for {label values} $sums {
    if {[regexp $pattern $label]} {
      set added {}
      foreach value $sum add $values {
        lappend added [expr {$value + $add}]
      }
      set sum $added
      incr count [dict get $cells $label]
    }
  }
  puts $record [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f" $title $count \
    {*}[lmap value $sum {expr {$value * 1e3}}]]
}

# Clock network per clock pin transition
# The tree below the lanes' gates and the upper tree, each as its power over
# the transitions per second of the clock pins that it drives, for sizing a
# tree that does not exist yet.
if {$clocks eq "propagated"} {
  set lane_rate 0.0
  dict for {gate unit} $gate_unit {
    if {$unit eq "lane" && [dict exists $sink_rate $gate]} {
      set lane_rate [expr {$lane_rate + [dict get $sink_rate $gate]}]
    }
  }
  set lane_tree [expr {[lindex [dict get $sums "lane clock: buffers"] 3] + [lindex [dict get $sums "lane clock: gates"] 1]}]
  set upper_tree [lindex [dict get $sums "rest: upper clock tree"] 3]
  set upper_rate [dict get $sink_rate ""]
  set mean_slew [expr {[tcl::mathop::+ {*}$clock_slews] / [llength $clock_slews]}]
  puts $record ""
  puts $record [format "lane clock pin slew, mean %.4f ns over %d pins" $mean_slew [llength $clock_slews]]
  puts $record [format "clock energy below the lane gates %.3f fJ per clock pin transition (%.3f mW, %.4g transitions/s)" \
    [expr {$lane_tree / $lane_rate * 1e15}] [expr {$lane_tree * 1e3}] $lane_rate]
  puts $record [format "clock energy of the upper tree %.3f fJ per clock pin transition (%.3f mW, %.4g transitions/s)" \
    [expr {$upper_tree / $upper_rate * 1e15}] [expr {$upper_tree * 1e3}] $upper_rate]
}

# Clock tree estimate of a stage without a tree
# Every clock pin below a gate costs the routed lanes' energy per
# transition, and every clock pin on the ungated clock the upper tree's
# mean. The estimate replaces the gates' own output switching.
if {[string match ideal* $clocks]} {
  set below_rate 0.0
  dict for {owner rate} $sink_rate {
    if {$owner ne ""} {
      set below_rate [expr {$below_rate + $rate}]
    }
  }
  set gate_switching 0.0
  dict for {label values} $sums {
    if {[regexp {(gates|clock gates)$} $label]} {
      set gate_switching [expr {$gate_switching + [lindex $values 1]}]
    }
  }
  set upper_rate [expr {[dict exists $sink_rate ""] ? [dict get $sink_rate ""] : 0.0}]
  set below_tree [expr {$below_rate * $leaf_energy * 1e-15}]
  set upper_tree [expr {$upper_rate * $upper_energy * 1e-15}]
  puts $record ""
  puts $record [format "%-44s %10.3f (%.4g transitions/s at %.3f fJ)" "clock tree below the gates, estimate" \
    [expr {$below_tree * 1e3}] $below_rate $leaf_energy]
  puts $record [format "%-44s %10.3f (%.4g transitions/s at %.3f fJ)" "upper clock tree, estimate" \
    [expr {$upper_tree * 1e3}] $upper_rate $upper_energy]
  puts $record [format "%-44s %10.3f" "less the gates' output switching" [expr {-$gate_switching * 1e3}]]
  puts $record [format "%-44s %10.3f" "design total with the tree estimate" \
    [expr {($design_total + $below_tree + $upper_tree - $gate_switching) * 1e3}]]
}
close $record

set in [open $out_dir/power_$stage.txt]
puts [read $in]
close $in
if {abs($all - $design_total) > 1e-4 * $design_total} {
  error "the groups sum to [expr {$all * 1e3}] mW, not the design's [expr {$design_total * 1e3}] mW"
}
