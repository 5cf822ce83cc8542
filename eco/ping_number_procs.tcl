# Procedures of ECO 2

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc inst_centre {inst} {
  lassign [inst_xy $inst] x y
  return [list [um $x] [um $y]]
}

proc iterm_point {iterm} {
  return [iterm_xy $iterm]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [bterm_xy $bterm] x y
    lappend points [list [um $x] [um $y]]
  }
  return $points
}

proc net_loads {net} {
  return [load_count $net]
}

proc driver_name {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return "port/[$bterm getName]"
  }
  error "net [$net getName] has no driver"
}

# Record stage

proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
    error "$port has no port buffer, so its change would need a new cell"
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} {
    error "the port buffer [$buffer getName] of $port has an open input"
  }
  lassign [tree_root $input] root parity
  set source [net_driver $root]
  set constant [expr {$source eq "NULL" ? {} : [[[$source getInst] getMaster] getName]}]
  if {!($constant eq "sg13g2_tielo" && $parity == 0) && !($constant eq "sg13g2_tiehi" && $parity == 1)} {
    error "the port buffer [$buffer getName] of $port is not held low by a tie cell"
  }
  return $buffer
}

proc flop_driving {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    error "net [$net getName] does not come from a register"
  }
  return [$driver getInst]
}

# Nets that carry the register behind an output's port buffer, with the
# register's polarity, through the buffers and inverters of its tree
proc port_register_nets {port} {
  set buffer [[net_driver [[$::block findBTerm $port] getNet]] getInst]
  lassign [tree_root [[$buffer findITerm A] getNet]] root
  flop_driving $root
  return [lmap net [same_polarity_nets $root 0] {expr {[llength [$net getBTerms]] > 0 ? [continue] : $net}}]
}

# Nets that carry an input behind its port buffer
proc input_nets {port} {
  set root [[$::block findBTerm $port] getNet]
  return [lsearch -all -inline -not -exact [same_polarity_nets $root 0] $root]
}

proc same_polarity_nets {root wanted} {
  set nets {}
  foreach item [tree_nets $root] {
    lassign $item net parity
    if {$parity == $wanted} {
      lappend nets $net
    }
  }
  return $nets
}

proc nets_points {nets} {
  set points {}
  foreach net $nets {
    lappend points {*}[net_points $net]
  }
  return $points
}

