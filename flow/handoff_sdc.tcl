# Stand-alone constraints of one mode for the chip, written after the clock tree

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc_name $::env(SDC_FILE)
set sdc_file [file normalize $sdc_name]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Routed design at the slow corner
# The port budgets' reference registers are chosen here, with the slow
# corner's parasitics, which is where the setup budgets bind.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $layout_dir/final.odb
read_spef $out_dir/bottom_tracker_slow.spef

# Lines of the project's constraint files, for the comments. The file may
# source others from its own folder (a grade's sets its period and reads
# the block's), and the calls of all of them are kept.
set sdc_folder [file dirname $sdc_file]
proc source_lines {file} {
  if {![info exists ::lines_of($file)]} {
    set stream [open $file]
    set ::lines_of($file) [split [read $stream] \n]
    close $stream
  }
  return $::lines_of($file)
}

proc is_comment {line} {
  string match "#*" [string trim $line]
}

proc is_blank {line} {
  expr {[string trim $line] eq ""}
}

# Label of a command: the comment that opens its paragraph
proc paragraph_start {file number} {
  set lines [source_lines $file]
  set index [expr {$number - 1}]
  while {$index > 0 && ![is_blank [lindex $lines [expr {$index - 1}]]]} {
    incr index -1
  }
  return [expr {$index + 1}]
}

# Reason of an exception: the nearest comment block above the command in
# its paragraph, without the paragraph's label, or else a comment at the
# end of the command's line
proc reason_lines {file number} {
  set lines [source_lines $file]
  set first [expr {[paragraph_start $file $number] - 1}]
  set index [expr {$number - 2}]
  while {$index > $first && ![is_comment [lindex $lines $index]]} {
    incr index -1
  }
  set block {}
  while {$index > $first && [is_comment [lindex $lines $index]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  if {[llength $block] == 0} {
    set line [lindex $lines [expr {$number - 1}]]
    if {[regexp {;\s*(#.*)$} $line -> trailing]} {
      set block [list $trailing]
    }
  }
  return $block
}

# Objects as literal queries
proc object_query {objects} {
  set kind [sta::object_type [lindex $objects 0]]
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne $kind} {
      error "handoff_sdc: mixed object kinds in one argument ($kind, [sta::object_type $object])"
    }
    if {$kind in {Clock LibertyCell}} {
      lappend names [get_name $object]
    } else {
      lappend names [get_full_name $object]
    }
  }
  switch -- $kind {
    Port {
      set query get_ports
      set names [bus_patterns $names]
    }
    Pin {
      set query get_pins
    }
    Clock {
      set query get_clocks
    }
    Instance {
      set query get_cells
    }
    Net {
      set query get_nets
    }
    LibertyCell {
      set query get_lib_cells
    }
    default {
      error "handoff_sdc: no query for objects of kind $kind"
    }
  }
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
    return "\[$query [lindex $names 0]\]"
  }
  return "\[$query {[name_list $names]}\]"
}

# Names between braces, one list element each
proc name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "handoff_sdc: name '$name' cannot be written between braces"
    }
  }
  return [join $names " "]
}

# A bus whose every bit is listed is written as name[*]
proc bus_patterns {names} {
  set patterns {}
  set whole {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      lappend bits($bus) $name
    }
  }
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]
        && [llength $bits($bus)] == [llength [get_ports "$bus\[*\]"]]} {
      if {$bus ni $whole} {
        lappend whole $bus
        lappend patterns "$bus\[*\]"
      }
    } else {
      lappend patterns $name
    }
  }
  return $patterns
}

proc is_object_list {word} {
  expr {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]}
}

proc literal_command {name words} {
  set text $name
  foreach word $words {
    if {[is_object_list $word]} {
      append text " " [object_query $word]
    } elseif {[string is double -strict $word] || [regexp {^-[a-z_]+$} $word]} {
      append text " " $word
    } else {
      append text " " [list $word]
    }
  }
  return $text
}

# Recording
# Every constraint command that the project's file calls is run as usual
# and kept with its arguments as the timer received them. Calls from
# other files, such as the budget helper, are only run.
set exceptions {
  set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_clock_groups set_disable_timing create_generated_clock set_clock_sense
}
set recorded {}
foreach command {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_case_analysis set_driving_cell set_input_transition set_load set_fanout_load
  set_max_fanout set_max_transition set_max_capacitance set_timing_derate
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing group_path set_max_area
} {
  rename $command recorded_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set caller [info frame -1]
    if {[dict get $caller type] eq "source" && [file dirname [dict get $caller file]] eq $::sdc_folder} {
      lappend ::recorded [list @COMMAND@ [dict get $caller file] [dict get $caller line] $args]
    }
    uplevel 1 [list recorded_@COMMAND@ {*}$args]
  }]
}

# Project constraints of the mode, as the sign-off reads them after the tree
set ::sdc_mode $mode
set ::clock_tree_built 1
source $sdc_file

# Hold budgets at the fast corner's reference registers (optional)
# With HANDOFF_HOLD_REFERENCE, a file of flow/handoff_reference.tcl, each
# -min port delay names the register that the project's constraints choose
# at the fast corner, so that hold at fast is timed as by the project's
# constraints, while each -max delay keeps the slow corner's register.
if {[info exists ::env(HANDOFF_HOLD_REFERENCE)] && $::env(HANDOFF_HOLD_REFERENCE) ne ""} {
  set fast_pins {}
  set stream [open $::env(HANDOFF_HOLD_REFERENCE)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] file number pin
    dict set fast_pins $file:$number $pin
  }
  close $stream
  set replaced 0
  set entries {}
  foreach entry $recorded {
    lassign $entry name file number words
    set at [lsearch -exact $words -reference_pin]
    if {$name in {set_input_delay set_output_delay} && "-min" in $words && $at >= 0} {
      if {![dict exists $fast_pins $file:$number]} {
        error "handoff_sdc: no fast reference register for $name at [file tail $file]:$number"
      }
      set words [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [get_pins [dict get $fast_pins $file:$number]]]
      incr replaced
    }
    lappend entries [list $name $file $number $words]
  }
  if {$replaced != [dict size $fast_pins]} {
    error "handoff_sdc: $replaced -min port delays, [dict size $fast_pins] fast reference registers"
  }
  set recorded $entries
}

# Stand-alone file
set out_file $out_dir/bottom_tracker_$mode.sdc
set out [open $out_file w]
puts $out "# Generated by flow/handoff_sdc.tcl from $sdc_name, mode $mode, after the clock tree. Do not edit."
puts $out ""
puts $out "# Port budgets count from the mean clock arrival at the registers. Each"
puts $out "# -reference_pin names a register of that clock at the mean arrival of the"
if {[info exists fast_pins]} {
  puts $out "# routed design, at the slow corner for the -max delays and at the fast"
  puts $out "# corner for the -min delays."
} else {
  puts $out "# routed design at the slow corner."
}
set label ""
foreach entry $recorded {
  lassign $entry name file number words
  set start [paragraph_start $file $number]
  set first [lindex [source_lines $file] [expr {$start - 1}]]
  if {[is_comment $first] && "$file:$start" ne $label} {
    set label $file:$start
    puts $out ""
    puts $out [string trim $first]
  }
  if {$name in $exceptions} {
    set reason [reason_lines $file $number]
    if {[llength $reason] == 0} {
      error "handoff_sdc: $name at [file tail $file]:$number has no reason"
    }
    puts $out [join $reason \n]
  }
  puts $out [literal_command $name $words]
}
puts $out ""
puts $out "# Clock trees are built"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "handoff_sdc: wrote $out_file ([llength $recorded] commands)"
