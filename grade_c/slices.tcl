source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] geometry.tcl]
read_stage pdn

set block [ord::get_db_block]
set macros [find_macros]

# Row orientation by height
set row_orient [dict create]
foreach row [$block getRows] {
  set y [format %.2f [ord::dbu_to_microns [lindex [$row getOrigin] 1]]]
  dict set row_orient $y [$row getOrient]
}

proc place_cell {inst x y} {
  set key [format %.2f $y]
  if {![dict exists $::row_orient $key]} {
    error "no row at y = $y um for [$inst getName]"
  }
  $inst setOrient [dict get $::row_orient $key]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc place_in_slot {inst x y} {
  place_cell $inst $x $y
  puts $::record [format "%s,%.3f,%.3f" [string map {\\ ""} [$inst getName]] $x $y]
}

# Line registers and entry gates by name
# Names are read without the escapes of flattened paths, so that
# g_lane[3].u_lane.middle[18][5] and g_lane_3_.u_lane.middle_reg_18__5_ match
# alike. The lines are packed, so entry e's bit b of a line is bit 16e + b.
set lane_registers [dict create]
set entry_gates [dict create]
set vote_registers [dict create]
set gate_pattern {^g_lane[^0-9]*([0-9]+)[^a-z0-9]+u_lane[^a-z0-9]+g_entry[^0-9]*([0-9]+)}
set line_pattern {^g_lane[^0-9]*([0-9]+)[^a-z0-9]+u_lane[^a-z0-9]+(lead_line|lag_line|middle)(?:_reg)?[^0-9]*([0-9]+)[^0-9]+([0-9]+)}
set packed_pattern {^g_lane[^0-9]*([0-9]+)[^a-z0-9]+u_lane[^a-z0-9]+(lead_line|lag_line)(?:_reg)?[^0-9]*([0-9]+)[^0-9]*$}
set output_pattern {^g_lane[^0-9]*([0-9]+)[^a-z0-9]+u_lane[^a-z0-9]+(lead_out|lag_out)(?:_reg)?[^0-9]*([0-9]+)}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match sg13g2_*lgcp_* $master] && [regexp $gate_pattern $name -> lane index]} {
    dict set entry_gates $lane $index $inst
    continue
  }
  if {![regexp {^sg13g2_s?df} $master]} {
    continue
  }
  if {[regexp $line_pattern $name -> lane kind index bit]} {
    dict set lane_registers $lane [line_slot $kind $index],$bit $inst
  } elseif {[regexp $packed_pattern $name -> lane kind position]} {
    dict set lane_registers $lane [line_slot $kind [expr {$position / $slice_bits}]],[expr {$position % $slice_bits}] $inst
  } elseif {[regexp $output_pattern $name -> lane kind bit]} {
    dict set lane_registers $lane [line_slot $kind 0],$bit $inst
  } elseif {[regexp {u_window[^a-z0-9]+window(?:_reg)?((?:[^0-9]+[0-9]+)+)} $name -> indices]} {
    dict set vote_registers [regexp -all -inline {[0-9]+} $indices] $inst
  }
}

set record [open $layout_dir/slices.csv w]
puts $record "register,slot_x_um,slot_y_um"

# Lane lines
# Bit b of every slot sits in row b of the slice, so the stream pins face
# the bits that they write.
foreach lane {0 1 2 3 4 5 6 7} {
  set count [expr {[dict exists $lane_registers $lane] ? [dict size [dict get $lane_registers $lane]] : 0}]
  set gates [expr {[dict exists $entry_gates $lane] ? [dict size [dict get $entry_gates $lane]] : 0}]
  puts "slices: lane $lane lines, $count registers, $gates entry gates"
  if {$count != $slice_stages * $slice_bits} {
    error "lane $lane has $count line registers, not [expr {$slice_stages * $slice_bits}]"
  }
  if {$gates != $line_entries} {
    error "lane $lane has $gates entry gates, not $line_entries"
  }
  lassign [lane_slice_origin $macros $lane] slice_x slice_y
  dict for {slot inst} [dict get $lane_registers $lane] {
    lassign [split $slot ,] stage bit
    if {$stage >= $slice_stages || $bit >= $slice_bits} {
      error "[$inst getName] lies outside the lane slice"
    }
    place_in_slot $inst [expr {$slice_x + $stage * $slice_pitch}] [expr {$slice_y + $bit * $row_height}]
  }
  dict for {index gate} [dict get $entry_gates $lane] {
    if {$index >= $line_entries} {
      error "[$gate getName] has no index of the lines"
    }
    set width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
    place_cell $gate {*}[entry_gate_location $slice_x $slice_y $index $width]
  }
}

# Vote window
# The flattened index runs over the window's rows and columns from the
# last, so group g holds row 2 - g / 3 and column 2 - g % 3. The shift
# from column c + 1 into column c is checked below before anything moves.
# Synthesis drops the bits that nothing reads (the neighbours' amplitudes),
# so a cell holds only the fields that are found.
set vote_count [dict size $vote_registers]
set highest 0
dict for {indices inst} $vote_registers {
  if {[llength $indices] == 1 && $indices > $highest} {
    set highest $indices
  }
}
set entries [expr {($highest + 1) / (9 * 21)}]
if {[llength [lindex [dict keys $vote_registers] 0]] == 1
    && (($highest + 1) != 9 * 21 * $entries || $entries < 3 || $entries > 6)} {
  error "the vote window's highest index $highest is not that of 9 x 21 x K bits"
}

