# West mouths of the peak-list channels on the global-route map
# Each bank's channel lies between its two halves, and its mouth is the
# run of gcells at the halves' west edge. The figures come from the gcell
# grid that the router leaves in the database. A stage without routes is
# routed here with the routing stages' capacity, and nothing is written
# back.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow geometry.tcl]

set stage $::env(MEASURE_STAGE)
set out_dir $::env(MEASURE_OUT)
file mkdir $out_dir
read_stage $stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [$tech findLayer $name]
}

# Routes of the stage
set grid [$block getGCellGrid]
set routed_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {$grid eq "NULL" || $routed_nets == 0} {
  set_routing_capacity
  global_route -congestion_report_file $out_dir/congestion_$stage.rpt -allow_congestion
  set grid [$block getGCellGrid]
  set source "routed in this session"
} else {
  set source "the stage's own routes"
}
if {$grid eq "NULL"} {
  error "$stage has no gcell grid after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
puts "mouths: $stage, $source, gcells $columns x $rows of [ord::dbu_to_microns $step_x] um"

# Kinds of net
# A net takes the kind of the register or macro that drives it through
# buffers and inverters. Otherwise it is "incoming" where it reaches an
# incoming register through them, such as a multiplexer's output, and
# "macro_in" where it reaches a peak-list macro's pin, which holds the
# hold buffers of the macros' address and data.
set kind_sources {
  rotation {u_sequencer.read_rotation*}
  read_data {g_bank*.u_bank.read_data* g_bank*.u_bank.g_half*.u_sram.u_macro}
  incoming {u_window.incoming*}
}
set kind_loads {
  incoming {u_window.incoming*}
  macro_in {g_bank*.u_bank.g_half*.u_sram.u_macro}
}
set kinds {read_data incoming rotation macro_in clock other}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc source_inst {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [net_driver $net]
    if {$inst eq "NULL" || ![passes_through $inst]} {
      return $inst
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc reaches {net patterns} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        foreach pattern $patterns {
          if {[string match $pattern [plain_name $inst]]} {
            return 1
          }
        }
        if {[passes_through $inst]} {
          foreach output [signal_iterms $inst OUTPUT] {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set inst [source_inst $net]
  if {$inst ne "NULL"} {
    set name [plain_name $inst]
    foreach {kind patterns} $::kind_sources {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $kind
        }
      }
    }
  }
  foreach {kind patterns} $::kind_loads {
    if {[reaches $net $patterns]} {
      return $kind
    }
  }
  return other
}

# Gcell of a coordinate
proc gcell_column {x} {
  return [expr {min($::columns - 1, max(0, int(floor(($x - [lindex $::grid_x 0]) / double($::step_x)))))}]
}

proc gcell_row {y} {
  return [expr {min($::rows - 1, max(0, int(floor(($y - [lindex $::grid_y 0]) / double($::step_y)))))}]
}

# Mouths
# The box runs from MOUTH_WEST gcells west of the halves' west edge to
# MOUTH_EAST gcells east of it, over every gcell row that the gap between
# the halves touches. The cut is the east side of the gcell that holds the
# west edge, which is the edge that a horizontal route crosses to enter.
set mouth_west [expr {[info exists ::env(MOUTH_WEST)] ? $::env(MOUTH_WEST) : 2}]
set mouth_east [expr {[info exists ::env(MOUTH_EAST)] ? $::env(MOUTH_EAST) : 10}]
set macros [find_macros]
set mouths {}
foreach bank {0 1 2 3} {
  set upper [[dict get $macros peak,$bank,0] getBBox]
  set lower [[dict get $macros peak,$bank,1] getBBox]
  set west [expr {min([$upper xMin], [$lower xMin])}]
  set cut_column [gcell_column $west]
  set row0 [gcell_row [$lower yMax]]
  set row1 [gcell_row [expr {[$upper yMin] - 1}]]
  lappend mouths [list "channel $bank" $cut_column $row0 $row1 [$lower yMax] [$upper yMin]]
}

# Gaps between the pairs, measured the same way for comparison
foreach bank {0 1 2} {
  set upper [[dict get $macros peak,$bank,1] getBBox]
  set lower [[dict get $macros peak,[expr {$bank + 1}],0] getBBox]
  set cut_column [gcell_column [expr {min([$upper xMin], [$lower xMin])}]]
  lappend mouths [list "gap $bank-[expr {$bank + 1}]" $cut_column \
    [gcell_row [$lower yMax]] [gcell_row [expr {[$upper yMin] - 1}]] [$lower yMax] [$upper yMin]]
}

# Kinds of the nets near the mouths only
set kind_of [dict create]
proc kind_of {net} {
  set name [$net getName]
  if {![dict exists $::kind_of $name]} {
    dict set ::kind_of $name [net_kind $net]
  }
  return [dict get $::kind_of $name]
}

set table [open $out_dir/mouths_$stage.txt w]
set csv [open $out_dir/mouths_$stage.csv w]
puts $csv "mouth,box_x0_um,box_y0_um,box_x1_um,box_y1_um,cut_x_um,layer,direction,cut_capacity,cut_usage,box_capacity,box_usage,box_overflow"
set nets_csv [open $out_dir/mouth_nets_$stage.csv w]
puts $nets_csv "mouth,net,kind"
set summary {}
foreach mouth $mouths {
  lassign $mouth label cut_column row0 row1 gap_y0 gap_y1
  set column0 [expr {max(0, $cut_column - $mouth_west + 1)}]
  set column1 [expr {min($columns - 1, $cut_column + $mouth_east)}]
  set box_x0 [lindex $grid_x $column0]
  set box_x1 [expr {[lindex $grid_x $column1] + $step_x}]
  set box_y0 [lindex $grid_y $row0]
  set box_y1 [expr {[lindex $grid_y $row1] + $step_y}]
  set cut_x [expr {[lindex $grid_x $cut_column] + $step_x}]

  # Capacity and usage by layer
  set overflow 0
  set layer_lines {}
  foreach layer $layers {
    set direction [$layer getDirection]
    set cut_capacity 0
    set cut_usage 0
    set box_capacity 0
    set box_usage 0
    set box_overflow 0
    for {set row $row0} {$row <= $row1} {incr row} {
      if {$direction eq "HORIZONTAL"} {
        set cut_capacity [expr {$cut_capacity + int([$grid getCapacity $layer $cut_column $row])}]
        set cut_usage [expr {$cut_usage + int([$grid getUsage $layer $cut_column $row])}]
      }
      for {set column $column0} {$column <= $column1} {incr column} {
        set capacity [expr {int([$grid getCapacity $layer $column $row])}]
        set usage [expr {int([$grid getUsage $layer $column $row])}]
        set box_capacity [expr {$box_capacity + $capacity}]
        set box_usage [expr {$box_usage + $usage}]
        set box_overflow [expr {$box_overflow + max(0, $usage - $capacity)}]
      }
    }
    set overflow [expr {$overflow + $box_overflow}]
    set layer_name [$layer getName]
    puts $csv [format "%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%s,%g,%g,%g,%g,%g" $label \
      [ord::dbu_to_microns $box_x0] [ord::dbu_to_microns $box_y0] [ord::dbu_to_microns $box_x1] [ord::dbu_to_microns $box_y1] \
      [ord::dbu_to_microns $cut_x] $layer_name [string tolower $direction] \
      $cut_capacity $cut_usage $box_capacity $box_usage $box_overflow]
    if {$direction eq "HORIZONTAL"} {
      lappend layer_lines [format "  %-7s %-10s cut %5g of %5g   box %6g of %6g, over %g" $layer_name horizontal \
        $cut_usage $cut_capacity $box_usage $box_capacity $box_overflow]
    } else {
      lappend layer_lines [format "  %-7s %-10s %24s box %6g of %6g, over %g" $layer_name vertical "" \
        $box_usage $box_capacity $box_overflow]
    }
  }

  # Nets across the cut
  # A net crosses when its guides in the mouth's rows reach the cut from
  # both sides, by one box over it or by two that meet on it.
  set counts [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set from_west 0
    set from_east 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMax] <= $box_y0 || [$box yMin] >= $box_y1} {
        continue
      }
      if {[$box xMin] < $cut_x && [$box xMax] >= $cut_x} {
        set from_west 1
      }
      if {[$box xMax] > $cut_x && [$box xMin] <= $cut_x} {
        set from_east 1
      }
      if {$from_west && $from_east} {
        break
      }
    }
    if {$from_west && $from_east} {
      set kind [kind_of $net]
      dict incr counts $kind
      lappend crossing [plain_name $net]
      puts $nets_csv "$label,[plain_name $net],$kind"
    }
  }

  puts $table [format "%s: box (%.2f, %.2f) to (%.2f, %.2f) um, gap between the macros %.2f to %.2f um, cut at x = %.2f um" \
    $label [ord::dbu_to_microns $box_x0] [ord::dbu_to_microns $box_y0] [ord::dbu_to_microns $box_x1] \
    [ord::dbu_to_microns $box_y1] [ord::dbu_to_microns $gap_y0] [ord::dbu_to_microns $gap_y1] [ord::dbu_to_microns $cut_x]]
  puts $table [join $layer_lines \n]
  set count_line {}
  foreach kind $kinds {
    lappend count_line "$kind [dict get $counts $kind]"
  }
  puts $table "  nets across the cut: [llength $crossing] ([join $count_line {, }])"
  puts $table "  overflow in the box: $overflow"
  set row [format "%-11s %6d" $label [llength $crossing]]
  foreach kind $kinds {
    append row [format " %9d" [dict get $counts $kind]]
  }
  lappend summary [format "%s %9d" $row $overflow]
}

# Whole-grid overflow
set total_overflow 0
foreach layer $layers {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set total_overflow [expr {$total_overflow + max(0, int([$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]))}]
    }
  }
}
set heading [format "%-11s %6s" mouth nets]
foreach kind $kinds {
  append heading [format " %9s" $kind]
}
puts $table "\n$heading  overflow"
puts $table [join $summary \n]
puts $table "overflow of the whole grid: $total_overflow"
close $table
close $csv
close $nets_csv

set in [open $out_dir/mouths_$stage.txt]
puts [read $in]
close $in
