# Layout settings of revision B of the 170 MHz grade
# Release 2.0's settings hold (floorplan, spares, input cells), and the
# procs below take the place of those that the revision changes. Sizes and
# amounts are derived in the Specification, Revision B.

source [file join [file dirname [file normalize [info script]]] .. grade layout.tcl]

# Corridors beside the column
# The bank data of banks 0 and 3 climb to the incoming column through the
# corridors between the column and the seabed pairs, whose Metal2 and
# Metal4 tracks then carry all of it. Soft blockages keep the placer's
# cells out of those corridors beside each pair, so that their tracks stay
# for the routes; repair may still put buffers there.
set ::corridor_margin 20.0
set ::channel_growth 1

rename hook_after_macro_placement grade_hook_after_macro_placement

proc move_macro {inst rows} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + [ord::microns_to_dbu [expr {$rows * $::row_height}]]}]
  $inst setPlacementStatus $status
}

proc hook_after_macro_placement {macros} {
  grade_hook_after_macro_placement $macros

  # Channel mouths
  # Each pair's channel grows by a row at either side, since the west
  # mouths carry the macros' inputs, the read registers' scan links and
  # the lanes' traffic on Metal3 and Metal5 alone, and with 17 rows the
  # mouth of channel 1 or 2 ended 20 to 45 tracks over on Metal3. The
  # gaps between the pairs, which global placement leaves empty, give the
  # rows.
  foreach bank {0 1 2 3} {
    move_macro [dict get $macros peak,$bank,0] $::channel_growth
    move_macro [dict get $macros peak,$bank,1] [expr {-$::channel_growth}]
  }
  puts "grade-b: each peak-list channel grown by [expr {2 * $::channel_growth}] rows"

  # The bank data leave each channel by its east mouth and turn there
  # towards the incoming column, beside the data of banks 0 and 3 that come
  # down the corridors, so cells are kept out of the strip before the
  # incoming registers across each mouth.
  foreach bank {0 1 2 3} {
    lassign [inst_box [dict get $macros peak,$bank,1]] - - column_x1 channel_y0
    lassign [inst_box [dict get $macros peak,$bank,0]] - channel_y1
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $column_x1] \
      [ord::microns_to_dbu [expr {$channel_y0 - $::corridor_margin}]] \
      [ord::microns_to_dbu [expr {$column_x1 + $::incoming_box_gap}]] \
      [ord::microns_to_dbu [expr {$channel_y1 + $::corridor_margin}]]]
    $blockage setSoft
  }

  set block [ord::get_db_block]
  lassign [core_box] - core_y0 - core_y1
  lassign [inst_box [dict get $macros peak,0,0]] - - column_x1 -
  lassign [inst_box [dict get $macros seabed,2]] seabed_x0 - - south_y1
  lassign [inst_box [dict get $macros seabed,1]] - north_y0 - -
  foreach {y0 y1} [list $core_y0 [expr {$south_y1 + $::corridor_margin}] \
      [expr {$north_y0 - $::corridor_margin}] $core_y1] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $column_x1] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $seabed_x0] [ord::microns_to_dbu $y1]]
    $blockage setSoft
    puts [format "grade-b: corridor kept free of cells from (%.1f %.1f) to (%.1f %.1f)" $column_x1 $y0 $seabed_x0 $y1]
  }
}

# Spare flops
# They take their clock from the nearest gate of clk as in release 2.0,
# but never from a macro's own gate, whose output must reach its macro
# alone.
rename gated_clock_nets grade_gated_clock_nets

proc gated_clock_nets {} {
  set nets {}
  foreach entry [grade_gated_clock_nets] {
    set driver [driver_iterm [lindex $entry 0]]
    if {$driver eq "NULL" || ![string match *u_macro_gate* [[$driver getInst] getName]]} {
      lappend nets $entry
    }
  }
  return $nets
}

