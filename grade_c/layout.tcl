# Revision C's layout settings: revision B's, with the lanes' own slices
source [file join [file dirname [file normalize [info script]]] .. grade_b layout.tcl]

# Early macro clock
# On revision C's routed design, with the hand-off's parasitics, the
# seabed macros came out 0.05 to 0.11 ns earlier than the tree stage had
# timed them (0.580 to 0.599 ns against the window's 0.558 ns), so they aim
# at 0.42 ns. Their reads still had +0.24 ns with the kit's Liberty at
# 0.517 ns.
set ::seabed_clock_early 0.42

# Early macro clock on the routed design
# The tree stage times the macros' clocks on the placement's parasitics.
# On the routed design with the hand-off's parasitics the amounts moved by
# -0.05 to +0.10 ns from those figures, so one macro read only +0.05 ns
# with the kit's Liberty and another lay over the window's top. Before the
# closure's repair, each macro outside routed_clock_band at slow gets the
# size of its clock buffer that brings it nearest routed_clock_aim, among
# those that keep it 15 ps inside the window. Sizing keeps the wires, so
# the loaded parasitics still hold for the rest of the net. The sizes lie
# up to 0.16 ns apart, so each size is also tried with a small buffer in
# front of the gate, which adds a few tens of picoseconds.
set ::routed_clock_aim 0.49
set ::routed_clock_band {0.45 0.53}
set ::routed_clock_window {0.310 0.543}
set ::routed_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::routed_clock_delays {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc routed_clock_miss {amount} {
  lassign $::routed_clock_window first last
  if {$amount < $first || $amount > $last} {
    return 1e9
  }
  return [expr {abs($amount - $::routed_clock_aim)}]
}

proc routed_clock_delay {macro master} {
  set gate [macro_gate_of $macro]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set block [ord::get_db_block]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clock_delay_*]]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_delay_$index]
  set out [odb::dbNet_create $block macro_clock_delay_net_$index]
  $out setSigType CLOCK
  [$delay findITerm X] connect $out
  [$delay findITerm A] connect $net
  $clock_pin disconnect
  $clock_pin connect $out
  lassign [$gate getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

proc remove_routed_clock_delay {macro delay} {
  set gate [macro_gate_of $macro]
  set clock_pin [$gate findITerm CLK]
  set out [$clock_pin getNet]
  set net [[$delay findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
  $clock_pin connect $net
}

proc correct_macro_clocks {} {
  lassign $::routed_clock_band low high
  set macros [find_macros]
  foreach key [lsort [dict keys $macros]] {
    set macro [dict get $macros $key]
    set buffer [macro_clock_buffer $macro]
    set start [[$buffer getMaster] getName]
    set early [macro_early $macro]
    if {$early >= $low && $early <= $high} {
      puts [format "grade-c: %s routed %.3f ns early with %s, kept" $key $early $start]
      continue
    }
    set best [list $start {} [routed_clock_miss $early] $early]
    foreach size $::routed_clock_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      foreach master [concat {{}} $::routed_clock_delays] {
        if {$master ne {}} {
          set delay [routed_clock_delay $macro $master]
        }
        set amount [macro_early $macro]
        if {$master ne {}} {
          remove_routed_clock_delay $macro $delay
        }
        if {[routed_clock_miss $amount] < [lindex $best 2]} {
          set best [list $size $master [routed_clock_miss $amount] $amount]
        }
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 1] ne {}} {
      routed_clock_delay $macro [lindex $best 1]
    }
    puts [format "grade-c: %s routed %.3f ns early with %s, %.3f ns with %s%s" $key $early $start \
      [lindex $best 3] [lindex $best 0] [expr {[lindex $best 1] eq {} ? {} : " and [lindex $best 1] before its gate"}]]
  }
}

# The closure's repair opens its routes for changes with global_route
# -start_incremental, once the hand-off's parasitics are loaded, so the
# sizes are chosen right after that call and routed with the repair.
rename global_route grade_c_global_route

proc global_route {args} {
  grade_c_global_route {*}$args
  if {"-start_incremental" in $args && [info exists ::env(CLOSURE_SPEF_SLOW)]
      && ![info exists ::routed_clock_corrected]} {
    set ::routed_clock_corrected 1
    correct_macro_clocks
  }
}