# The clock gate above a clock pin, through the tree's buffers and inverters
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      return $inst
    }
    if {![is_buffer_master $master] && ![is_inverter_master $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Spare groups
# Cells are found by their group's name and by kind, in name order.
proc spare_groups {} {
  set groups [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach {pattern kind} {sg13g2_nand2_* nand2 sg13g2_nor2_* nor2 sg13g2_inv_* inv sg13g2_mux2_* mux2 sg13g2_sdf* flop} {
      if {[string match $pattern $master]} {
        dict lappend members $group [list $kind [$inst getName] $inst]
      }
    }
    set box [$inst getBBox]
    if {![dict exists $groups $group box]} {
      dict set groups $group box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [dict get $groups $group box] x0 y0 x1 y1
      dict set groups $group box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  dict for {group cells} $members {
    foreach kind {nand2 nor2 inv mux2} {
      set index 0
      foreach cell [lsort -index 1 [lsearch -all -inline -index 0 $cells $kind]] {
        dict set groups $group $kind $index [lindex $cell 2]
        incr index
      }
    }
    set flops [lsearch -all -inline -index 0 $cells flop]
    if {[llength $flops] != 1} {
      error "spare group $group has [llength $flops] flops"
    }
    dict set groups $group flop [lindex $flops 0 2]
    lassign [dict get $groups $group box] x0 y0 x1 y1
    dict set groups $group centre [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
  }
  return $groups
}

# Distance from a group to the nearest of some points
proc group_distance {groups group points} {
  lassign [dict get $groups $group centre] x y
  set best 1e9
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Choice of the three groups
# Each cell keeps its four nearest groups, which is enough to find its
# nearest free group once three are taken. The new wiring is estimated
# from the group centres and the nearest pins of the nets they join.
proc choose_groups {groups candidates anchors limit} {
  set centres {}
  foreach group [dict keys $groups] {
    lappend centres $group {*}[dict get $groups $group centre]
  }
  set nearest {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distances {}
    foreach {group gx gy} $centres {
      lappend distances [list [expr {hypot($x - $gx, $y - $gy)}] $group]
    }
    lappend nearest [lrange [lsort -real -index 0 $distances] 0 3]
  }

  set bit0 [lindex [dict get $anchors bit0] 0]
  set by_distance {}
  foreach group $candidates {
    lappend by_distance [list [group_distance $groups $group [list $bit0]] $group]
  }
  set shortlist [lmap item [lrange [lsort -real -index 0 $by_distance] 0 7] {lindex $item 1}]
  if {[llength $shortlist] < 3} {
    error "only [llength $shortlist] spare groups are clocked by the output stage's gate"
  }

  set best {}
  set closest {}
  foreach a $shortlist {
    foreach b $shortlist {
      foreach c $shortlist {
        if {$a eq $b || $a eq $c || $b eq $c} {
          continue
        }
        set taken [list $a $b $c]
        set reach 0.0
        foreach entries $nearest {
          foreach entry $entries {
            if {[lindex $entry 1] ni $taken} {
              set reach [expr {max($reach, [lindex $entry 0])}]
              break
            }
          }
        }
        set cost [expr {[group_distance $groups $a [dict get $anchors valid]] \
          + [group_distance $groups $a [dict get $anchors last]] \
          + [group_distance $groups $a [dict get $anchors ready]] \
          + [group_distance $groups $a [dict get $anchors bit0]] \
          + [group_distance $groups $b [dict get $anchors bit1]] \
          + [group_distance $groups $c [dict get $anchors bit2]] \
          + 3 * [group_distance $groups $a [list [dict get $groups $b centre]]] \
          + [group_distance $groups $a [list [dict get $groups $c centre]]] \
          + [group_distance $groups $b [list [dict get $groups $c centre]]]}]
        if {$closest eq {} || $reach < [lindex $closest 4]} {
          set closest [list $a $b $c $cost $reach]
        }
        if {$reach <= $limit && ($best eq {} || $cost < [lindex $best 3])} {
          set best [list $a $b $c $cost $reach]
        }
      }
    }
  }
  if {$best eq {}} {
    puts [format "ping number: no choice keeps every cell within %s um of a free group; the closest leaves %.1f um" \
      $limit [lindex $closest 4]]
    return $closest
  }
  return $best
}

# Connections

proc mark_touched {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    $net setDoNotTouch 0
  }
}

proc reconnect {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  mark_touched [$iterm getNet]
  mark_touched $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net of a signal of the table: a spare cell's output, which gets a new
# net where it has none, or a net of the record stage
proc connection_net {source} {
  if {[dict exists $::record_nets $source]} {
    return [dict get $::record_nets $source]
  }
  lassign [split $source /] cell pin
  set iterm [[dict get $::cells $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [[dict get $::cells $cell] getName]"
  }
  if {[$iterm getNet] eq "NULL"} {
    set name "ping_number_${cell}_[string tolower $pin]"
    if {[$::block findNet $name] ne "NULL"} {
      error "the release already has a net $name"
    }
    [$iterm getInst] setDoNotTouch 0
    $iterm connect [odb::dbNet_create $::block $name]
  }
  return [$iterm getNet]
}

# Nets of the core reset tree with the polarity of a given reset pin
proc reset_tree_nets {iterm} {
  lassign [tree_root [$iterm getNet]] root parity
  return [same_polarity_nets $root $parity]
}

proc nearest_net {nets point limit} {
  lassign $point x y
  set best "NULL"
  foreach net $nets {
    if {[load_count $net] >= $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net with a free load among [llength $nets]"
  }
  return $best
}
