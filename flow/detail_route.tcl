source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]
read_stage global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# Detailed route
route_in_detail detail_route

# Repair on the extracted routes
# Paths that the global routes foretold wrongly are repaired once on the
# parasitics of the detailed routes.
extract_routes $layout_dir/detail_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_routed detail_route

# Fill, checks and final views
finish_routed detail_route
write_routed final
report_routed_timing final
