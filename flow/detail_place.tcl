source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trees.tcl]
read_stage scan_stitch
read_constraints

# Enable and reset trees
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
set reset_index 0
foreach net [tree_nets] {
  set removed [collapse_tree $net]
  if {[$net getName] eq "scan_en"} {
    set prefix scan_en
  } else {
    set prefix reset_$reset_index
    incr reset_index
  }
  puts "detail_place: [$net getName], $removed buffers taken out"
  build_tree $net $prefix
}

set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Electrical repair
repair_design

# Setup repair
# Setup is repaired against the slow corner, which is the worst for every
# setup path. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Slice registers
# They are FIRM, so nothing above may have moved them. A register found
# off its slot stops the flow here.
set moved 0
set slices_file [open $layout_dir/slices.csv]
gets $slices_file
while {[gets $slices_file line] >= 0} {
  lassign [split $line ,] name slot_x slot_y
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "slice register $name is gone"
  }
  lassign [$inst getLocation] x y
  if {abs([ord::dbu_to_microns $x] - $slot_x) > 0.001 || abs([ord::dbu_to_microns $y] - $slot_y) > 0.001} {
    incr moved
  }
}
close $slices_file
puts "detail_place: $moved slice registers off their slots"
if {$moved > 0} {
  error "$moved slice registers moved"
}

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_stage placed
write_verilog $layout_dir/placed.v
