# Spare cell groups of a routed DEF against their record and the stitching record
# Arguments by environment: DEF, SPARES (the groups' record), CHAINS, LIMIT_UM,
# PENDING and KEY (the pending list and the key of a listed distance), REPORT,
# and, for an ECO that uses spares, USED (its record of the connections that
# it made).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set recording [info exists ::env(USED)]
set misses 0
set report_lines {}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc report {ok text} {
  set line [expr {$ok ? "ok: $text" : "MISS: $text"}]
  puts $line
  lappend ::report_lines $line
  if {!$ok} {
    incr ::misses
  }
}
proc note {text} {
  puts $text
  lappend ::report_lines $text
}
proc example {items} {
  return [expr {[llength $items] == 0 ? {} : ": [join [lrange $items 0 4] {, }]"}]
}

# Groups of the record
set recorded [dict create]
set file [open $::env(SPARES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(spare_\d+_\d+) (-?[\d.]+) (-?[\d.]+) (\S+)$} $line -> group x y clock]} {
    error "unparsed line in $::env(SPARES): $line"
  }
  dict set recorded $group [list $x $y]
}
close $file

# Groups of the DEF, by instance name
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
set missing [lmap group [dict keys $recorded] {expr {[dict exists $members $group] ? [continue] : $group}}]
set unrecorded [lmap group [dict keys $members] {expr {[dict exists $recorded $group] ? [continue] : $group}}]
report [expr {[dict size $recorded] > 0 && [llength $missing] == 0}] \
  "[dict size $recorded] groups recorded, [llength $missing] of them not in the DEF[example $missing]"
report [expr {[llength $unrecorded] == 0}] "[llength $unrecorded] groups in the DEF and not recorded[example $unrecorded]"

# Cells by kind, and every group made up like the first. Kinds are compared
# without their drive strength, since repair may size a spare flop up.
set kinds [dict create]
set compositions [dict create]
foreach group [dict keys $members] {
  set composition [dict create]
  foreach inst [dict get $members $group] {
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    dict incr composition [regsub {_\d+$} $master {}]
  }
  dict set compositions $group [lsort -stride 2 $composition]
}
set first [lindex [lsort -dictionary [dict keys $compositions]] 0]
set expected [expr {$first eq {} ? {} : [dict get $compositions $first]}]
set uneven [lmap group [dict keys $compositions] {expr {[dict get $compositions $group] eq $expected ? [continue] : $group}}]
set cells 0
note [format "spare groups %d, cells by kind:" [dict size $members]]
foreach master [lsort [dict keys $kinds]] {
  note [format "spare   %-18s %5d" $master [dict get $kinds $master]]
  incr cells [dict get $kinds $master]
}
report [expr {[llength $uneven] == 0}] "[llength $uneven] groups made up otherwise than $first ($expected)[example $uneven]"
foreach {pattern kind} {sg13g2_nand* NAND sg13g2_nor* NOR sg13g2_inv* inverter sg13g2_mux* multiplexer} {
  set count 0
  foreach {master number} $expected {
    if {[string match $pattern $master]} {
      incr count $number
    }
  }
  report [expr {$count > 0}] "$kind cells in each group: $count"
}
set flops_per_group 0
foreach {master number} $expected {
  if {[string match sg13g2_sdf* $master]} {
    incr flops_per_group $number
  }
}
report [expr {$flops_per_group == 1}] "scan flops in each group: $flops_per_group (1)"

# Connections
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc driver_master {net} {
  set iterm [driver $net]
  return [expr {$iterm eq "NULL" ? {} : [[[$iterm getInst] getMaster] getName]}]
}
proc is_tie {master} {
  return [regexp {^sg13g2_tie(lo|hi)$} $master]
}
proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net's source through buffers and inverters: the driving cell and its
# pin, or the port
proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list cell $inst [[$iterm getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]/A]
    }
  }
  return [list none "more than 40 buffers"]
}

