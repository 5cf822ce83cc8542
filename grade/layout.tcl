# Layout settings of the 170 MHz grade
# The release's flow scripts call these procs at their steps (run_hook).
# Sizes and amounts are derived in the Specification, Release 2.0.

source [file join [file dirname [file normalize [info script]]] .. flow geometry.tcl]

# North-east seabed pair
# On release 1.0's floorplan the upper macro of the north-east pair runs up
# to the core's north edge, under scan_in[13] and scan_in[14], so their
# first cells sat 130 um from the pins. The pair moves down by four rows,
# which leaves three rows between its halo and the core edge.
set ::seabed_north_drop_rows 4

proc hook_after_macro_placement {macros} {
  set drop [expr {$::seabed_north_drop_rows * $::row_height}]
  foreach key {seabed,0 seabed,1} {
    set inst [dict get $macros $key]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu $drop]}]
    $inst setPlacementStatus $status
    puts [format "grade: %s %s moved down by %.2f um" $key [$inst getName] $drop]
  }
}

# Spare cell groups
# One group every 200 um in x and y over the core, so that no cell lies
# more than about 150 um from a group. A point on a macro moves to the
# nearer row above or below it, and places that the grid then leaves more
# than 130 um from a group get a group of their own. Each group holds two NAND2, two NOR2, two
# inverters, a two-input multiplexer and a scan flop, with every logic
# input tied low and the outputs left open. The flop's data is tied low
# and its reset high; its clock comes from the nearest clock gate of clk,
# so that it runs only with that gate's registers, and the scan stitch
# puts it on the chain of its strip.
set ::spare_pitch 200.0
set ::spare_reach 130.0
set ::spare_logic {nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  inv sg13g2_inv_2 inv sg13g2_inv_2 mux sg13g2_mux2_1}
set ::spare_flop sg13g2_sdfrbpq_1

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Distance from (x, y) to the nearest of the spare points so far
proc spare_nearest {points x y} {
  set nearest 1e9
  foreach point $points {
    set nearest [expr {min($nearest, hypot([lindex $point 2] - $x, [lindex $point 3] - $y))}]
  }
  return $nearest
}

proc spare_points {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set margin 6.0
  set boxes {}
  foreach inst [dict values [find_macros]] {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - 12.0}] [expr {$y0 - $margin}] [expr {$x1 + 12.0}] [expr {$y1 + $margin}]]
  }
  set points {}
  set columns [expr {int(ceil(($core_x1 - $core_x0) / $::spare_pitch))}]
  set rows [expr {int(ceil(($core_y1 - $core_y0) / $::spare_pitch))}]
  set step_x [expr {($core_x1 - $core_x0) / $columns}]
  set step_y [expr {($core_y1 - $core_y0) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
      set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
      set box [spare_inside $x $y $boxes]
      if {$box ne {}} {
        lassign $box - y0 - y1
        set below [expr {$y0 - $::row_height}]
        set above [expr {$y1 + $::row_height}]
        set y [expr {$y - $below < $above - $y ? $below : $above}]
        if {$y < $core_y0 + $::row_height || $y > $core_y1 - 2 * $::row_height
            || [spare_inside $x $y $boxes] ne {}} {
          set y [expr {$y == $below ? $above : $below}]
        }
        if {$y < $core_y0 + $::row_height || $y > $core_y1 - 2 * $::row_height
            || [spare_inside $x $y $boxes] ne {}} {
          puts [format "grade: no spare group near (%.0f, %.0f)" $x $y]
          continue
        }
      }
      lappend points [list $column $row [snap_to_site $x] [snap_to_row $y]]
    }
  }

  # A point moved off a macro goes to the nearer side, which can leave a
  # channel or the strip beside a pair out of reach. Every place of the
  # standard-cell area on a 20 um grid farther than spare_reach from all
  # groups gets a group of its own, in scan order, numbered from column 100.
  set extra 0
  for {set y [expr {$core_y0 + 10.0}]} {$y < $core_y1 - $::row_height} {set y [expr {$y + 20.0}]} {
    for {set x [expr {$core_x0 + 10.0}]} {$x < $core_x1 - 20.0} {set x [expr {$x + 20.0}]} {
      if {[spare_inside $x $y $boxes] ne {}} {
        continue
      }
      if {[spare_nearest $points $x $y] > $::spare_reach} {
        lappend points [list [expr {100 + $extra}] 0 [snap_to_site $x] [snap_to_row $y]]
        incr extra
      }
    }
  }
  # The strips between the pins and the macros hold the port cells, which
  # the grid can miss where a strip is thinner than the halo; each pin
  # farther than spare_reach from all groups gets one beside it too.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    lassign [pin_centre $bterm] x y
    set x [expr {max($core_x0 + 10.0, min([ord::dbu_to_microns $x], $core_x1 - 20.0))}]
    set y [expr {max($core_y0 + $::row_height, min([ord::dbu_to_microns $y], $core_y1 - 2 * $::row_height))}]
    if {[spare_inside $x $y $boxes] ne {}} {
      continue
    }
    if {[spare_nearest $points $x $y] > $::spare_reach} {
      lappend points [list [expr {100 + $extra}] 0 [snap_to_site $x] [snap_to_row $y]]
      incr extra
    }
  }
  puts "grade: [llength $points] spare points, $extra of them where the grid left a gap"
  return $points
}

