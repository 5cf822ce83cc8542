# Procedures of the ECO stage

set max_fanout 8
set new_by_name [dict create]
set new_nets [dict create]

# Nets and cells of the patch
# The database keeps the brackets of a flattened name escaped, as the
# netlist reader left them in the release, so that the DEF and the
# parasitics name the new objects as they name the old ones.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}

proc patch_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net_name [database_name $::prefix$name]
    if {[$::block findNet $net_name] ne "NULL"} {
      error "the release already has a net $net_name"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::new_nets $name]
}

proc find_new_inst {name} {
  return [dict get $::new_by_name $name]
}

proc is_new_net {net} {
  foreach candidate [dict values $::new_nets] {
    if {$candidate eq $net} {
      return 1
    }
  }
  return 0
}

# Places
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
  return [inst_xy [$iterm getInst]]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A fixed point that a boundary net gives to the placement, or nothing for
# nets that reach the whole block
proc anchor_of {spec} {
  set kind [lindex $spec 0]
  if {$kind eq "port"} {
    set bterm [$::block findBTerm [lindex $spec 1]]
    if {[lindex $spec 1] in {clk hclk rst_n hresetn scan_en scan_mode}} {
      return {}
    }
    return [bterm_xy $bterm]
  }
  if {$kind eq "cell"} {
    set inst [$::block findInst [lindex $spec 1]]
    set net [[$inst findITerm [lindex $spec 2]] getNet]
    if {$net ne "NULL" && [load_count $net] > 16} {
      return {}
    }
    return [inst_xy $inst]
  }
  return {}
}

proc place_new_cells {cells boundary} {
  set fixed [dict create]
  set neighbours [dict create]
  foreach entry $::patch_cells {
    lassign $entry name master pins
    set inst [find_new_inst $name]
    dict set fixed $inst {}
    foreach {pin net} $pins {
      if {[dict exists $boundary $net]} {
        set xy [anchor_of [dict get $boundary $net]]
        if {[llength $xy] == 2} {
          dict lappend fixed $inst $xy
        }
      }
    }
  }
  foreach inst $cells {
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $fixed $other_inst]} {
          lappend others $other_inst
        } else {
          dict lappend fixed $inst [inst_xy $other_inst]
        }
      }
    }
    dict set neighbours $inst $others
  }

  # Start at the fixed points, or at the mean of all of them
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {inst points} $fixed {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} {
    error "the new cells reach no cell of the release"
  }
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set place [dict create]
  foreach inst $cells {
    dict set place $inst [mean_point [dict get $fixed $inst] $centre]
  }
  for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst $cells {
      set points [dict get $fixed $inst]
      foreach other [dict get $neighbours $inst] {
        lappend points [dict get $place $other]
      }
      dict set next $inst [mean_point $points [dict get $place $inst]]
    }
    set place $next
  }

  foreach inst $cells {
    lassign [dict get $place $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
}

proc mean_point {points default} {
  if {[llength $points] == 0} {
    return $default
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Buffer trees
# The nets of a tree are those that its root reaches through buffers and
# inverters, with the parity of inverters on the way. Clock trees pass
# only buffers.
proc is_buffer_master {name} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb|clkbuf)} $name]
}

proc is_inverter_master {name} {
  return [regexp {^sg13g2_(inv|clkinv)} $name]
}

set tree_cache [dict create]
proc tree_nets {root} {
  set key [$root getName]
  if {[dict exists $::tree_cache $key]} {
    return [dict get $::tree_cache $key]
  }
  set result {}
  set queue [list [list $root 0 0]]
  set seen [dict create $key 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity depth
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set step -1
      if {[is_buffer_master $master]} {
        set step 0
      } elseif {[is_inverter_master $master]} {
        set step 1
      }
      if {$step < 0} {
        continue
      }
      set leaf 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue [list $next [expr {$parity ^ $step}] [expr {$depth + 1}]]
          }
        }
      }
    }
    lappend result [list $net $parity $leaf $depth]
  }
  dict set ::tree_cache $key $result
  return $result
}