# The ECO's record: every connection in the DEF, and every spare named in
# it, as load or driver, used
set recorded_pins [dict create]
set used [dict create]
if {$recording} {
  set group_of [dict create]
  foreach group [dict keys $members] {
    foreach inst [dict get $members $group] {
      dict set group_of [$inst getName] $group
    }
  }
  set connections 0
  set broken {}
  set file [open $::env(USED)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)/([^/\s]+)$} [string trim $line] -> load pin source source_pin]} {
      error "unparsed line in $::env(USED): $line"
    }
    incr connections
    dict set recorded_pins $load/$pin $source/$source_pin
    foreach name [list $load $source] {
      if {[dict exists $group_of $name]} {
        dict set used $name [dict get $group_of $name]
      }
    }

    set inst [$block findInst $load]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      lappend broken "$load/$pin from $source/$source_pin (no such input pin)"
      continue
    }
    set net [$iterm getNet]
    set found nothing
    if {$net ne "NULL"} {
      set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
      set output [driver $net]
      if {[llength $inputs] > 0} {
        set found port/[lindex $inputs 0]
      } elseif {$output ne "NULL"} {
        set found [pin_name $output]
      }
    }
    if {$found ne "$source/$source_pin"} {
      lappend broken "$load/$pin from $source/$source_pin (net [expr {$net eq {NULL} ? {none} : [$net getName]}] from $found)"
    }
  }
  close $file
  report [expr {$connections > 0 && [llength $broken] == 0}] \
    "$connections connections recorded, [llength $broken] of them not in the DEF[example $broken]"
}
set spare_kind [expr {$recording ? "unused spare" : "spare"}]

# Logic and tie cells: every input on a tie cell of the group, every output
# open, every tie net within the group or recorded. A used logic cell has
# every input recorded instead.
set untied {}
set loaded {}
set shared {}
set unrecorded_inputs {}
set flops {}
foreach group [dict keys $members] {
  foreach inst [dict get $members $group] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
      continue
    }
    if {[dict exists $used [$inst getName]] && ![is_tie $master]} {
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isInputSignal] && ![dict exists $recorded_pins [pin_name $iterm]]} {
          lappend unrecorded_inputs [pin_name $iterm]
        }
      }
      continue
    }
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {[is_tie $master]} {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![string match ${group}_* [[$load getInst] getName]] && ![dict exists $recorded_pins [pin_name $load]]} {
            lappend shared "[pin_name $iterm] to [pin_name $load]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend shared "[pin_name $iterm] to a port"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![is_tie [driver_master $net]] || [llength [$net getBTerms]] > 0} {
          lappend untied [pin_name $iterm]
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend loaded [pin_name $iterm]
      }
    }
  }
}
report [expr {[llength $untied] == 0}] "[llength $untied] $spare_kind logic inputs not on a tie cell[example $untied]"
report [expr {[llength $loaded] == 0}] "[llength $loaded] $spare_kind outputs with a load[example $loaded]"
if {$recording} {
  report [expr {[llength $unrecorded_inputs] == 0}] \
    "[llength $unrecorded_inputs] inputs of used spare logic cells not in the record[example $unrecorded_inputs]"
}
report [expr {[llength $shared] == 0}] "[llength $shared] spare tie outputs reaching beyond their group[example $shared]"

