# Setup into the vote window's incoming column, kit edition, slow corner
# The layout's own views are the kit's Liberty edition. The functional
# constraints are read, with the clocks ideal before the tree and
# propagated after it, as the class tables of the layout take them.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set stage $::env(MEASURE_STAGE)
set out_dir $::env(MEASURE_OUT)
file mkdir $out_dir
if {$layout_corners ne "slow"} {
  error "the column is timed at slow alone, LAYOUT_CORNERS is $layout_corners"
}
read_stage $stage

if {$stage ni {floorplan scan_swap pdn slices place scan_stitch placed}} {
  set ::clock_tree_built 1
}
read_constraints func
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal Metal2-Metal5
if {$stage eq "final"} {
  read_spef $layout_dir/final.spef
  set parasitics "extracted ($layout_dir/final.spef)"
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Start and end points by name
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc registers_named {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [plain [get_full_name $cell]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $patterns"
  }
  return $found
}

set incoming_pattern [expr {[info exists ::env(COLUMN_INCOMING)] ? $::env(COLUMN_INCOMING) : {u_window.incoming*}}]
set starts [dict create \
  read_data [expr {[info exists ::env(COLUMN_READ_DATA)] ? $::env(COLUMN_READ_DATA) : {g_bank*.u_bank.read_data*}}] \
  rotation [expr {[info exists ::env(COLUMN_ROTATION)] ? $::env(COLUMN_ROTATION) : {u_sequencer.read_rotation*}}]]

set ends {}
foreach pin [all_registers -data_pins] {
  if {[string match $incoming_pattern [plain [get_full_name $pin]]]} {
    lappend ends $pin
  }
}
if {[llength $ends] == 0} {
  error "no data pin matches $incoming_pattern"
}

set record [open $out_dir/column_$stage.txt w]
puts $record "stage $stage, corner slow, mode func, parasitics: $parasitics, clocks [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"
puts $record "incoming data pins: [llength $ends]"
puts $record [format "%-10s %9s %10s %10s  %s" start registers "worst (ns)" "under 0.1" "worst path"]

# Worst slack by start class
# Each endpoint counts once, with its worst path from the class.
dict set starts all {*}
set worst_reports {}
foreach class [dict keys $starts] {
  set patterns [dict get $starts $class]
  if {$class eq "all"} {
    set from {}
    set count [llength [all_registers -cells]]
  } else {
    set cells [registers_named $patterns]
    set from [list -from $cells]
    set count [llength $cells]
  }
  set paths [find_timing_paths {*}$from -to $ends -path_delay max -corner slow \
    -group_path_count [llength $ends] -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts $record [format "%-10s %9d %10s" $class $count "no path"]
    continue
  }
  set worst ""
  set worst_path ""
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0.1} {
      incr under
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "[plain [get_full_name [get_property $path startpoint]]] to [plain [get_full_name [get_property $path endpoint]]]"
    }
  }
  puts $record [format "%-10s %9d %+10.4f %10d  %s" $class $count $worst $under $worst_path]
  if {$class ne "all"} {
    lappend worst_reports $class $from
  }
}

# Worst path of each class in full
foreach {class from} $worst_reports {
  puts $record "\nworst path from $class"
  sta::with_output_to_variable text {
    report_checks {*}$from -to $ends -path_delay max -corner slow -format full_clock_expanded \
      -fields {fanout cap slew} -digits 4
  }
  puts $record $text
}
close $record

set in [open $out_dir/column_$stage.txt]
puts [read $in]
close $in
