# Synthesis of bottom_tracker at the slow corner

# Output folder, constraints, then the RTL with the package first
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells
# sighold and dfrbp_2 are barred as in the kit's OpenROAD platform. The plain gate
# sg13g2_lgcp_1 is barred so that every inferred gate has a test enable.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its name and polarity, also constant and equal
# ones, so that the sign-off register check and the slice script can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating below the architectural gates
# Synthesis ties the test enable (SCE) of the gates it adds low. Joining it to
# scan_en is left to the scan swap of the layout, as for the scan flops.
set_clock_gating -cells sg13g2_slgcp_1

# Registers that a design's make rule keeps off inferred gates (SYNTH_UNGATED,
# patterns of register names), such as those whose enable reads a late port
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
  set_clock_gating -except $::env(SYNTH_UNGATED)
}

set_thread_count 8

# Design and constraints
read_rtl -top bottom_tracker {*}$sources
set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis
file mkdir $out_dir/hints
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/bottom_tracker.v
write_register_record $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# Summary
# Logic cells leave out buffers and ties, as the sign-off size figure does.
set count [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match RM_IHPSG13_* $master]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        dict incr count clock_gates
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        dict incr count flops
    }
}

set channel [open $out_dir/estimate.txt r]
set estimate [read $channel]
close $channel
if {![regexp {slack (-?[0-9.]+)} $estimate -> estimated_slack]} {
    error "synth.tcl: no slack in the layout estimate"
}

set channel [open $out_dir/summary.txt w]
puts $channel "cells [dict get $count cells]"
puts $channel "logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]"
puts $channel "buffers [dict get $count buffers]"
puts $channel "ties [dict get $count ties]"
puts $channel "flops [dict get $count flops]"
puts $channel "clock_gates [dict get $count clock_gates]"
puts $channel "macros [dict get $count macros]"
puts $channel [format "area_um2 %.0f" [dict get $area cells]]
puts $channel [format "cell_area_um2 %.0f" [expr {[dict get $area cells] - [dict get $area macros]}]]
puts $channel [format "estimated_slack_ns %.3f" $estimated_slack]
puts $channel [format "ideal_clock_slack_ns %.3f" [worst_slack -max]]
close $channel