# Flops: on a chain of clk, clock from a gate's output tree, data tied low
# and reset tied high, scan enable from scan_en. A used flop has data and
# reset recorded and off the ties, and may have its clock moved to a leaf of
# clk without a gate if the record says so.
set chain_of [dict create]
set chain_clock [dict create]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^#\s+(\d+)\s+(\S+)\s+\d+\s+\S+\s+\S+$} $line -> chain clock]} {
    dict set chain_clock $chain $clock
  } elseif {[regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name]} {
    dict set chain_of $name $chain
  } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
    error "unparsed line in $::env(CHAINS): $line"
  }
}
close $file
set unchained {}
set wrong_clock {}
set wrong_tie {}
set wrong_enable {}
set wrong_used {}
set used_flops {}
set ungated {}
set gates [dict create]
foreach flop $flops {
  set name [$flop getName]
  if {![dict exists $chain_of $name] || [dict get $chain_clock [dict get $chain_of $name]] ne "clk"} {
    lappend unchained $name
  }
  set clock [[$flop findITerm CLK] getNet]
  lassign [expr {$clock eq "NULL" ? {none CLK} : [source_of $clock]}] kind object pin
  if {$kind eq "port" && $object eq "clk" && [dict exists $recorded_pins $name/CLK]} {
    lappend ungated $name
  } elseif {$kind ne "cell" || ![string match sg13g2_slgcp* [[$object getMaster] getName]] || $pin ne "GCLK"} {
    lappend wrong_clock "$name/CLK from $kind [expr {$kind eq {cell} ? [$object getName] : $object}]"
  } else {
    set gate_clock [[$object findITerm CLK] getNet]
    set root [expr {$gate_clock eq "NULL" ? {none CLK} : [source_of $gate_clock]}]
    if {$root ne {port clk}} {
      lappend wrong_clock "$name/CLK from [$object getName], whose clock is not clk"
    }
    dict incr gates [$object getName]
  }
  if {[dict exists $used $name]} {
    lappend used_flops $name
    foreach pin {D RESET_B} {
      set net [[$flop findITerm $pin] getNet]
      if {![dict exists $recorded_pins $name/$pin]} {
        lappend wrong_used "$name/$pin not in the record"
      } elseif {$net eq "NULL" || [is_tie [driver_master $net]]} {
        lappend wrong_used "$name/$pin [expr {$net eq {NULL} ? {open} : {on a tie cell}}]"
      }
    }
  } else {
    foreach {pin tie} {D sg13g2_tielo RESET_B sg13g2_tiehi} {
      set net [[$flop findITerm $pin] getNet]
      if {$net eq "NULL" || [driver_master $net] ne $tie} {
        lappend wrong_tie "$name/$pin not on $tie"
      }
    }
  }
  set net [[$flop findITerm SCE] getNet]
  if {$net eq "NULL" || [source_of $net] ne {port scan_en}} {
    lappend wrong_enable $name/SCE
  }
}
report [expr {[llength $flops] == [dict size $members]}] "[llength $flops] spare flops in [dict size $members] groups"
report [expr {[llength $unchained] == 0}] "[llength $unchained] spare flops not on a chain of clk in the stitching record[example $unchained]"
report [expr {[llength $wrong_clock] == 0}] "[llength $wrong_clock] spare flops not clocked from a clock gate of clk[example $wrong_clock]"
report [expr {[llength $wrong_tie] == 0}] "[llength $wrong_tie] $spare_kind flop pins not tied (D low, RESET_B high)[example $wrong_tie]"
if {$recording} {
  report [expr {[llength $wrong_used] == 0}] \
    "[llength $wrong_used] used spare flop pins (D, RESET_B) not recorded or on a tie cell[example $wrong_used]"
}
report [expr {[llength $wrong_enable] == 0}] "[llength $wrong_enable] spare flops whose SCE is not on scan_en[example $wrong_enable]"
note [format "spare flops %d, on %d clock gates, %d on chains" [llength $flops] [dict size $gates] \
  [expr {[llength $flops] - [llength $unchained]}]]
if {$recording} {
  note "spare flops used [llength $used_flops], [llength $ungated] of them on clk without a gate[example $ungated]"
}