# Early macro clock
# Each macro has a clock gate of its own with its pair's enable. After the
# tree is built, the gate's clock input is moved to the level of the clk
# tree, from its own leaf up to the root, that brings the macro's clock
# pin closest to macro_clock_early before the mean arrival at the pair's
# read registers. Every level is timed with the placement's parasitics.
# The amount is 0.45 ns, not release 2.0's 0.40 ns, since the macro reads
# need it for 0.1 ns of margin with the kit's Liberty, and the band keeps
# every macro inside release 2.0's window of 0.295 to 0.558 ns. The
# seabed store's gated subtree spans both east corners, and after routing
# its registers arrived 0.067 ns earlier than the placement's parasitics
# foretold, so its macros aim 0.05 ns higher.
set ::macro_clock_early 0.45
set ::seabed_clock_early 0.50
set ::macro_clock_band 0.05

proc macro_gate_of {macro} {
  set net [[$macro findITerm A_CLK] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "grade-b: [$macro getName] has no clock driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "grade-b: clock of [$macro getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc pair_gate_of {gate} {
  set name [string map {\\ ""} [$gate getName]]
  set pair [regsub {(g_half\[[01]\]\.|g_bank\[[0-3]\]\.)u_macro_gate} $name {u_gate}]
  if {$pair ne $name} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq $pair} {
        return $inst
      }
    }
  }
  error "grade-b: no pair gate for $name"
}

