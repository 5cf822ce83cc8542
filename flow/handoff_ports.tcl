# Port timing at one corner, of the block itself or of its timing model

set_thread_count $::env(LAYOUT_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set out_file $::env(HANDOFF_PORTS)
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
    error "handoff_ports: unknown corner '$corner' (slow or fast)"
  }
}

# Port list of the hand-off netlist's top module
set netlist $handoff_dir/bottom_tracker.v
set text [read [open $netlist]]
if {![regexp {module\s+bottom_tracker\s*\(([^;]*)\);(.*?)\mendmodule} $text -> port_names body]} {
  error "handoff_ports: no module bottom_tracker in $netlist"
}
set declarations {}
foreach {match direction range name} [regexp -all -inline \
    {\m(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
  lappend declarations [list $direction [string trim $range] $name]
}
if {[llength $declarations] == 0} {
  error "handoff_ports: no port declarations in $netlist"
}

# Design of the view
# The model is linked inside a wrapper with the block's own ports, so that
# both views take the same constraints on the same names.
if {$view eq "block"} {
  read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_${sram_view}.lib
  }
  read_verilog $netlist
  link_design bottom_tracker
  set spef $handoff_dir/bottom_tracker_$corner.spef
  read_spef $spef
} elseif {$view eq "model"} {
  read_liberty [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL)
    : "$handoff_dir/bottom_tracker_$corner.lib"}]
  set wrapper [file rootname $out_file]_wrapper.v
  set stream [open $wrapper w]
  set names {}
  set connections {}
  foreach declaration $declarations {
    lassign $declaration direction range name
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  puts $stream "module bottom_tracker_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  bottom_tracker u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design bottom_tracker_wrapper
} else {
  error "handoff_ports: unknown view '$view' (block or model)"
}

# Constraints
# Both views take the clocks, uncertainties, case analysis, loads and
# derates of the hand-off constraints of the func mode. The model's setup
# and hold arcs were written with the derates applied, and a cell-delay
# derate leaves such check arcs alone. Its clock-to-output arcs are plain
# delays, so they take the derate here as they will in the chip.
set kept {create_clock set_clock_uncertainty set_case_analysis set_load set_propagated_clock
  set_timing_derate}
set sdc $handoff_dir/bottom_tracker_func.sdc
set stream [open $sdc]
set read 0
while {[gets $stream line] >= 0} {
  if {[lindex [split $line] 0] ni $kept} {
    continue
  }
  eval $line
  incr read
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks ([A-Za-z0-9_]+)\]$} \
      $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  } elseif {[regexp {^set_clock_uncertainty} $line]} {
    error "handoff_ports: unread uncertainty in $sdc: $line"
  }
}
close $stream
if {$read == 0} {
  error "handoff_ports: no clocks or loads in $sdc"
}

# Each port is timed against the clock at its own port with no external
# delay, so that both views count the clock insertion alike.
set interfaces {
  clk  {bf_tdata[*] bf_tvalid bf_tlast bf_tready rec_tdata[*] rec_tvalid rec_tlast rec_tready}
  hclk {ahb_* hresetn irq}
}
foreach {clock patterns} $interfaces {
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  dict set port_clock $clock [list $inputs $outputs]
}
if {$view eq "block"} {
  read_spef $spef
}

# Figures, in ns from the clock edge at the port, without the uncertainty
#   setup: least time from the data's arrival to the edge
#   hold: least time from the edge to the data's change
#   clock-to-output, late and early
proc worst_end {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

set out [open $out_file w]
puts $out "corner\tport\tcheck\tfigure"
set missing {}
foreach {clock patterns} $interfaces {
  lassign [dict get $port_clock $clock] inputs outputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
      set end [worst_end $port [get_clocks $clock] $delay]
      if {$end eq ""} {
        lappend missing "$name $check"
        continue
      }
      set slack [get_property $end slack]
      set edge [sta::time_sta_ui [$end target_clk_time]]
      if {$check eq "setup"} {
        set figure [expr {$edge - [dict get $uncertainty $clock setup] - $slack}]
      } else {
        set figure [expr {$edge - $slack - [dict get $uncertainty $clock hold]}]
      }
      puts $out [format "%s\t%s\t%s\t%.4f" $corner $name $check $figure]
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {check delay} {output_late max output_early min} {
      set end [worst_end [get_clocks $clock] $port $delay]
      if {$end eq ""} {
        lappend missing "$name $check"
        continue
      }
      set slack [get_property $end slack]
      set edge [sta::time_sta_ui [$end target_clk_time]]
      if {$check eq "output_late"} {
        set figure [expr {$edge - [dict get $uncertainty $clock setup] - $slack}]
      } else {
        set figure [expr {$slack + [dict get $uncertainty $clock hold] - $edge}]
      }
      puts $out [format "%s\t%s\t%s\t%.4f" $corner $name $check $figure]
    }
  }
}
close $out
foreach item $missing {
  puts "handoff_ports: $view at $corner has no path for $item"
}
puts "handoff_ports: wrote $out_file"
