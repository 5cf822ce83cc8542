# One lane's synthesized netlist alone: setup at the slow corner, or power at the typical corner
# The power takes lane 0's activity from a workload run in which every lane
# is this netlist, so every net has its own record. The netlist has no
# placement, so wires are left out, and the clock tree below the gates is
# estimated from release 2.2's routed tree, its clock pin slew and its
# energy per clock pin transition.

set_thread_count $::env(LANE_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(LANE_CORNER)
set netlist $::env(LANE_NETLIST)
set record_file $::env(LANE_RECORD)

# Views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$corner eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
} else {
  read_liberty $::env(TYPICAL_LIBERTY)
}
read_verilog $netlist
link_design bottom_tracker
read_sdc $::env(LANE_SDC)

set record [open $record_file w]
puts $record "netlist $netlist, [llength [get_cells *]] cells, $corner corner"

# Setup
# The gates drive their registers without a tree, so their outputs are
# taken as ideal clock networks, without slew, as synthesis times them.
if {$corner eq "slow"} {
  foreach inst [get_cells *] {
    if {[string match sg13g2_*lgcp* [get_property $inst ref_name]]} {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "GCLK"} {
          set_ideal_network $pin
        }
      }
    }
  }
  set registers [all_registers -clock_pins]
  set register_inputs [all_registers -data_pins]
  sta::redirect_string_begin
  report_checks -path_delay max -from $registers -to $register_inputs -group_path_count 3 -format end
  set internal [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 3 -format end
  set every [sta::redirect_string_end]
  if {![regexp {\n\S+/D \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $internal -> internal_slack]} {
    error "no register to register path"
  }
  puts $record [format "worst setup slack, every path           %8.3f ns" [worst_slack -max]]
  puts $record [format "worst setup slack, register to register %8.3f ns" $internal_slack]
  puts $record "\n$internal\n$every"
  close $record
  exit
}

# Release 2.2's clock figures
set reference $::env(LANE_REFERENCE)
set in [open $reference]
set text [read $in]
close $in
if {![regexp {lane clock pin slew, mean ([0-9.]+) ns} $text -> clock_slew]
    || ![regexp {clock energy below the lane gates ([0-9.]+) fJ} $text -> leaf_energy]
    || ![regexp {clock energy of the upper tree ([0-9.]+) fJ} $text -> upper_energy]} {
  error "$reference has no clock slew or clock energy"
}

# Scan twins
# The layout swaps every flop for its scan twin, whose data and scan data
# pins draw more than the plain flop's data pin. The chain here runs in name
# order, so that a register's scan data pin sees a neighbor of its own kind.
set block [ord::get_db_block]
set db [ord::get_db]
set scan $::env(LANE_SCAN)
if {$scan} {
  set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
      lappend flops [$inst getName]
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
  }
  set previous $scan_enable
  foreach name [lsort -dictionary $flops] {
    set inst [$block findInst $name]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [[$inst getMaster] getName]]] ${name}_twin]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect $previous
    set previous [[$twin findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
  }
  puts $record "scan: [llength $flops] flops swapped for their scan twins, chained in name order"
} else {
  puts $record "scan: flops as synthesized"
}

# Clock pins take the routed tree's slew
set clock_pins {}
foreach inst [get_cells *] {
  if {[regexp {^sg13g2_(s?df|dl[hl])} [get_property $inst ref_name]]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend clock_pins $pin
      }
    }
  }
}
set_assigned_transition -rise $clock_slew $clock_pins
set_assigned_transition -fall $clock_slew $clock_pins
puts $record "clock pins: [llength $clock_pins] registers at $clock_slew ns"

# Activity of lane 0, net by net
proc plain {name} {
  return [string map {\\ {}} $name]
}

set saif $::env(LANE_SAIF)
set scope $::env(LANE_SCOPE)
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
    lappend path [plain $name]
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

proc record_of {net_name} {
  if {![dict exists $::activity $net_name]} {
    return ""
  }
  lassign [dict get $::activity $net_name] t1 tc
  return [list [expr {$tc / $::seconds}] [expr {double($t1) / $::duration}]]
}

