# ECO 1 on the routed database of release 1.0: the obstacle alarm, and the
# first cell of six inputs moved to its pin. The cells of the logic
# difference come from eco/alarm_difference.py; everything else is found
# in the database by query.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow geometry.tcl]
source [file join [file dirname [info script]] alarm_procs.tcl]

set release_dir $::env(RELEASE_DIR)
read_db $release_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity
read_spef $release_dir/final.spef

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1_
source $::env(PATCH_FILE)
set changes [open $layout_dir/alarm_changes.txt w]

# Start of the incremental routes
remove_fillers
global_route -start_incremental

# New cells
# Registers and clock gates keep the names of the new netlist, so that the
# equivalence and register checks find them. Registers become scan twins.
set new_cells {}
set new_nets [dict create]
set boundary [dict create]
foreach entry $patch_boundary {
  dict set boundary [lindex $entry 0] [lrange $entry 1 end]
}
foreach entry $patch_cells {
  lassign $entry name master pins
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
    set cell_name $name
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    set cell_name $name
  } else {
    set cell_name $prefix$name
  }
  set cell_name [database_name $cell_name]
  if {[$block findInst $cell_name] ne "NULL"} {
    error "the release already has a cell $cell_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  lappend new_cells $inst
  dict set new_by_name $name $inst
  foreach {pin net} $pins {
    if {[dict exists $boundary $net]} {
      continue
    }
    [$inst findITerm $pin] connect [patch_net $net]
  }
}
puts $changes "cells created: [llength $new_cells]"

# Pins of the release's cells that take a new cone
set touched [dict create]
foreach entry $patch_endpoints {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the release"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
  }
  $iterm connect [patch_net $net]
}
puts $changes "release pins rewired: [llength $patch_endpoints]"

# Places of the new cells
# Each new cell starts at the mean place of the release's cells that its
# nets reach, and is then drawn to its new neighbours a few times over.
# Clocks, resets, scan enables and ties reach everywhere, so they pull
# nothing.
place_new_cells $new_cells $boundary
puts $changes "new cells placed near their logic"

# Boundary nets
# A new pin on a net of the release takes the nearest copy of that net in
# its buffer tree, and a new clock gate the nearest leaf net of its tree
# with a free load. New flops are left to their clock trees below.
set boundary_pins 0
set clock_groups [dict create]
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [find_new_inst $name]
  foreach {pin net} $pins {
    if {![dict exists $boundary $net]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      dict lappend clock_groups [dict get $boundary $net] $iterm
      continue
    }
    set target [boundary_net [dict get $boundary $net] $iterm]
    $iterm connect $target
    dict set touched [$target getName] $target
    incr boundary_pins
  }
}
puts $changes "new pins on nets of the release: $boundary_pins"

# Clock trees of the new flops
# The new flops of each clock are cut into groups of at most eight by
# place, and each group gets a leaf buffer of its own, hung on the nearest
# net of the tree that drives leaf buffers, so that the new flops sit as
# deep in the tree as their neighbours. The flops of a new gate hang on
# its output the same way.
foreach inst $new_cells {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set gated [$inst findITerm GCLK]
    set sinks {}
    foreach iterm [[$gated getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    dict set clock_groups [list new [$inst getName]] $sinks
  }
}
dict for {source sinks} $clock_groups {
  hang_on_tree $source $sinks
}

# Scan
# New scan flops and gates take scan_en from its tree. Each new flop is
# stitched in before the successor of the nearest flop of its clock's
# chains, and a synchronizer's stages stay together.
set scan_enable_root [[$block findBTerm scan_en] getNet]
foreach inst $new_cells {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] eq "NULL"} {
    set target [nearest_tree_net $scan_enable_root [iterm_xy $sce] 0]
    $sce connect $target
    dict set touched [$target getName] $target
  }
}
set chains [read_chains $release_dir/chains.txt]
set chains [stitch_new_flops $chains $new_cells]
write_chains $chains $layout_dir/chains.txt
puts $changes "chains: [chain_lengths $chains]"

# Dead logic of the old cones
set removed [sweep_dead_cells [dict values $touched]]
puts $changes "cells removed: $removed"

# Input cells at their pins
# Each of these inputs drives one buffer far inside the block, so the pin's
# wire already used most of the antenna ratio. The buffer moves next to
# the pin, and the long wire hangs on its output.
set pin_nets {}
foreach port {scan_mode scan_in[12] scan_in[13] scan_in[14] hresetn rst_n} {
  lappend pin_nets [[$block findBTerm $port] getNet]
  set inst [move_to_pin $port]
  puts $changes "moved [$inst getName] to $port"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Legal places
# The release's cells are locked, so that only new and moved cells move.
legalize_new_cells
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set touched [$net getName] $net
    }
  }
}

# Routes of what changed
set rerouted 0
foreach net [dict values $touched] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $changes "nets with wires removed: $rerouted"
file delete $layout_dir/congestion_incremental.rpt
global_route -end_incremental -congestion_report_file $layout_dir/alarm_congestion.rpt
set overflow_record [open $layout_dir/global_route_overflow.txt w]
puts $overflow_record "overflow_tracks first [overflow_tracks $layout_dir/alarm_congestion.rpt]"
route_in_detail alarm_route

# Repair on the extracted routes, fill and the views
extract_routes $layout_dir/alarm_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The pin nets and their cells are kept from repair, which would otherwise
# put a hold buffer between the pin and its cell, far away where a macro
# lies under the pin, or size the buf_8 down again.
foreach net $pin_nets {
  $net setDoNotTouch 1
}
foreach inst $moved_cells {
  $inst setDoNotTouch 1
}
repair_alarm alarm_repair
foreach net $pin_nets {
  $net setDoNotTouch 0
}
foreach inst $moved_cells {
  $inst setDoNotTouch 0
}
puts $overflow_record "overflow_tracks repaired [overflow_tracks $layout_dir/alarm_repair_congestion.rpt]"
close $overflow_record
finish_routed final
close $changes
write_routed final
report_routed_timing final

# The alarm compare, from the picker's registers into the flag registers
set flag_pins [get_pins -quiet {u_output.output_alarm*/D u_output.skid_alarm*/D}]
if {[llength $flag_pins] != 3} {
  error "found [llength $flag_pins] alarm flag registers, not 3"
}
report_checks -path_delay max -corner slow -from [get_cells {u_picker.*}] -to $flag_pins -digits 3
report_checks -path_delay max -corner slow -to $flag_pins -digits 3 -format end -group_path_count 3