proc spare_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Gated clock nets of clk, with the place of their gate
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne "clk"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list [[$inst findITerm GCLK] getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $nets] == 0} {
    error "grade: no clock gate on clk for the spare flops"
  }
  return $nets
}

proc nearest_gated_clock {nets x y} {
  set best {}
  foreach entry $nets {
    lassign $entry net gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

proc hook_after_global_placement {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_tie [$block findNet scan_data_tie_out]
  if {$scan_tie eq "NULL"} {
    error "grade: no scan data tie net for the spare flops"
  }
  set clocks [gated_clock_nets]
  set record [open $::layout_dir/spares.txt w]
  puts $record "# group x_um y_um clock_net"
  set groups 0
  foreach point [spare_points] {
    lassign $point column row x y
    set prefix spare_${column}_$row
    set low_a [spare_cell ${prefix}_tie_low_a sg13g2_tielo $x $y]
    set low_b [spare_cell ${prefix}_tie_low_b sg13g2_tielo [expr {$x + 1.92}] $y]
    set high [spare_cell ${prefix}_tie_high sg13g2_tiehi [expr {$x + 3.84}] $y]
    set net_a [spare_net ${prefix}_low_a]
    set net_b [spare_net ${prefix}_low_b]
    set net_high [spare_net ${prefix}_high]
    [$low_a findITerm L_LO] connect $net_a
    [$low_b findITerm L_LO] connect $net_b
    [$high findITerm L_HI] connect $net_high

    # The first tie takes the NAND and NOR inputs, the second the rest
    set cell_x [expr {$x + 5.76}]
    set index 0
    foreach {kind master} $::spare_logic {
      set inst [spare_cell ${prefix}_${kind}_$index $master $cell_x [expr {$y + $::row_height}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$kind in {nand2 nor2} ? $net_a : $net_b}]
        }
      }
      $inst setDoNotTouch 1
      set cell_x [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
      incr index
    }

    set flop [spare_cell ${prefix}_flop $::spare_flop [expr {$x + 5.76}] $y]
    [$flop findITerm D] connect $net_b
    [$flop findITerm RESET_B] connect $net_high
    set held [$scan_enable isDoNotTouch]
    $scan_enable setDoNotTouch 0
    [$flop findITerm SCE] connect $scan_enable
    $scan_enable setDoNotTouch $held
    set held [$scan_tie isDoNotTouch]
    $scan_tie setDoNotTouch 0
    [$flop findITerm SCD] connect $scan_tie
    $scan_tie setDoNotTouch $held
    set clock [nearest_gated_clock $clocks $x $y]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm Q] connect [spare_net ${prefix}_flop_q]

    foreach inst [list $low_a $low_b $high] {
      $inst setDoNotTouch 1
    }
    foreach net [list $net_a $net_b $net_high] {
      $net setDoNotTouch 1
    }
    puts $record [format "%s %.2f %.2f %s" $prefix $x $y [$clock getName]]
    incr groups
  }
  close $record
  puts "grade: $groups spare groups"
}

