# Buffer trees of scan_en and the asynchronous resets
# Repair strings these nets into chains up to fifty buffers deep, so we
# take their buffers out after global placement and build each tree anew
# from the placement.

set tree_fanout 8
set tree_least_resets 64

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Reset pins that a net reaches through buffers
proc reset_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        incr count [reset_loads $out]
      }
    }
  }
  return $count
}

# scan_en and every net, not driven by a buffer, that reaches more than
# tree_least_resets reset pins
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || $net in $nets} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [is_buffer $driver]} {
      continue
    }
    if {[reset_loads $net] >= $::tree_least_resets} {
      lappend nets $net
    }
  }
  return $nets
}

# Moves every load behind buffers onto the net itself and drops the buffers
proc collapse_tree {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set buffer [$iterm getInst]
    set out [[$buffer findITerm X] getNet]
    if {$out ne "NULL"} {
      incr removed [collapse_tree $out]
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      foreach bterm [$out getBTerms] {
        error "buffer [$buffer getName] drives port [$bterm getName]"
      }
    }
    odb::dbInst_destroy $buffer
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
  return $removed
}

proc sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most tree_fanout sinks, by halving on the longer side
proc split_sinks {sinks} {
  if {[llength $sinks] <= $::tree_fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {$::tree_fanout * int(ceil([llength $sinks] / (2.0 * $::tree_fanout)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]]] [split_sinks [lrange $sorted $cut end]]]
}

# One level of buffers after another, from the sinks up to the root net
proc build_tree {root_net prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_xy $iterm]]
    }
  }
  set loads [llength $sinks]
  set level 0
  set buffers 0
  while {[llength $sinks] > $::tree_fanout} {
    set next {}
    set index 0
    foreach group [split_sinks $sinks] {
      set name "${prefix}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root_net
      lappend next [list $input {*}[sink_xy $input]]
      incr index
    }
    incr buffers $index
    set sinks $next
    incr level
  }
  puts "trees: [$root_net getName], $loads loads, $level levels, $buffers buffers"
}