set vote_slot [dict create]
set fields {}
dict for {indices inst} $vote_registers {
  if {[llength $indices] == 3} {
    lassign $indices row column bit
  } elseif {[llength $indices] == 1} {
    set group [expr {$indices / (21 * $entries)}]
    set bit [expr {$indices % (21 * $entries)}]
    set row [expr {2 - $group / 3}]
    set column [expr {2 - $group % 3}]
  } else {
    error "cannot read the vote window slot of [$inst getName]"
  }
  if {$row > 2 || $column > 2 || $bit >= 21 * $entries} {
    error "[$inst getName] lies outside the vote window"
  }
  dict set vote_slot $inst [list $row $column $bit]
  if {[expr {$bit % 21}] ni $fields} {
    lappend fields [expr {$bit % 21}]
  }
}
set fields [lsort -integer $fields]
puts "slices: vote window, $vote_count registers, $entries entries, fields $fields"
if {$vote_count != 9 * $entries * [llength $fields]} {
  error "the vote window has $vote_count registers, not 9 x $entries x [llength $fields]"
}

# Driving instance of a net, looking through buffers and inverter pairs
proc net_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inversions % 2 ? "NULL" : $driver}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set shifts 0
dict for {inst slot} $vote_slot {
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {[dict exists $vote_slot $driver]} {
    lassign $slot row column bit
    lassign [dict get $vote_slot $driver] driver_row driver_column driver_bit
    if {$driver_row != $row || $driver_column != $column + 1 || $driver_bit != $bit} {
      error "vote window order: [$driver getName] shifts into [$inst getName]"
    }
    incr shifts
  }
}
puts "slices: vote window, $shifts shifts between columns checked"
if {$shifts != 6 * $entries * [llength $fields]} {
  error "the vote window has $shifts shifts between columns, not [expr {6 * $entries * [llength $fields]}]"
}

# Each window cell holds one beam's list with a row for each field and a
# slot for each entry. The newest column (2) faces the peak-list column,
# where the read data arrive, and the window shifts east toward the record
# output. The gaps between cells hold the range comparators.
set group_gap_x [expr {84 * $site_width}]
set group_gap_rows 16
set group_pitch_x [expr {$entries * $slice_pitch + $group_gap_x}]
set group_pitch_y [expr {([llength $fields] + $group_gap_rows) * $row_height}]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [inst_box [dict get $macros peak,0,0]] column_x0 column_y0 column_x1 column_y1
set vote_x [snap_to_site [expr {$column_x1 + 40.0}]]
set vote_middle_y [snap_to_row [expr {($core_y0 + $core_y1 - [llength $fields] * $row_height) / 2.0}]]
if {$vote_x + 3 * $group_pitch_x - $group_gap_x > $core_x1} {
  error "the vote window does not fit east of the peak-list column"
}

dict for {inst slot} $vote_slot {
  lassign $slot row column bit
  set x [expr {$vote_x + (2 - $column) * $group_pitch_x + ($bit / 21) * $slice_pitch}]
  set y [expr {$vote_middle_y + (1 - $row) * $group_pitch_y + [lsearch $fields [expr {$bit % 21}]] * $row_height}]
  place_in_slot $inst $x $y
}

close $record

# Read registers
# The SRAM access leaves about 0.4 ns of the cycle, so each read register
# sits under its own output pin, alternating between the two channel rows
# next to the halo row. They are not slice registers and stay out of the
# record.
proc read_register {net} {
  set flop "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set flop [read_register [[$inst findITerm X] getNet]]
    } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      set flop $inst
    } else {
      error "[$inst getName] ($master) sits between an SRAM output and its read register"
    }
  }
  return $flop
}

dict for {key macro} $macros {
  lassign [inst_box $macro] macro_x0 macro_y0 macro_x1 macro_y1
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [read_register [$iterm getNet]]
    if {$flop ne "NULL"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend pins [list [ord::dbu_to_microns $pin_x] $flop]
    }
  }
  if {[$macro getOrient] eq "R0"} {
    set rows [list [expr {$macro_y0 - 2 * $row_height}] [expr {$macro_y0 - 3 * $row_height}]]
  } else {
    set rows [list [expr {$macro_y1 + $row_height}] [expr {$macro_y1 + 2 * $row_height}]]
  }
  set free [list 0 0]
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_x flop
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set row [expr {$index % 2}]
    set x [snap_to_site [expr {$pin_x - $width / 2.0}]]
    if {$x < [lindex $free $row]} {
      set x [lindex $free $row]
    }
    place_cell $flop $x [lindex $rows $row]
    lset free $row [expr {$x + $width}]
    incr index
  }
  puts "slices: $key, [llength $pins] read registers at the pins"
}
puts "slices: [expr {8 * $slice_stages * $slice_bits + $vote_count}] registers written to $layout_dir/slices.csv"

write_stage slices
