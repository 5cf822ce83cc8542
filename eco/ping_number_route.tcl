# Detailed route of ECO 2's nets, with every other wire held
# The router moves wires of nets near new ones, and neither fixed wires
# nor dont_touch stop it. In this scratch session, read from the DEF,
# every other routed net is made special, its wires special wires, which
# the router keeps as they are. Only the changed nets' routes are taken
# from its result (eco/ping_number_splice.py).

set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $layout_dir/connected.def
read_guides $layout_dir/connected.guide

set block [ord::get_db_block]
set changed [dict create]
set list [open $layout_dir/ping_number_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in connected.def"
  }
  dict set changed $name $net
}
close $list

# Held nets
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ping number: $held nets held as special wires ($boxes shapes), [dict size $changed] nets to route"

# Clearance from nets near their limits
# No new wire may run beside a wire of a net near its limits
# (critical_nets.txt, from the connection session), the vote window's
# among them, on the same layer closer than PING_CLEARANCE_UM. Their wires within 20 um of the
# changed nets' pins get obstructions that wide. Where a route still comes
# closer elsewhere, those wires get obstructions too and the changed nets
# are routed again, up to three times.
set critical [dict create]
set stream [open $layout_dir/critical_nets.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+) (-?[\d.]+|-?inf) (-?[\d.]+|-?inf)$} $line -> name]} {
    dict set critical $name 1
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unparsed line in critical_nets.txt: $line"
  }
}
close $stream
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(PING_CLEARANCE_UM) * $dbu)}]
set bucket [expr {10 * $dbu}]
set critical_shapes {}
set buckets [dict create]
foreach net [$block getNets] {
  if {![dict exists $critical [$net getName]]} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set index [llength $critical_shapes]
      set layer [[$box getTechLayer] getName]
      lappend critical_shapes [list [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
        for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
          dict lappend buckets $layer,$x,$y $index
        }
      }
    }
  }
}
puts "ping number: [dict size $critical] nets near their limits, [llength $critical_shapes] wire shapes"

# Region of the changed nets' pins
set margin [expr {20 * $dbu}]
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
foreach net [dict values $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set region_x0 [expr {min($region_x0, [$box xMin] - $margin)}]
    set region_y0 [expr {min($region_y0, [$box yMin] - $margin)}]
    set region_x1 [expr {max($region_x1, [$box xMax] + $margin)}]
    set region_y1 [expr {max($region_y1, [$box yMax] + $margin)}]
  }
}
set kept {}
set index 0
foreach item $critical_shapes {
  lassign $item name layer x0 y0 x1 y1
  if {$x1 >= $region_x0 && $x0 <= $region_x1 && $y1 >= $region_y0 && $y0 <= $region_y1} {
    lappend kept $index
  }
  incr index
}

# Shapes of nets near their limits closer than the clearance to a new
# wire, and the nearest distance
# Wire inside a cell that the net reaches is its way into the pin, which
# has no room to move, and is left out.
proc critical_neighbours {} {
  set near [dict create]
  set nearest 1e12
  set nearest_net {}
  set nearest_at {}
  foreach net [dict values $::changed] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        continue
      }
      set layer [[$::shape getTechLayer] getName]
      set x0 [$::shape xMin]
      set y0 [$::shape yMin]
      set x1 [$::shape xMax]
      set y1 [$::shape yMax]
      set inside 0
      foreach box $cells {
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set candidates {}
      for {set x [expr {($x0 - $::clearance) / $::bucket}]} {$x <= ($x1 + $::clearance) / $::bucket} {incr x} {
        for {set y [expr {($y0 - $::clearance) / $::bucket}]} {$y <= ($y1 + $::clearance) / $::bucket} {incr y} {
          if {[dict exists $::buckets $layer,$x,$y]} {
            lappend candidates {*}[dict get $::buckets $layer,$x,$y]
          }
        }
      }
      foreach index [lsort -unique -integer $candidates] {
        lassign [lindex $::critical_shapes $index] name - wx0 wy0 wx1 wy1
        set dx [expr {max(0, max($wx0 - $x1, $x0 - $wx1))}]
        set dy [expr {max(0, max($wy0 - $y1, $y0 - $wy1))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $::clearance} {
          dict set near $index 1
        }
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_net $name
          set nearest_at [format "%s at (%.2f, %.2f)" $layer [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}]]
        }
      }
    }
  }
  return [list [dict keys $near] $nearest [string trim "$nearest_net $nearest_at"]]
}

# Route
# Antenna violations are cured with metal only, since the change adds no cell.
set report $layout_dir/ping_number_route_drc.rpt
for {set round 1} {1} {incr round} {
  set obstructions {}
  foreach index $kept {
    lassign [lindex $critical_shapes $index] name layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -no_timing -bridge_antennas \
    -output_drc $report -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [critical_neighbours] near nearest nearest_net
  puts [format "ping number: route %d, %d wires near their limits kept clear, %d closer than %s um, nearest %.2f um (%s)" \
    $round [llength $kept] [llength $near] $::env(PING_CLEARANCE_UM) [expr {$nearest / double($dbu)}] \
    [expr {$nearest_net eq {} ? {none} : $nearest_net}]]
  if {[llength $near] == 0} {
    break
  }
  if {$round == 3} {
    error [format "a new wire runs %.2f um from net %s, near its limits, after three routes" \
      [expr {$nearest / double($dbu)}] $nearest_net]
  }
  lappend kept {*}$near
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

file delete $report
detailed_route -check_only -output_drc $report
set in [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "ping number: $violations router violations"
if {$violations != 0} {
  error "$violations router violations are left, see $report"
}
foreach net [dict values $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    error "net [$net getName] is not routed"
  }
}

# Only the changed nets' routes are read from this DEF, and the held
# nets' special wires, with patches narrower than a path can state, are
# left out of it.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}
write_def $layout_dir/routed_scratch.def
