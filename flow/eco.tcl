source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]
read_stage final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# Timing on the extracted parasitics of the routed database
read_spef $layout_dir/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair, routes of what changed, fill and checks
repair_routed eco
finish_routed eco
write_routed eco
report_routed_timing eco
