source [file join [file dirname [info script]] setup.tcl]
read_stage slices
read_constraints

# The placer times the functional mode alone and leaves scan_en as it is.
# scan_en gets its tree after placement, and until then its ten thousand
# loads would steer the net weights.
set_case_analysis 0 [get_ports scan_en]
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# Global placement
# The macros, the pins and the slice registers are fixed, so the placer
# spreads the rest around them. The chains are stitched on this placement.
set_routing_capacity placement
global_placement -timing_driven -routability_driven -density 0.65
run_hook after_global_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage place
