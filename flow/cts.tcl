source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]
read_stage placed
read_constraints

set block [ord::get_db_block]
check_macros cts
check_timing_gaps cts
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Clock trees
# The root net reaches the architectural gates and the few free-running
# flops, so each gate hangs right below the trunk and its own subtree is
# built over the registers that it serves. The kit's fanout limit of 8
# binds the clock nets too.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2
report_cts

# A clock whose source still drives registers straight gets a buffer, so
# that every clock has a tree of its own.
foreach clock {clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "cts: $clock drives $direct registers straight, one buffer added"
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name ${clock}_root_buffer -net_name ${clock}_root_net
  }
}
run_hook after_clock_tree

# Port budgets from the mean arrival
# With the tree built, the constraints are read again so that each port
# delay counts from a register at the clock's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair at both corners
set_repair_margins
repair_design
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Legal placement
run_hook before_legalization cts
detailed_placement
check_placement -verbose
global_connect
check_slices cts 0.001

# Timing after the tree
clear_repair_margins
estimate_parasitics -placement
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage cts