# The top of the buffer tree above a net, and the net's parity below it
proc tree_root {net} {
  set parity 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[is_buffer_master $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[is_inverter_master $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set parity [expr {$parity ^ 1}]
    } else {
      break
    }
  }
  return [list $net $parity]
}

proc net_xy {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [iterm_xy $driver]
  }
  foreach bterm [$net getBTerms] {
    return [bterm_xy $bterm]
  }
  error "net [$net getName] has no driver"
}

proc nearest_tree_net {root xy clock {wanted_parity 0} {skip_root 0}} {
  lassign $xy x y
  set best "NULL"
  set best_distance 0
  set fallback "NULL"
  set fallback_distance 0
  foreach item [tree_nets $root] {
    lassign $item net parity leaf
    if {$parity != $wanted_parity || ($clock && !$leaf) || ($skip_root && $net eq $root)} {
      continue
    }
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$fallback eq "NULL" || $distance < $fallback_distance} {
      set fallback $net
      set fallback_distance $distance
    }
    if {[load_count $net] >= $::max_fanout} {
      continue
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  if {$fallback eq "NULL"} {
    error "no net in the tree of [$root getName]"
  }
  if {$clock} {
    return [new_clock_leaf $root $fallback $xy]
  }
  return $fallback
}

# A new leaf beside a full one
# Where every leaf near a new flop already has eight loads, a copy of the
# nearest leaf's buffer is hung on the same parent net, or on the first
# net above it with a free load, and placed at the flop.
set clock_buffer_count 0
proc new_clock_leaf {root leaf xy} {
  set driver [net_driver $leaf]
  set master [[$driver getInst] getMaster]
  set parent [[[$driver getInst] findITerm A] getNet]
  while {[load_count $parent] >= $::max_fanout} {
    set above [net_driver $parent]
    if {$above eq "NULL" || ![is_buffer_master [[[$above getInst] getMaster] getName]]} {
      error "no net with a free load above [$leaf getName] in the tree of [$root getName]"
    }
    set parent [[[$above getInst] findITerm A] getNet]
  }
  incr ::clock_buffer_count
  set name "${::prefix}clock_leaf_$::clock_buffer_count"
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  lassign $xy x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  dict set ::touched [$parent getName] $parent
  set key [$root getName]
  dict set ::tree_cache $key [concat [dict get $::tree_cache $key] [list [list $net 0 1 -1]]]
  puts $::changes "clock leaf $name ([$master getName]) on [$parent getName]"
  return $net
}

# A new clock gate takes its clock where the release's gates of that
# clock take theirs, on the nearest such net with a free load, so that its
# flops are no later than those of the other gates.
proc gate_clock_net {root xy} {
  lassign $xy x y
  set best "NULL"
  set best_distance 0
  foreach item [tree_nets $root] {
    set net [lindex $item 0]
    if {[lindex $item 1] != 0 || [load_count $net] >= $::max_fanout} {
      continue
    }
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_gate 1
      }
    }
    if {!$feeds_gate} {
      continue
    }
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    return [nearest_tree_net $root $xy 1]
  }
  return $best
}

