source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]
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

# Port buffers
# Every port that switches meets a buffer of its own, which later repairs
# keep. scan_mode is held by case analysis and gets none.
buffer_ports -inputs -outputs
run_hook after_port_buffers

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
check_slices detail_place 0.001

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_stage placed
write_verilog $layout_dir/placed.v
