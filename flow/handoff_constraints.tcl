# Worst slack of one mode at one corner, from the hand-off constraints or the project's

set_thread_count $::env(LAYOUT_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_SOURCE)
set out_file $::env(HANDOFF_SLACK)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

switch -- $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    error "handoff_constraints: unknown corner '$corner' (slow or fast)"
  }
}

# Hand-off netlist and parasitics
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_${sram_view}.lib
}
read_verilog $handoff_dir/bottom_tracker.v
link_design bottom_tracker
set spef $handoff_dir/bottom_tracker_$corner.spef
read_spef $spef

# Constraints
# The project's file is read as the sign-off reads it after the tree. The
# parasitics are read again afterwards, since a load set after them is
# timed wrongly until then.
puts "handoff_constraints: reading constraints"
if {$source eq "handoff"} {
  read_sdc $handoff_dir/bottom_tracker_$mode.sdc
} elseif {$source eq "project"} {
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  error "handoff_constraints: unknown source '$source' (handoff or project)"
}
read_spef $spef

puts "handoff_constraints: check_setup"
check_setup -verbose
puts "handoff_constraints: end of check_setup"

# Figures, over every path and over the port paths alone
proc worst_slack_of {delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "handoff_constraints: no $delay path for $args"
  }
  return $worst
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_setup [expr {min([worst_slack_of max -from $inputs], [worst_slack_of max -to $outputs])}]
set port_hold [expr {min([worst_slack_of min -from $inputs], [worst_slack_of min -to $outputs])}]
set out [open $out_file w]
puts $out "mode\tcorner\tsource\tsetup\thold\tport_setup\tport_hold"
puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $mode $corner $source $setup $hold $port_setup $port_hold]
close $out
puts [format "handoff_constraints: %s %s %s setup %.4f hold %.4f, port paths setup %.4f hold %.4f" \
  $mode $corner $source $setup $hold $port_setup $port_hold]
write_sdc -digits 6 [file rootname $out_file].sdc
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