foreach port [get_ports *] {
  set record_of_port [record_of [plain [get_full_name $port]]]
  if {$record_of_port ne "" && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$record_of_port
  }
}
set pins 0
set annotated 0
set missing_nets {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set net_name [plain [get_full_name [$pin net]]]
    set pin_record [record_of $net_name]
    if {$pin_record eq ""} {
      lappend missing_nets $net_name
      continue
    }
    sta::set_power_pin_activity $pin {*}$pin_record
    incr annotated
  }
}
set missing_nets [lsort -unique $missing_nets]
if {$annotated != $pins} {
  error "[expr {$pins - $annotated}] of $pins pins have no activity record, on nets such as [lrange $missing_nets 0 4]"
}
puts $record "activity $saif ($scope), [format %.3f [expr {$seconds * 1e6}]] us"
puts $record [format "annotation %d of %d pins (%.3f%%), %d nets without a record" $annotated $pins \
  [expr {100.0 * $annotated / $pins}] [llength $missing_nets]]
if {[llength $missing_nets] > 0} {
  puts $record "  for example [lrange $missing_nets 0 4]"
}

# Groups
proc group_of {inst} {
  set name [plain [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    if {[string match *u_lane_gate* $name]} {
      return "lane gate"
    }
    if {[string match *g_entry* $name]} {
      return "entry gates"
    }
    return "inferred gates"
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    if {[regexp {^u_lane\.(window|lead_line|lag_line|lead_out|lag_out|middle)\[} $name]} {
      return "window and line registers"
    }
    if {[regexp {^u_lane\.(line_index|index_state)\[} $name]} {
      return "line index registers"
    }
    return "other registers"
  }
  return "logic"
}

set scene [sta::cmd_scene]
set sums [dict create]
set cells [dict create]
set members [dict create]
foreach inst [get_cells *] {
  set label [group_of $inst]
  set power [sta::instance_power $inst $scene]
  dict incr cells $label
  dict lappend members $label $inst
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

# Clock tree estimate
# Each register or gate clock pin costs the routed lanes' energy per clock
# pin transition below their gates. The gates' own clock pins on clk hang
# off the upper tree's last buffers beside the lane gate, so they take the
# same energy; the upper tree's mean per pin, which spans the die, gives
# their upper bound. The estimate replaces the gates' own output switching,
# which the lane alone counts with pin loads only.
set below_rate 0.0
set upper_rate 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set rate [lindex [record_of [plain [$net getName]]] 0]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    set below_rate [expr {$below_rate + $rate}]
  } else {
    set upper_rate [expr {$upper_rate + $rate}]
  }
}
set gate_switching 0.0
foreach label {"lane gate" "entry gates" "inferred gates"} {
  if {[dict exists $sums $label]} {
    set gate_switching [expr {$gate_switching + [lindex [dict get $sums $label] 1]}]
  }
}
set below_tree [expr {$below_rate * $leaf_energy * 1e-15}]
set upper_share [expr {$upper_rate * $leaf_energy * 1e-15}]
set upper_bound [expr {$upper_rate * $upper_energy * 1e-15}]
set tree [expr {$below_tree + $upper_share}]

# Clock, scan data and data pins of the registers
# Each pin is set still in turn and the cell's power taken again, so that
# the difference is the internal power that the pin's transitions draw.
set pin_shares [dict create]
foreach label {"window and line registers" "line index registers" "other registers"} {
  if {![dict exists $members $label]} {
    continue
  }
  foreach pin_name {CLK SCD D} {
    set held {}
    foreach inst [dict get $members $label] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
          lappend held $inst $pin [get_property $pin activity]
        }
      }
    }
    if {[llength $held] == 0} {
      continue
    }
    foreach {inst pin saved} $held {
      sta::set_power_pin_activity $pin 0.0 [lindex $saved 1]
    }
    set still 0.0
    foreach inst [dict get $members $label] {
      set still [expr {$still + [lindex [sta::instance_power $inst $scene] 0]}]
    }
    dict set pin_shares $label $pin_name [expr {[lindex [dict get $sums $label] 0] - $still}]
    foreach {inst pin saved} $held {
      sta::set_power_pin_activity $pin [lindex $saved 0] [lindex $saved 1]
    }
  }
}