# Early clock at the macros
# Each macro's clock pin leaves the leaf of its pair's gated subtree and
# takes a buffer of its own from the subtree's net whose arrival brings the
# pin closest to macro_clock_early before the mean arrival at the read
# registers of that subtree. The pair's gate keeps its place in the tree,
# so its enable keeps its timing. The amount is derived in the
# Specification (Release 2.0, Early macro clock).
set ::macro_clock_early 0.40
set ::macro_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets from a macro's clock pin up to its gate's output, leaf first
proc clock_ancestors {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "grade: clock net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $nets
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "grade: clock net [$net getName] is driven by $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
}

# Register clock pins below a net, through buffers
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      lappend pins {*}[register_clock_pins $out]
    }
  }
  return $pins
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc hook_after_clock_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set record [open $::layout_dir/macro_clock.txt w]
  puts $record "# macro register_mean_ns pin_ns early_ns levels_up buffer"
  set index 0
  foreach key [lsort [dict keys [find_macros]]] {
    set macro [dict get [find_macros] $key]
    set pin [$macro findITerm A_CLK]
    set leaf [$pin getNet]
    set ancestors [clock_ancestors $leaf]
    set gate_net [lindex $ancestors end]
    set registers [register_clock_pins $gate_net]
    if {[llength $registers] == 0} {
      error "grade: no registers below the gate of [$macro getName]"
    }
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [pin_arrival $register]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set name [string map {\\ ""} [$macro getName]]

    lassign [$pin getAvgXY] - pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net

    # Each level from the leaf up and each buffer size is tried, and the
    # pair closest to the amount is kept
    set best {}
    for {set level 0} {$level < [llength $ancestors]} {incr level} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $ancestors $level]
      foreach size $::macro_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set early [expr {$mean - [pin_arrival $name/A_CLK]}]
        set miss [expr {abs($early - $::macro_clock_early)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
          set best [list $level $miss $early $size]
        }
      }
    }
    lassign $best level - early size
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $ancestors $level]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts $record [format "%s %.3f %.3f %.3f %d %s" $name $mean [expr {$mean - $early}] $early $level $size]
    puts [format "grade: %s clocked %.3f ns early, %d levels up, %s" $name $early $level $size]
    incr index
  }
  close $record

  # Leaf buffers left without loads
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$out getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "grade: [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
}

# First cell of each input beside its pin
# An input's port buffer moves to the nearest site inside the core next to
# its pin, and an input without one (scan_mode, which case analysis holds)
# gets a buffer there, so that the block's own wire on every input pin is
# a few microns and its antenna ratio stays low. Repair would otherwise
# replace these cells by buffers of its own at other places (rst_n's went
# 120 um away), so they are kept from it. scan_en's stays free, since its
# tree needs the size. The clocks keep the roots that the tree builder
# gives them.
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_beside_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign [pin_centre $bterm] x y
  set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc hook_after_port_buffers {} {
  place_input_cells 1
}

# Hold repair after the tree puts delay cells on the input nets (rec_tready,
# bf_tvalid), and repair resizes and moves scan_en's buffer, so the first
# cells are brought back beside their pins before each legalization.
proc hook_before_legalization {stage} {
  place_input_cells 0
}

proc place_input_cells {add} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set moved 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$first getMaster] getName]]} {
      place_beside_pin $first $bterm
      $first setDoNotTouch [expr {[$bterm getName] ne "scan_en"}]
      incr moved
      continue
    }
    if {!$add} {
      continue
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master input_pin_buffer_$name]
    set out [odb::dbNet_create $block input_pin_net_$name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $net setDoNotTouch $held
    place_beside_pin $buffer $bterm
    $buffer setDoNotTouch [expr {[$bterm getName] ne "scan_en"}]
    incr added
  }
  puts "grade: $moved input buffers moved beside their pins, $added added"
}
