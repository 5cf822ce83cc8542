# ECO 2's routed design: the connected DEF with the new routes, its checks,
# views and extracted timing

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow geometry.tcl]
source [file join [file dirname [info script]] alarm_procs.tcl]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $layout_dir/spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity

# Checks of a routed design
# Fill is already in place from release 2.0, so none is added.
check_placement -verbose
check_slices final 5.0
check_macros final
check_supplies final
check_routes final
check_timing_gaps final
set antennas [check_antennas -report_file $layout_dir/final_antennas.rpt]
puts "final: $antennas antenna violations"
if {$antennas != 0} {
  error "$antennas antenna violations, see $layout_dir/final_antennas.rpt"
}

write_routed final
report_routed_timing final

# Registers of the ping number, for the equivalence: the flop behind the
# port buffer of each record bit
set registers [open $layout_dir/ping_number_registers.txt w]
puts $registers "# spare flop and the register of the patched RTL that it holds"
foreach bit {0 1 2} {
  set buffer [[net_driver [[$block findBTerm "rec_tdata\[[expr {125 + $bit}]\]"] getNet]] getInst]
  set flop [[net_driver [[$buffer findITerm A] getNet]] getInst]
  puts $registers "[$flop getName] u_output.ping_number\[$bit\]"
}
close $registers

# Paths of the ping number
set flops {}
set stream [open $layout_dir/spares_used.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+) D } $line -> flop]} {
    lappend flops $flop
  }
}
close $stream
if {[llength $flops] != 3} {
  error "spares_used.txt names [llength $flops] flops, not 3"
}
set data_pins [lmap flop $flops {get_pins $flop/D}]
set reset_pins [lmap flop $flops {get_pins $flop/RESET_B}]
report_checks -path_delay max -corner slow -to $data_pins -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -to $data_pins -digits 3
report_checks -path_delay max -corner slow -from [get_ports rec_tready] -to $data_pins -digits 3
report_checks -path_delay max -corner slow -to $reset_pins -digits 3
report_checks -path_delay min -corner fast -to $reset_pins -digits 3
report_checks -path_delay max -corner slow -to [get_ports {rec_tdata[125] rec_tdata[126] rec_tdata[127]}] -digits 3 \
  -group_path_count 3 -format end
report_checks -path_delay min -corner fast -to [get_ports {rec_tdata[125] rec_tdata[126] rec_tdata[127]}] -digits 3 \
  -group_path_count 3 -format end