# Used groups. A group whose flop or multiplexer is used is no longer free,
# and only free groups count for the distance below.
set used_groups [dict create]
dict for {name group} $used {
  dict lappend used_groups $group $name
}
set taken [dict create]
foreach group [lsort -dictionary [dict keys $used_groups]] {
  set names [lsort -dictionary [dict get $used_groups $group]]
  foreach name $names {
    if {[regexp {^sg13g2_(sdf|mux)} [[[$block findInst $name] getMaster] getName]]} {
      dict set taken $group 1
    }
  }
  set cells_named [lmap name $names {string range $name [string length ${group}_] end}]
  note "spare group $group used: [join $cells_named {, }] ([expr {[dict exists $taken $group] ? {not free} : {free}}])"
}
if {$recording} {
  set free [expr {[dict size $members] - [dict size $taken]}]
  note "spare groups used [dict size $used_groups], cells used [dict size $used], free groups $free"
}
set group_kind [expr {$recording ? "free spare group" : "spare group"}]

# Group centres, and how far each group's cells lie from its recorded point
set centres {}
set spread 0.0
foreach group [dict keys $members] {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [dict get $members $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
    if {[dict exists $recorded $group]} {
      lassign [dict get $recorded $group] record_x record_y
      set spread [expr {max($spread, hypot([um [$box xMin]] - $record_x, [um [$box yMin]] - $record_y))}]
    }
  }
  if {![dict exists $taken $group]} {
    lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

# Distance from every standard cell with a signal pin (fill, decap and tap
# cells have none) to the centre of the nearest free group
set farthest 0.0
set farthest_cell {}
set farthest_group {}
set measured 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [llength [signal_iterms $inst]] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set nearest 1e9
  set nearest_group {}
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  incr measured
  if {$nearest > $::env(LIMIT_UM)} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s (%.1f, %.1f)" [$inst getName] $x $y]
    set farthest_group $nearest_group
  }
}
note [format "spare distance: %d cells, farthest %.1f um from group %s, at %s, %d cells beyond %s um" \
  $measured $farthest $farthest_group $farthest_cell $beyond $::env(LIMIT_UM)]
note [format "spare spread: cells at most %.1f um from their group's recorded point" $spread]

# A distance above the limit passes up to the figure at the head of its
# pending row ('KEY 193.8 um: ...'), and a row with nothing above the limit is stale.
set listed {}
set file [open $::env(PENDING)]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s} $line -> key] && $key eq $::env(KEY)} {
    if {![regexp {^\S+\s+([\d.]+) um:} $line -> listed]} {
      report 0 "pending row $::env(KEY) does not begin with its figure in um"
      set listed {}
    }
  }
}
close $file
set limit $::env(LIMIT_UM)
if {$measured == 0} {
  report 0 "no standard cell to measure"
} elseif {$farthest <= $limit} {
  report [expr {$listed eq {}}] [format "every cell within %s um of a %s (farthest %.1f um)%s" $limit $group_kind $farthest \
    [expr {$listed eq {} ? {} : ", but pending row $::env(KEY) lists $listed um"}]]
} elseif {$listed ne {} && $farthest <= $listed + 0.05} {
  report 1 [format "farthest cell %.1f um from a %s, above %s um, listed as pending at %s um" $farthest $group_kind $limit \
    $listed]
} else {
  report 0 [format "farthest cell %.1f um from a %s, above %s um%s" $farthest $group_kind $limit \
    [expr {$listed eq {} ? " and no pending row $::env(KEY)" : ", more than the $listed um of pending row $::env(KEY)"}]]
}

puts "FIGURE spare_groups [dict size $members]"
puts "FIGURE spare_cells $cells"
puts [format "FIGURE spare_distance_max_um %.1f" $farthest]
if {$recording} {
  puts "FIGURE spare_groups_used [dict size $used_groups]"
  puts "FIGURE spare_cells_used [dict size $used]"
}

set file [open $::env(REPORT) w]
puts $file "Spare cells of $::env(DEF)[expr {$recording ? ", with the connections recorded in $::env(USED)" : {}}]\n"
puts $file [join $report_lines \n]
puts $file [expr {$misses == 0 ? "\nPASS spare cells" : "\nFAIL spare cells: $misses misses"}]
close $file

if {$misses == 0} {
  puts "PASS spare cells"
} else {
  puts "FAIL spare cells: $misses misses"
  exit 1
}