# The release's net for a pin at the cone boundary
proc boundary_net {spec iterm} {
  set xy [iterm_xy $iterm]
  set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  if {$clock && [lindex $spec 0] eq "port"
      && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
    return [gate_clock_net [[$::block findBTerm [lindex $spec 1]] getNet] $xy]
  }
  switch -- [lindex $spec 0] {
    port {
      # A port's own net is left to its input cell where it has one.
      set root [[$::block findBTerm [lindex $spec 1]] getNet]
      set buffered 0
      foreach item [tree_nets $root] {
        if {[lindex $item 0] ne $root} {
          set buffered 1
        }
      }
      return [nearest_tree_net $root $xy $clock 0 $buffered]
    }
    pin {
      set inst [$::block findInst [lindex $spec 1]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $spec 1] in the release"
      }
      set net [[$inst findITerm [lindex $spec 2]] getNet]
      lassign [tree_root $net] root parity
      return [nearest_tree_net $root $xy $clock $parity]
    }
    cell {
      set inst [$::block findInst [lindex $spec 1]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $spec 1] in the release"
      }
      set pin [$inst findITerm [lindex $spec 2]]
      set root [$pin getNet]
      if {$root eq "NULL"} {
        set root [odb::dbNet_create $::block [database_name "$::prefix[lindex $spec 1]_[lindex $spec 2]"]]
        $pin connect $root
      }
      return [nearest_tree_net $root $xy $clock]
    }
    net {
      set net [$::block findNet [lindex $spec 1]]
      if {$net eq "NULL"} {
        error "no net [lindex $spec 1] in the release"
      }
      lassign [tree_root $net] root parity
      return [nearest_tree_net $root $xy $clock $parity]
    }
    gate {
      set inst [$::block findInst [lindex $spec 1]]
      if {$inst eq "NULL"} {
        error "no clock gate [lindex $spec 1] in the release"
      }
      return [nearest_tree_net [[$inst findITerm GCLK] getNet] $xy 1]
    }
    tie {
      set best "NULL"
      set best_distance 0
      foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $spec 1]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [nearest_tree_net [$output getNet] $xy 0]
            lassign [net_xy $net] net_x net_y
            set distance [expr {abs($net_x - [lindex $xy 0]) + abs($net_y - [lindex $xy 1])}]
            if {[load_count $net] < $::max_fanout && ($best eq "NULL" || $distance < $best_distance)} {
              set best $net
              set best_distance $distance
            }
          }
        }
      }
      if {$best eq "NULL"} {
        error "no tie net of [lindex $spec 1] with a free load"
      }
      return $best
    }
  }
  error "unknown boundary kind in $spec"
}

# Scan chains
proc read_chains {path} {
  set chains [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line chain position name
    dict lappend chains $chain $name
  }
  close $stream
  return $chains
}

proc write_chains {chains path} {
  set stream [open $path w]
  puts $stream "# chain clock flops scan_in scan_out, then one line per flop from scan_in: chain position instance"
  dict for {chain members} $chains {
    set clock [expr {$chain == 15 ? "hclk" : "clk"}]
    puts $stream "# $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  }
  dict for {chain members} $chains {
    set position 0
    foreach name $members {
      puts $stream "$chain $position $name"
      incr position
    }
  }
  close $stream
}

proc chain_lengths {chains} {
  set lengths {}
  dict for {chain members} $chains {
    lappend lengths "$chain:[llength $members]"
  }
  return [join $lengths { }]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_buffer_master $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  error "cannot trace the clock of [$inst getName]"
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The net that feeds a flop's scan input, or the chain's scan_out buffer
proc scan_feed {chain members index} {
  if {$index < [llength $members]} {
    set inst [$::block findInst [lindex $members $index]]
    return [$inst findITerm SCD]
  }
  set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  return [[$driver getInst] findITerm A]
}

proc stitch_new_flops {chains cells} {
  # Units: a synchronizer's two stages, or one flop
  set flops {}
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  set units {}
  set taken [dict create]
  foreach inst $flops {
    set name [plain_name $inst]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*sync[^.]*)\.stage1(.*)$} $name -> stem tail]} {
      set partner [$::block findInst "$stem.stage2$tail"]
      if {$partner eq "NULL"} {
        error "no second stage for $name"
      }
      lappend units [list $inst $partner]
      dict set taken [plain_name $partner] 1
    } elseif {[regexp {sync[^.]*\.stage2} $name]} {
      continue
    } else {
      lappend units [list $inst]
    }
    dict set taken $name 1
  }

  foreach unit $units {
    set first [lindex $unit 0]
    set port [clock_port $first]
    set candidates [expr {$port eq "hclk" ? {15} : {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}]
    lassign [inst_xy $first] x y
    set best_chain -1
    set best_index -1
    set best_distance 0
    foreach chain $candidates {
      set index 0
      foreach name [dict get $chains $chain] {
        set inst [$::block findInst $name]
        lassign [inst_xy $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_chain < 0 || $distance < $best_distance} {
          set best_chain $chain
          set best_index $index
          set best_distance $distance
        }
        incr index
      }
    }
    set members [dict get $chains $best_chain]
    if {[llength $members] + [llength $unit] > 999} {
      error "chain $best_chain would reach [expr {[llength $members] + [llength $unit]}] flops"
    }

    # The unit goes in after the nearest flop: it takes the scan data that
    # fed the successor, and the successor takes the unit's last output.
    set successor [scan_feed $best_chain $members [expr {$best_index + 1}]]
    set feed [$successor getNet]
    $successor disconnect
    set net $feed
    foreach inst $unit {
      set scd [$inst findITerm SCD]
      $scd connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [database_name "$::prefix[plain_name $inst]_scan"]]
        $q connect $net
      }
      dict set ::touched [$net getName] $net
    }
    $successor connect $net
    dict set ::touched [$feed getName] $feed
    set names [lmap inst $unit {plain_name $inst}]
    dict set chains $best_chain [linsert $members [expr {$best_index + 1}] {*}$names]
  }
  return $chains
}

