source [file join [file dirname [info script]] setup.tcl]
read_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_capacity

# Global route
# A route over the physical tracks is an error of the router and stops the
# stage. Overflow against the adjusted capacity is written to the
# congestion report, one entry for each gcell edge with the tracks it is
# over. Each route's total goes to global_route_overflow.txt, which the
# routed-design gate (checks/route_gate.py) compares with the pending list.
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set entries [regexp -all -line {^violation type: } $text]
  set tracks 0
  foreach {- over} [regexp -all -inline -line {congestion:(\d+)\s*$} $text] {
    incr tracks $over
  }
  if {[regexp -all -line {congestion:} $text] != $entries} {
    error "unparsed entries in $report"
  }
  return $tracks
}

file delete $layout_dir/congestion.rpt $layout_dir/congestion_incremental.rpt
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose
set overflow_record [open $layout_dir/global_route_overflow.txt w]
puts $overflow_record "overflow_tracks first [overflow_tracks $layout_dir/congestion.rpt]"

# Repair on the global routes
# Setup is repaired to 0.2 ns, because sign-off times the slow corner with
# 12% more wire capacitance than the kit's nominal extraction rules give.
# Slews are held to 0.75 ns, under a third of the library's limit, since
# a weak gate at the end of a long wire loses most to that capacitance.
estimate_parasitics -global_routing
set_repair_margins
repair_design -slew_margin 70 -cap_margin 30
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin $hold_margin

# Antennas, legal placement and the routes of what moved
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
run_hook before_legalization global_route
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_incremental.rpt
puts $overflow_record "overflow_tracks repaired [overflow_tracks $layout_dir/congestion_incremental.rpt]"
close $overflow_record
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $layout_dir/antennas_global_route.rpt]
puts "global_route: $antennas antenna violations left after repair"

# Timing on the global routes
clear_repair_margins
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage global_route
