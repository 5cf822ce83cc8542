# Reference registers of the port budgets at one corner, after parasitics
# The project's constraints name the register nearest the clock's mean
# arrival, and the timer picks it at the corners it has loaded. The
# revision's repair loads both corners, so the choice is made here, with
# one corner and the routed design's parasitics, as the hand-off and the
# sign-off time it, and handed to the repair by the layout settings. One
# line a port delay: constraints file, line, -min or -max, register pin.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
read_db $::env(ROUTED_ODB)
read_spef $::env(REFERENCE_SPEF)

set sdc_folder [file dirname [file normalize $::env(SDC_FILE)]]
set references {}
foreach command {set_input_delay set_output_delay} {
  rename $command recorded_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set caller [info frame -1]
    set at [lsearch -exact $args -reference_pin]
    if {[dict get $caller type] eq "source" && [file dirname [dict get $caller file]] eq $::sdc_folder && $at >= 0} {
      set pins [lindex $args [expr {$at + 1}]]
      if {[llength $pins] != 1} {
        error "references: [llength $pins] reference pins at [dict get $caller file]:[dict get $caller line]"
      }
      foreach side {-min -max} {
        if {$side in $args || ("-min" ni $args && "-max" ni $args)} {
          lappend ::references [list [file tail [dict get $caller file]] [dict get $caller line] $side \
            [get_full_name [lindex $pins 0]]]
        }
      }
    }
    uplevel 1 [list recorded_@COMMAND@ {*}$args]
  }]
}

set ::clock_tree_built 1
read_constraints
if {[llength $references] == 0} {
  error "references: no port delay with a reference register in $::env(SDC_FILE)"
}
set out [open $::env(REFERENCES) w]
foreach reference $references {
  puts $out [join $reference \t]
}
close $out
puts "references: [llength $references] port delays at $layout_corners, written to $::env(REFERENCES)"
