# Placed design against the floorplan and scan targets of the specification.
# Arguments by environment: DEF, CHAINS (the stitching record), FLOW_DIR.
# Prints one line per check and FAIL or PASS at the end; exits 1 on any miss.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set misses 0
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc report {ok text} {
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "MISS: $text"
    incr ::misses
  }
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect - 4.0 / 3.0) < 0.005}] "die $die_width x $die_height um, aspect [format %.4f $aspect] (4:3)"

source $::env(FLOW_DIR)/outline.tcl
report [expr {abs([lindex $die_area 2] - $die_width) < 0.01 && abs([lindex $die_area 3] - $die_height) < 0.01}] \
  "die equals the frozen outline [lrange $die_area 2 3]"

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "FIGURE utilization_pct [format %.1f $utilization]"
report [expr {$utilization >= 55.0 && $utilization <= 75.0}] "utilization [format %.1f $utilization]% (62% at the start, at most 75% placed)"

# Macros: count, orientation, keep-out (the floorplan's row halo: 10 um at the
# ends, 2.2 um above and below for NW.b1)
report [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"
foreach inst $macros {
  set orient [$inst getOrient]
  report [expr {$orient in {R0 MX}}] "[$inst getName] orientation $orient (R0 or MX)"
}
set halo_x 10.0
set halo_y 2.2
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x + 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo_y + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo_x - 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo_y - 0.01}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
}
report [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of $halo_x x $halo_y um"

# Pin sides and layers
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    bf_* {
      set expected west
    }
    rec_* {
      set expected east
    }
    scan_* {
      set expected north
    }
    default {
      set expected south
    }
  }
  if {[pin_side $bterm] ne $expected} {
    lappend wrong_side "$name [pin_side $bterm]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong_layer "$name $layer"
      }
    }
  }
}
report [expr {[llength $wrong_side] == 0}] "pins on their edge (bf west, rec east, host and clocks south, scan north): [lrange $wrong_side 0 5]"
report [expr {[llength $wrong_layer] == 0}] "signal pins on Metal1 to Metal5: [lrange $wrong_layer 0 5]"

# Routing layers set by the flow
set routing_lines [exec grep -h "set_routing_layers" {*}[glob $::env(FLOW_DIR)/*.tcl]]
set layer_ok [expr {[string length $routing_lines] > 0}]
foreach line [split $routing_lines "\n"] {
  if {[regexp {(-signal|-clock)\s+(\S+)-(\S+)} $line -> kind low high]} {
    if {$high ni {Metal2 Metal3 Metal4 Metal5} || $low ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      set layer_ok 0
    }
  } else {
    set layer_ok 0
  }
}
report $layer_ok "routing layers in the flow stay within Metal1 to Metal5"

# Scan chains, traced through the database from each scan_in port
# The next scan flop or port on a chain, through buffers and inverters that
# repair may have put on the way. Returns the kind, the object and the
# number of inversions passed.
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      return [list flop $inst 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName] 0]
    }
  }
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        continue
      }
      set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
      set found [next_flop [[$inst findITerm $output] getNet] [expr {$depth + 1}]]
      if {[lindex $found 0] ne "none"} {
        set inversions [expr {[lindex $found 2] + ($output eq "Y")}]
        return [list [lindex $found 0] [lindex $found 1] $inversions]
      }
    }
  }
  return [list none {} 0]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set chains_ok 1
set traced_lengths [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    report 0 "chain $chain has no scan_in"
    set chains_ok 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last {}
  set end {}
  set inversions 0
  while {1} {
    lassign [next_flop $net] kind object passed
    set inversions [expr {$inversions + $passed}]
    if {$kind eq "flop"} {
      incr length
      set last $object
      set net [[$object findITerm Q] getNet]
    } else {
      set end $object
      break
    }
    if {$net eq "NULL" || $length > 2000} {
      break
    }
  }
  set stitched [expr {$stitched + $length}]
  set ends_on_sync [expr {$last ne {} && [regexp {stage1} [$last getName]]}]
  set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $length <= 1000 && !$ends_on_sync}]
  report $ok "chain $chain: $length flops from scan_in\[$chain\] to $end, $inversions inversions"
  if {!$ok} {
    set chains_ok 0
  }
  dict set traced_lengths $chain $length
}
report [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the sixteen chains"

# Stitching record against the trace
if {[info exists ::env(CHAINS)]} {
  set record_lengths [dict create]
  set record_members [dict create]
  set record_file [open $::env(CHAINS)]
  while {[gets $record_file line] >= 0} {
    if {[regexp {^#\s+(\d+)\s+\S+\s+(\d+)\s+\S+\s+\S+$} $line -> chain length]} {
      dict set record_lengths $chain $length
    } elseif {[regexp {^(\d+)\s+\d+\s+\S+$} $line -> chain]} {
      dict incr record_members $chain
    } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
      error "unparsed line in $::env(CHAINS): $line"
    }
  }
  close $record_file
  set record_misses {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set listed [expr {[dict exists $record_lengths $chain] ? [dict get $record_lengths $chain] : "none"}]
    set members [expr {[dict exists $record_members $chain] ? [dict get $record_members $chain] : 0}]
    set placed [expr {[dict exists $traced_lengths $chain] ? [dict get $traced_lengths $chain] : "none"}]
    if {$listed ne $placed || $members ne $placed} {
      lappend record_misses "chain $chain ($listed listed, $members lines, $placed placed)"
    }
  }
  report [expr {[llength $record_misses] == 0}] \
    "stitching record agrees with the traced chains: [join [lrange $record_misses 0 3]]"
} else {
  report 0 "no stitching record given (CHAINS)"
}

if {$misses == 0} {
  puts "PASS placed design"
} else {
  puts "FAIL placed design: $misses misses"
  exit 1
}