puts $record [format "\n%-34s %6s %10s %10s %10s %10s" group cells internal switching leakage "total (mW)"]
set total {0.0 0.0 0.0 0.0}
foreach label {"window and line registers" "line index registers" "other registers" "lane gate" "entry gates" "inferred gates" "logic"} {
  if {![dict exists $sums $label]} {
    puts $record [format "%-34s %6d %10.4f %10.4f %10.5f %10.4f" $label 0 0 0 0 0]
    continue
  }
  set sum [dict get $sums $label]
  lassign $sum internal switching leakage all
  puts $record [format "%-34s %6d %10.4f %10.4f %10.5f %10.4f" $label [dict get $cells $label] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
  if {[dict exists $pin_shares $label]} {
    foreach {pin_name words} {CLK "clock pins" SCD "scan data pins" D "data pins"} {
      if {[dict exists $pin_shares $label $pin_name]} {
        puts $record [format "%-34s %6s %10.4f" "  of which $words (internal)" "" [expr {[dict get $pin_shares $label $pin_name] * 1e3}]]
      }
    }
  }
  set added {}
  foreach value $total add $sum {
    lappend added [expr {$value + $add}]
  }
  set total $added
}
lassign $total internal switching leakage all
puts $record [format "%-34s %6d %10.4f %10.4f %10.5f %10.4f" "sum of the groups" [llength [get_cells *]] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
lassign [lrange $design 0 3] internal switching leakage design_total
puts $record [format "%-34s %6s %10.4f %10.4f %10.5f %10.4f" "lane total" "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$design_total * 1e3}]]
# Other registers by name
set by_name [dict create]
foreach inst [dict get $members "other registers"] {
  regsub -all {\[\d+\]|\$_.*$} [plain [get_full_name $inst]] {} base
  if {![dict exists $by_name $base]} {
    dict set by_name $base {0 0.0}
  }
  lassign [dict get $by_name $base] count power
  dict set by_name $base [list [incr count] [expr {$power + [lindex [sta::instance_power $inst $scene] 3]}]]
}
set ranked [lsort -real -decreasing -index {1 1} [lmap {base values} $by_name {list $base $values}]]
puts $record [format "\n%-34s %6s %10s" "other registers by name" cells "total (mW)"]
foreach entry $ranked {
  lassign $entry base values
  puts $record [format "  %-32s %6d %10.4f" $base {*}[lreplace $values 1 1 [expr {[lindex $values 1] * 1e3}]]]
}
puts $record [format "\n%-34s %6s %10s %10.4f %10s %10.4f" "clock tree below the gates, est." "" "" \
  [expr {$below_tree * 1e3}] "" [expr {$below_tree * 1e3}]]
puts $record [format "%-34s %6s %10s %10.4f %10s %10.4f" "clock pins on clk, est." "" "" \
  [expr {$upper_share * 1e3}] "" [expr {$upper_share * 1e3}]]
puts $record [format "%-34s %6s %10s %10.4f %10s %10.4f" "less the gates' output switching" "" "" \
  [expr {-$gate_switching * 1e3}] "" [expr {-$gate_switching * 1e3}]]
puts $record [format "%-34s %6s %10s %10s %10s %10.4f" "lane total with the tree" "" "" "" "" \
  [expr {($design_total + $tree - $gate_switching) * 1e3}]]
puts $record [format "clock pin transitions: %.4g per second below the gates, %.4g on clk, at %.3f fJ each" \
  $below_rate $upper_rate $leaf_energy]
puts $record [format "clock pins on clk at the upper tree's mean of %.3f fJ: %.4f mW" $upper_energy [expr {$upper_bound * 1e3}]]
close $record

if {abs($all - $design_total) > 1e-4 * $design_total} {
  error "the groups sum to [expr {$all * 1e3}] mW, not the lane's [expr {$design_total * 1e3}] mW"
}
