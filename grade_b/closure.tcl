# Closure of the revision on its routed database
# The flow's routed design is timed on the hand-off's corner parasitics,
# with the port budgets' reference registers of each corner, repaired at
# both corners, routed again where it changed, and written as the final
# views of the revision.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow geometry.tcl]
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# The parasitics go after the constraints, whose wire values drop them
foreach corner $layout_corners {
  read_spef -corner $corner $::env(CLOSURE_SPEF_[string toupper $corner])
}

# Timing on the hand-off's parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair, routes of what changed, fill and checks
# Hold is repaired to the hand-off bar, 50 ps at fast, with 20 ps for the
# routes that the repair changes.
set hold_margin 0.07
repair_routed closure

finish_routed closure
write_routed final
report_routed_timing final
