# Reference registers of the port budgets at the fast corner, for the
# stand-alone constraints of one mode
#
# The project's constraints name a register at the clock's mean arrival,
# and the timer picks it at whatever corner it times. The stand-alone file
# is written at the slow corner, where the setup budgets bind. This session
# reads the routed design at the fast corner, where the hold budgets bind,
# runs the project's constraints as the hand-off check's project timing
# does, and records for every -min port delay of the project's folder the
# register that the fast corner chose. One line a call: file, line and the
# register's clock pin.

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set out_file $::env(HANDOFF_HOLD_REFERENCE)
set sdc_file [file normalize $::env(SDC_FILE)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_verilog $out_dir/bottom_tracker.v
link_design bottom_tracker
read_spef $out_dir/bottom_tracker_fast.spef

set sdc_folder [file dirname $sdc_file]
set references {}
foreach command {set_input_delay set_output_delay} {
  rename $command referenced_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set caller [info frame -1]
    set at [lsearch -exact $args -reference_pin]
    if {[dict get $caller type] eq "source" && [file dirname [dict get $caller file]] eq $::sdc_folder
        && "-min" in $args && $at >= 0} {
      set pins [lindex $args [expr {$at + 1}]]
      if {[llength $pins] != 1} {
        error "handoff_reference: [llength $pins] reference pins at [dict get $caller file]:[dict get $caller line]"
      }
      lappend ::references [list [dict get $caller file] [dict get $caller line] [get_full_name [lindex $pins 0]]]
    }
    uplevel 1 [list referenced_@COMMAND@ {*}$args]
  }]
}

set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength $references] == 0} {
  error "handoff_reference: no -min port delay with a reference register in $sdc_file"
}
set out [open $out_file w]
foreach reference $references {
  puts $out [join $reference \t]
}
close $out
puts "handoff_reference: [llength $references] -min port delays, written to $out_file"