# Nets of the clk tree from a net up to the port, leaf first
proc tree_ancestors {net} {
  set nets [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "grade-b: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc macro_register_mean {macro} {
  set pair [pair_gate_of [macro_gate_of $macro]]
  set registers [register_clock_pins [[$pair findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    error "grade-b: no registers below [$pair getName]"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [pin_arrival $register]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Nets of the clk tree above every clock gate, with their driver's place
proc free_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      lassign [pin_centre [$block findBTerm clk]] x y
    } else {
      lassign [[$driver getInst] getLocation] x y
    }
    lappend nets [list $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Each gate takes its clock through a buffer of its own, which sits at the
# driver of a net of the tree, so that the tree sees one more input there
# and the wire to the gate hangs on the buffer. The nets whose driver lies
# within macro_clock_reach of the gate, and those above its own leaf, are
# tried with each buffer size, and the pair that brings the macro closest
# to the amount is kept. The smallest buffer is left out, since with it
# the long wires to the seabed macros came out up to 0.15 ns later after
# routing than the placement's parasitics foretold. A choice loads the tree for the others a little,
# so then, one macro at a time, the macro farthest off tries its pairs
# again, and a pair is kept only where it brings the farthest of all
# twelve closer.
set ::macro_clock_reach 400.0
set ::macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc macro_clock_candidates {macro tree} {
  set name [string map {\\ ""} [$macro getName]]
  set gate [macro_gate_of $macro]
  set ancestors [tree_ancestors [[$gate findITerm CLK] getNet]]
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [ord::dbu_to_microns $gate_x]
  set gate_y [ord::dbu_to_microns $gate_y]
  set candidates {}
  foreach entry $tree {
    lassign $entry net x y
    if {$net in $ancestors || abs($x - $gate_x) + abs($y - $gate_y) <= $::macro_clock_reach} {
      foreach size $::macro_clock_buffers {
        lappend candidates [list $net $x $y $size]
      }
    }
  }
  return $candidates
}

proc macro_target {macro} {
  return [expr {[string match *u_seabed* [$macro getName]] ? $::seabed_clock_early : $::macro_clock_early}]
}

proc macro_early {macro} {
  return [expr {[macro_register_mean $macro] - [pin_arrival [string map {\\ ""} [$macro getName]]/A_CLK]}]
}

# The farthest of all macros from the amount, and that macro
proc macro_clock_worst {macros} {
  set worst {}
  foreach key [lsort [dict keys $macros]] {
    set macro [dict get $macros $key]
    set off [expr {abs([macro_early $macro] - [macro_target $macro])}]
    if {$worst eq {} || $off > [lindex $worst 0]} {
      set worst [list $off $key]
    }
  }
  return $worst
}

# The gate's own buffer, made on first use
proc macro_clock_buffer {macro} {
  set gate [macro_gate_of $macro]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && [string match macro_clock_buffer_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  set block [ord::get_db_block]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clock_buffer_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_clock_buffer_$index]
  set out [odb::dbNet_create $block macro_clock_$index]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  [$buffer findITerm A] connect $net
  $clock_pin disconnect
  $clock_pin connect $out
  return $buffer
}

proc apply_macro_clock {buffer candidate} {
  lassign $candidate net x y size
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

proc current_macro_clock {buffer} {
  lassign [$buffer getLocation] x y
  return [list [[$buffer findITerm A] getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [[$buffer getMaster] getName]]
}

proc choose_macro_clock {macro candidates} {
  set buffer [macro_clock_buffer $macro]
  set best {}
  foreach candidate $candidates {
    apply_macro_clock $buffer $candidate
    set miss [expr {abs([macro_early $macro] - [macro_target $macro])}]
    if {$best eq {} || $miss < [lindex $best 1]} {
      set best [list $candidate $miss]
    }
  }
  apply_macro_clock $buffer [lindex $best 0]
}

proc improve_macro_clock {macros key candidates} {
  set buffer [macro_clock_buffer [dict get $macros $key]]
  set start [current_macro_clock $buffer]
  set best [list $start [lindex [macro_clock_worst $macros] 0]]
  foreach candidate $candidates {
    apply_macro_clock $buffer $candidate
    set worst [lindex [macro_clock_worst $macros] 0]
    if {$worst < [lindex $best 1] - 0.001} {
      set best [list $candidate $worst]
    }
  }
  apply_macro_clock $buffer [lindex $best 0]
  return [expr {[lindex $best 0] ne $start}]
}

proc hook_after_clock_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set macros [find_macros]
  set keys [lsort [dict keys $macros]]

  # Each gate drives its macro's clock pin straight, without the buffer
  # that the tree builder puts below a gate, and sits at that pin, so that
  # its output is a few microns of wire; legalization after the repair
  # finds it a site.
  set block [ord::get_db_block]
  foreach key $keys {
    set macro [dict get $macros $key]
    set pin [$macro findITerm A_CLK]
    set gate [macro_gate_of $macro]
    set gated [[$gate findITerm GCLK] getNet]
    set net [$pin getNet]
    $pin disconnect
    while {$net ne $gated} {
      set buffer [[driver_iterm $net] getInst]
      if {[llength [$net getITerms]] > 1} {
        error "grade-b: [$net getName] below [$gate getName] has other loads"
      }
      puts "grade-b: [$buffer getName] below [$gate getName] is removed"
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $above
    }
    $pin connect $gated
    lassign [$pin getAvgXY] - pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set tree [free_tree_nets]
  set candidates [dict create]
  foreach key $keys {
    dict set candidates $key [macro_clock_candidates [dict get $macros $key] $tree]
    choose_macro_clock [dict get $macros $key] [dict get $candidates $key]
  }
  estimate_parasitics -placement
  for {set step 1} {$step <= 40} {incr step} {
    lassign [macro_clock_worst $macros] off key
    puts [format "grade-b: step %d, %s farthest, %.3f ns off" $step $key $off]
    if {$off <= $::macro_clock_band || ![improve_macro_clock $macros $key [dict get $candidates $key]]} {
      break
    }
  }

  estimate_parasitics -placement
  set record [open $::layout_dir/macro_clock.txt w]
  puts $record "# macro gate register_mean_ns pin_ns early_ns tree_net buffer"
  foreach key [lsort [dict keys $macros]] {
    set macro [dict get $macros $key]
    set name [string map {\\ ""} [$macro getName]]
    set gate [macro_gate_of $macro]
    set mean [macro_register_mean $macro]
    set pin [pin_arrival $name/A_CLK]
    set buffer [macro_clock_buffer $macro]
    puts $record [format "%s %s %.3f %.3f %.3f %s %s" $name [string map {\\ ""} [$gate getName]] \
      $mean $pin [expr {$mean - $pin}] [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName]]
    puts [format "grade-b: %s clocked %.3f ns early" $name [expr {$mean - $pin}]]
  }
  close $record

  # Tree buffers left without loads
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$out getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "grade-b: [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
}

# Incoming column
# The incoming registers and the rotation select copies are placed east of
# the peak-list column, beside the window registers that they feed, and
# held there through global placement, so that their multiplexers follow
# them and the bank data leaves each channel by its east mouth. Left free,
# the placer drew rows 0 and 2 of the column west of the macros, and their
# data crossed the column twice. A placement region does not serve, since
# the placer keeps every other cell out of it, the multiplexers included.
# Each register takes the free site nearest its window register, in the
# box from the column to the first window slots' east edge and between
# the two middle banks' outer macros; the copies take the middle of the
# registers that they select for. Detailed placement may move them again.
# The box starts 24 um east of the column, which leaves the east mouths
# room for the bank data to turn; at 12 um the mouth of channel 1 ended
# 2 tracks over.
set ::incoming_box_gap 24.0
set ::incoming_box_width 160.0

proc row_orients {} {
  set orients [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  return $orients
}

# The register that a net reaches, through buffers and inverters
proc load_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 3} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        set flop [load_flop [$output getNet] [expr {$depth + 1}]]
        if {$flop ne "NULL"} {
          return $flop
        }
      }
    }
  }
  return "NULL"
}

proc anchor_incoming_column {} {
  set block [ord::get_db_block]
  set macros [find_macros]
  lassign [inst_box [dict get $macros peak,1,0]] - box_y1 column_x1 -
  lassign [inst_box [dict get $macros peak,2,1]] - - - box_y0
  set box_x0 [expr {$column_x1 + $::incoming_box_gap}]
  set box_x1 [expr {$box_x0 + $::incoming_box_width}]
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set first_row [snap_to_row $box_y0]
  set rows [expr {int(($box_y1 - $first_row) / $::row_height)}]

  # Occupied spans of each row in the box: FIRM and FIXED cells
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      lassign [inst_box $inst] x0 y0 x1 y1
      if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} {
        for {set row 0} {$row < $rows} {incr row} {
          set row_y [expr {$first_row + $row * $::row_height}]
          if {$row_y + $::row_height > $y0 + 0.001 && $row_y < $y1 - 0.001} {
            dict lappend taken $row [list $x0 $x1]
          }
        }
      }
    }
  }

  set registers {}
  set copies {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_window\.incoming} $name]} {
      lappend registers $inst
    } elseif {[regexp {^u_window\.rotation_copy\[([0-2])\]\[([01])\]} $name -> row half]} {
      lappend copies [list $inst $row $half]
    }
  }
  if {[llength $registers] == 0 || [llength $copies] != 12} {
    error "grade-b: [llength $registers] incoming registers and [llength $copies] select copies found"
  }

  set orients [row_orients]
  set placed {}
  set distance_total 0.0
  set targets {}
  foreach inst $registers {
    set window [load_flop [[$inst findITerm Q] getNet]]
    if {$window eq "NULL"} {
      error "grade-b: [$inst getName] feeds no register"
    }
    lassign [inst_box $window] x y
    lappend targets [list $inst $x $y]
  }
  foreach copy $copies {
    lassign $copy inst row half
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach target $targets {
      lassign $target register x y
      set name [string map {\\ ""} [$register getName]]
      if {[regexp {incoming\[([0-2])\]\[([0-9]+)\]} $name -> register_row bit]
          && $register_row == $row && ($bit >= 63) == $half} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "grade-b: no incoming registers for [$inst getName]"
    }
    lappend targets [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  foreach target [lsort -real -index 2 $targets] {
    lassign $target inst x y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set spots [list [snap_to_site [expr {min(max($x - $width - $site_width, $box_x0), $box_x1 - $width)}]]]
    for {set spot_x [snap_to_site $box_x0]} {$spot_x + $width <= $box_x1} {set spot_x [expr {$spot_x + $width}]} {
      lappend spots $spot_x
    }
    set best {}
    for {set row 0} {$row < $rows} {incr row} {
      set row_y [expr {$first_row + $row * $::row_height}]
      if {$best ne {} && abs($row_y - $y) >= [lindex $best 0]} {
        continue
      }
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      foreach spot_x $spots {
        set distance [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach span $spans {
          lassign $span x0 x1
          if {$spot_x + $width > $x0 + 0.001 && $spot_x < $x1 - 0.001} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $distance $spot_x $row_y $row]
        }
      }
    }
    if {$best eq {}} {
      error "grade-b: no free site for [$inst getName]"
    }
    lassign $best distance spot_x row_y row
    set row_dbu [ord::microns_to_dbu $row_y]
    if {![dict exists $orients $row_dbu]} {
      error "grade-b: no row at y = $row_y um"
    }
    $inst setOrient [dict get $orients $row_dbu]
    $inst setLocation [ord::microns_to_dbu $spot_x] $row_dbu
    $inst setPlacementStatus FIRM
    dict lappend taken $row [list $spot_x [expr {$spot_x + $width}]]
    lappend placed $inst
    set distance_total [expr {$distance_total + $distance}]
  }
  set ::incoming_anchors $placed
  puts [format "grade-b: %d incoming registers and select copies held east of the column, %.1f um from their targets on average" \
    [llength $placed] [expr {$distance_total / [llength $placed]}]]
}

proc release_incoming_column {} {
  foreach inst $::incoming_anchors {
    $inst setPlacementStatus PLACED
  }
}

rename read_db grade_b_read_db

# The scan swap replaces every flop, so the registers are held when the
# placement stage reads its database, after the swap.
proc read_db {args} {
  grade_b_read_db {*}$args
  if {[file tail [lindex $args end]] eq "slices.odb"} {
    anchor_incoming_column
  }
}

rename hook_after_global_placement grade_hook_after_global_placement

proc hook_after_global_placement {} {
  release_incoming_column
  grade_hook_after_global_placement
}

# Port budgets' reference registers
# Where PORT_REFERENCES names the tables of a routed design's reference
# sessions (grade_b/references.tcl), the -max port delays take the register
# that the slow corner chose and the -min ones that of the fast corner, in
# place of the one nearest the mean at both corners together. A port delay
# of the constraints without an entry stops the session.
if {[info exists ::env(PORT_REFERENCES)] && $::env(PORT_REFERENCES) ne ""} {
  set ::port_references [dict create]
  foreach {table side} $::env(PORT_REFERENCES) {
    set stream [open $table]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] file number line_side pin
      if {$line_side eq $side} {
        dict set ::port_references $file:$number:$side $pin
      }
    }
    close $stream
  }
  if {[dict size $::port_references] == 0} {
    error "grade-b: no port references in $::env(PORT_REFERENCES)"
  }
  set ::port_reference_folder [file dirname [file normalize $::env(SDC_FILE)]]
  foreach command {set_input_delay set_output_delay} {
    rename $command referenced_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
      set caller [info frame -1]
      set at [lsearch -exact $args -reference_pin]
      if {[dict get $caller type] eq "source" && [file dirname [dict get $caller file]] eq $::port_reference_folder && $at >= 0} {
        set side [expr {"-min" in $args ? "-min" : "-max"}]
        set key [file tail [dict get $caller file]]:[dict get $caller line]:$side
        if {![dict exists $::port_references $key]} {
          error "grade-b: no port reference for $key"
        }
        lset args [expr {$at + 1}] [get_pins [dict get $::port_references $key]]
      }
      uplevel 1 [list referenced_@COMMAND@ {*}$args]
    }]
  }
}