# Dead cells
# A cell of the old cones whose outputs no longer reach anything goes,
# and its inputs are looked at in turn.
proc sweep_dead_cells {nets} {
  set removed 0
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[catch {$net getName}] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[load_count $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]
        || [regexp {^sg13g2_(s?df|s?dl|s?lgcp|tie)} $master]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {![$iterm isOutputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        lappend inputs $input_net
      }
    }
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
        $iterm disconnect
        if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
          odb::dbNet_destroy $output_net
        }
      }
    }
    puts $::changes "removed [$inst getName] ($master)"
    odb::dbInst_destroy $inst
    incr removed
    foreach input_net $inputs {
      dict set ::touched [$input_net getName] $input_net
      lappend queue $input_net
    }
  }
  return $removed
}

# Moving a port's only cell next to the pin
# Where a macro lies under the pin, the nearest row is still some 130 um
# away, and the wire must go round the macro. A cell with less gate area
# than a buf_16 is therefore also swapped for one: with a buf_8 (0.73 um2
# of gate) such a wire still gave a ratio of 76, and the buf_16's 1.45 um2
# halve it.
set moved_cells {}
set pin_master sg13g2_buf_16
proc pin_gate_area {inst mterm} {
  set area 0.0
  set model [$mterm getDefaultAntennaModel]
  if {$model eq "NULL"} {
    return $area
  }
  foreach entry [$model getGateArea] {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

proc move_to_pin {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not one"
  }
  set inst [[lindex $loads 0] getInst]
  set pin_master_area [pin_gate_area NULL [[$::db findMaster $::pin_master] findMTerm A]]
  if {[pin_gate_area $inst [[lindex $loads 0] getMTerm]] < $pin_master_area} {
    $inst swapMaster [$::db findMaster $::pin_master]
  }
  lassign [bterm_xy $bterm] pin_x pin_y
  set core [$::block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::moved_cells $inst
  return $inst
}

# Legalization with the release's cells locked
proc legalize_new_cells {} {
  set movable [dict create]
  foreach inst $::new_cells {
    dict set movable $inst 1
  }
  foreach inst $::moved_cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Overflow of a global route report, as in the release's global route
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set entries [regexp -all -line {^violation type: } $text]
  set tracks 0
  foreach {- over} [regexp -all -inline -line {congestion:(\d+)\s*$} $text] {
    incr tracks $over
  }
  if {[regexp -all -line {congestion:} $text] != $entries} {
    error "unparsed entries in $report"
  }
  return $tracks
}

# Leaf buffers for new flops
set leaf_master sg13g2_buf_8
set leaf_count 0

proc split_by_place {sinks} {
  if {[llength $sinks] <= $::max_fanout} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set pa [lindex [iterm_xy $a] $axis]
    set pb [lindex [iterm_xy $b] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_by_place [lrange $sorted $half end]]]
}

# The net for a new leaf buffer: one level above the nearest leaf, so that
# the new flops sit as deep in the tree as their neighbours, with a free
# load, and the nearest of those
proc leaf_parent {root xy} {
  lassign $xy x y
  set nearest_leaf "NULL"
  set nearest_distance 0
  foreach item [tree_nets $root] {
    lassign $item net parity leaf depth
    if {$parity != 0 || !$leaf} {
      continue
    }
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$nearest_leaf eq "NULL" || $distance < $nearest_distance} {
      set nearest_leaf $item
      set nearest_distance $distance
    }
  }
  if {$nearest_leaf eq "NULL"} {
    error "no leaf in the tree of [$root getName]"
  }
  set wanted [expr {max(0, [lindex $nearest_leaf 3] - 1)}]
  set best "NULL"
  set best_key {}
  foreach item [tree_nets $root] {
    lassign $item net parity leaf depth
    if {$parity != 0 || ($leaf && $net ne $root) || [load_count $net] >= $::max_fanout} {
      continue
    }
    lassign [net_xy $net] net_x net_y
    set key [list [expr {abs($depth - $wanted)}] [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq "NULL"} {
    error "no net with a free load above the leaves of [$root getName]"
  }
  set depth -1
  foreach item [tree_nets $root] {
    if {[lindex $item 0] eq $best} {
      set depth [lindex $item 3]
    }
  }
  return [list $best [expr {max(0, $wanted - $depth)}] [expr {max($wanted, $depth) + 1}]]
}

proc hang_on_tree {source sinks} {
  switch -- [lindex $source 0] {
    port { set root [[$::block findBTerm [lindex $source 1]] getNet] }
    gate { set root [[[$::block findInst [lindex $source 1]] findITerm GCLK] getNet] }
    new { set root [[[$::block findInst [lindex $source 1]] findITerm GCLK] getNet] }
    default { error "new flops clocked from $source" }
  }
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
  }
  foreach group [split_by_place $sinks] {
    set xy [mean_point [lmap iterm $group {iterm_xy $iterm}] {0 0}]
    set missing 0
    set leaf_depth 1
    if {[lindex $source 0] eq "new"} {
      set parent $root
    } else {
      lassign [leaf_parent $root $xy] parent missing leaf_depth
    }
    incr ::leaf_count
    set name "${::prefix}clock_leaf_$::leaf_count"
    dict set ::touched [$parent getName] $parent

    # Where the free load lies above the leaves' parents, buffers in series
    # make up the missing levels.
    for {set level 1} {$level <= $missing} {incr level} {
      set stage [odb::dbInst_create $::block [$::db findMaster $::leaf_master] "${name}_level_$level"]
      set stage_net [odb::dbNet_create $::block "${name}_level_${level}_out"]
      $stage_net setSigType CLOCK
      [$stage findITerm A] connect $parent
      [$stage findITerm X] connect $stage_net
      $stage setLocation [expr {round([lindex $xy 0])}] [expr {round([lindex $xy 1])}]
      $stage setPlacementStatus PLACED
      lappend ::new_cells $stage
      dict set ::touched [$stage_net getName] $stage_net
      set parent $stage_net
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $::leaf_master] $name]
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach sink $group {
      $sink connect $net
    }
    $buffer setLocation [expr {round([lindex $xy 0])}] [expr {round([lindex $xy 1])}]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict set ::touched [$parent getName] $parent
    dict set ::touched [$net getName] $net
    set key [$root getName]
    if {[dict exists $::tree_cache $key]} {
      dict set ::tree_cache $key [concat [dict get $::tree_cache $key] [list [list $net 0 1 $leaf_depth]]]
    }
    puts $::changes "clock leaf $name for [llength $group] flops of $source on [$parent getName], $missing levels added"
  }
}

# Repair on the extracted routes
# As the release's repair of its routed database, but setup is repaired to
# 0.45 ns on the nominal parasitics. The new compare path starts at the
# deep tree of the active settings and ends at the output stage's shallow
# one, and with the kit's own Liberty and the sign-off's 12% of extra
# wire capacitance it kept only -0.05 ns of the 0.2 ns that the release's
# margin leaves.
set alarm_setup_margin 0.45
proc repair_alarm {stage} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  set movable [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set movable [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  set_repair_margins
  repair_design -slew_margin 70 -cap_margin 30
  repair_timing -setup -setup_margin $::alarm_setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  clear_repair_margins

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name] && [dict get $movable $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "$stage: $added cells added, [expr {[dict size $movable] - [llength $locked]}] resized or removed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::layout_dir/${stage}_congestion.rpt
  route_in_detail $stage
}
