# Hand-off views of the routed block: one corner's timing model, and at
# the slow corner the LEF abstract
#
# Each session loads one corner only. With several corners loaded, a view
# of the fast corner can take the slow corner's clock-to-output delays and
# hide hold misses at the chip level, so the make rules run this script
# once for each corner.

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's views of each corner: standard cells, then the SRAMs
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
    error "handoff: unknown corner '$corner' (slow or fast)"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_${sram_view}.lib
}
read_db $layout_dir/final.odb

# The corner's own parasitics, as the sign-off extracts them. They are read
# before the constraints, which choose the budgets' reference registers by
# clock arrival, and again after them, since a load set later is timed
# wrongly until then.
set spef $out_dir/bottom_tracker_$corner.spef
read_spef $spef

# Constraints of the func mode after the tree. The timing view leaves out
# the drivers that the constraints put on the inputs, since the chip's own
# cells drive the ports there; otherwise a driver's delay would be counted
# into every arc of the model.
set ::sdc_mode func
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

file mkdir $out_dir
write_timing_model -library_name bottom_tracker_$corner -cell_name bottom_tracker \
  $out_dir/bottom_tracker_$corner.lib
puts "handoff: wrote $out_dir/bottom_tracker_$corner.lib"

if {$corner eq "slow"} {
  # Every layer that the block uses is blocked over the whole die, except
  # at the pins.
  write_abstract_lef -bloat_occupied_layers $out_dir/bottom_tracker.lef
  puts "handoff: wrote $out_dir/bottom_tracker.lef"
}
