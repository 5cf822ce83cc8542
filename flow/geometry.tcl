# Floorplan geometry shared by the pins and the slices

set row_height 3.78
set site_width 0.48

# Lane window slices: 37 stages at 40 sites (19.2 um) by 16 rows. A slot
# holds the scan flop (16.8 um) or its double-strength size (17.28 um).
set slice_stages 37
set slice_bits 16
set slice_pitch [expr {40 * $site_width}]
set slice_inset 40.0

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc snap_to_row {y} {
  set core_y [lindex [core_box] 1]
  return [expr {$core_y + round(($y - $core_y) / $::row_height) * $::row_height}]
}

proc snap_to_site {x} {
  set core_x [lindex [core_box] 0]
  return [expr {$core_x + round(($x - $core_x) / $::site_width) * $::site_width}]
}

# Macros by master and path: peak,BANK,HALF and seabed,BANK
proc find_macros {} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
        && [regexp {g_bank[^0-9]*([0-9]+).*g_half[^0-9]*([0-9]+)} $name -> bank half]} {
      dict set macros peak,$bank,$half $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"
        && [regexp {u_seabed.*g_bank[^0-9]*([0-9]+)} $name -> bank]} {
      dict set macros seabed,$bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
      error "macro $name ($master) has no place in the floorplan"
    }
  }
  foreach bank {0 1 2 3} {
    foreach key [list peak,$bank,0 peak,$bank,1 seabed,$bank] {
      if {![dict exists $macros $key]} {
        error "no macro found for $key"
      }
    }
  }
  return $macros
}

# Lane l sits beside bank l % 4, lanes 0 to 3 in the upper half of the
# bank's quarter of the core and lanes 4 to 7 in the lower half.
proc lane_slice_origin {macros lane} {
  set bank [expr {$lane % 4}]
  set upper [inst_box [dict get $macros peak,$bank,0]]
  set lower [inst_box [dict get $macros peak,$bank,1]]
  set pair_middle [expr {([lindex $upper 3] + [lindex $lower 1]) / 2.0}]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set offset [expr {($core_y1 - $core_y0) / 16.0}]
  if {$lane < 4} {
    set middle [expr {$pair_middle + $offset}]
  } else {
    set middle [expr {$pair_middle - $offset}]
  }
  set y [snap_to_row [expr {$middle - $::slice_bits * $::row_height / 2.0}]]
  set x [snap_to_site [expr {$core_x0 + $::slice_inset}]]
  return [list $x $y]
}

# Slice registers farther than tolerance um from their slots in the slice
# record stop the stage.
proc check_slices {stage tolerance} {
  set block [ord::get_db_block]
  set moved 0
  set worst 0.0
  set record [open $::layout_dir/slices.csv]
  gets $record
  while {[gets $record line] >= 0} {
    lassign [split $line ,] name slot_x slot_y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "slice register $name is gone"
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot([ord::dbu_to_microns $x] - $slot_x, [ord::dbu_to_microns $y] - $slot_y)}]
    if {$distance > $worst} {
      set worst $distance
    }
    if {$distance > $tolerance} {
      incr moved
    }
  }
  close $record
  puts [format "%s: %d slice registers farther than %g um from their slots, worst %.3f um" \
    $stage $moved $tolerance $worst]
  if {$moved > 0} {
    error "$moved slice registers moved"
  }
}
