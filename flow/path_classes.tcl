# Endpoint table of a layout stage, in the sign-off's endpoint format
# Each setup or recovery endpoint at slow, and each hold endpoint at fast,
# gets one line with its worst slack and startpoint, and each register one
# line with its clock, so that runs/closure_classes.py can sort them into
# path classes. The functional constraints are read, with the clocks ideal
# before the tree and propagated after it. A routed stage reads the corner
# parasitics in CLASS_SPEF_SLOW and CLASS_SPEF_FAST, such as the hand-off's,
# before the constraints, whose port budgets name the register at the mean
# clock arrival, and again after them (as flow/handoff.tcl does). With
# LAYOUT_CORNERS set to one corner, only that corner's lines are written.

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CLASS_STAGE)
read_stage $stage

if {$stage ni {floorplan scan_swap pdn slices place scan_stitch placed}} {
  set ::clock_tree_built 1
}
proc read_class_parasitics {} {
  foreach corner $::layout_corners {
    read_spef -corner $corner $::env(CLASS_SPEF_[string toupper $corner])
  }
}
if {[info exists ::env(CLASS_SPEF_SLOW)]} {
  read_class_parasitics
}
read_constraints func
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal Metal2-Metal5
if {[info exists ::env(CLASS_SPEF_SLOW)]} {
  read_class_parasitics
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(CLASS_TABLE) w]
foreach clock [expr {"slow" in $::layout_corners ? {clk hclk} : {}}] {
  foreach cell [all_registers -clock $clock -cells] {
    puts $out "sink\t$clock\t[get_full_name $cell]/CLK"
  }
}

proc endpoint_lines {out side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    set to_port [expr {[string first / $end_name] < 0}]
    if {[string match */RESET_B $end_name]} {
      set check [expr {$side eq "max" ? "recovery" : "removal"}]
    } elseif {$to_port} {
      set check [expr {$side eq "max" ? "output setup" : "output hold"}]
    } else {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    puts $out [format "slack\t%s\t%s\t%d\t%.6f\t%s\t%s" $side $check $to_port \
      [get_property $path slack] $end_name [get_full_name $start]]
    incr count
  }
  puts "path_classes: $count $side endpoints at $corner"
}

if {"slow" in $::layout_corners} {
  endpoint_lines $out max slow
}
if {[info exists ::clock_tree_built] && "fast" in $::layout_corners} {
  endpoint_lines $out min fast
}
close $out
