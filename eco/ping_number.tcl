# ECO 2 on the routed database of release 2.0: the ping number in record
# bits 127:125, wired from the spare cells alone. This session picks the
# spare groups, makes the connections of the Specification's table (ECO 2,
# Connections) and ends the incremental global route. The detailed route
# of the changed nets, with every other wire held, follows in a session of
# its own (eco/ping_number_route.tcl).

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] alarm_procs.tcl]
source [file join [file dirname [info script]] ping_number_procs.tcl]

read_db $::env(RELEASE_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_capacity
read_spef $::env(RELEASE_DIR)/final.spef

set block [ord::get_db_block]
set changes [open $layout_dir/ping_number_changes.txt w]

# Record stage of release 2.0
# Each of the three record pins has a port buffer, whose input a tie cell
# holds low through a buffer. Without one the change would need a new cell.
set port_buffers {}
foreach bit {125 126 127} {
  set buffer [port_buffer "rec_tdata\[$bit\]"]
  lappend port_buffers $buffer
  puts $changes "port buffer of rec_tdata\[$bit\]: [$buffer getName] ([[$buffer getMaster] getName])"
}
set signal_nets [dict create valid [port_register_nets rec_tvalid] last [port_register_nets rec_tlast] \
  ready [input_nets rec_tready]]
set output_gate [clock_gate_of [[flop_driving [lindex [dict get $signal_nets last] 0]] findITerm CLK]]
dict for {signal nets} $signal_nets {
  puts $changes "$signal: [llength $nets] nets of its tree ([join [lmap net $nets {$net getName}] {, }])"
}
puts $changes "output stage gate [$output_gate getName]"

# Nets near their limits
# New wires must keep clear of the nets on paths that come within
# PING_CRITICAL_SETUP_NS of the setup limit or PING_CRITICAL_HOLD_NS of the
# hold limit here, since the kit's Liberty edition times some classes (the
# vote window most) up to 0.26 ns tighter. The route session reads the list.
set critical [open $layout_dir/critical_nets.txt w]
puts $critical "# net setup_slack_ns hold_slack_ns, of the nets near their limits"
set timed_nets 0
set critical_nets 0
set window_nets 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  incr timed_nets
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < $::env(PING_CRITICAL_SETUP_NS) || $hold < $::env(PING_CRITICAL_HOLD_NS)} {
    puts $critical [format "%s %.3f %.3f" [$net getName] $setup $hold]
    incr critical_nets
    foreach iterm [$net getITerms] {
      if {[string match u_window.* [[$iterm getInst] getName]]} {
        incr window_nets
        break
      }
    }
  }
}
close $critical
puts $changes [format "nets near their limits: %d of %d (%d of the vote window), within %s ns of setup or %s ns of hold" \
  $critical_nets $timed_nets $window_nets $::env(PING_CRITICAL_SETUP_NS) $::env(PING_CRITICAL_HOLD_NS)]

# Spare groups
# Candidates are the groups whose flop hangs on the output stage's gate,
# so that it is clocked in the cycle that accepts the last record. Of the
# nearest candidates, the three that keep every cell within reach of a
# free group and give the shortest new wiring are taken.
# Groups with a pin that the detailed route found shut in by the wires it
# must hold are listed in PING_EXCLUDED by the stage's earlier attempts.
set excluded {}
if {[file exists $::env(PING_EXCLUDED)]} {
  set stream [open $::env(PING_EXCLUDED)]
  set excluded [split [string trim [read $stream]]]
  close $stream
  puts $changes "groups set aside, since the route found a pin of theirs shut in: [join $excluded {, }]"
}
set groups [spare_groups]
set candidates {}
foreach group [dict keys $groups] {
  set flop [dict get $groups $group flop]
  if {$group ni $excluded && [clock_gate_of [$flop findITerm CLK]] eq $output_gate} {
    lappend candidates $group
  }
}
puts $changes "[llength $candidates] of [dict size $groups] spare groups clocked by the output stage's gate"
set anchors [dict create \
  valid [nets_points [dict get $signal_nets valid]] last [nets_points [dict get $signal_nets last]] \
  ready [nets_points [dict get $signal_nets ready]] \
  bit0 [list [inst_centre [lindex $port_buffers 0]]] \
  bit1 [list [inst_centre [lindex $port_buffers 1]]] \
  bit2 [list [inst_centre [lindex $port_buffers 2]]]]
set choice [choose_groups $groups $candidates $anchors $::env(SPARE_REACH_UM)]
lassign $choice first second third cost reach
puts $changes [format "groups: bit 0 %s, bit 1 %s, bit 2 %s; wiring estimate %.0f um; farthest cell from a free group %.1f um" \
  $first $second $third $cost $reach]

# Connections
# The database still holds the markers of release 2.0's global route,
# which the router would report again as this route's overflow.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
set cells [dict create]
foreach {role group} [list a $first b $second c $third] {
  dict set cells ${role}_flop [dict get $groups $group flop]
  dict set cells ${role}_mux2 [dict get $groups $group mux2 0]
  foreach kind {nand2 nor2 inv} {
    foreach index {0 1} {
      dict set cells ${role}_${kind}_$index [dict get $groups $group $kind $index]
    }
  }
}
# The record stage's signals are taken from the nets of their trees
# nearest to group a.
set record_nets [dict create]
lassign [dict get $groups $first centre] x y
set centre [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
foreach signal {valid last ready} {
  set net [nearest_net [dict get $signal_nets $signal] $centre $::max_fanout]
  dict set record_nets $signal $net
  puts $changes "$signal taken from net [$net getName]"
}
set touched [dict create]
set record [open $layout_dir/spares_used.txt w]
puts $record "# load pin driver, of each input that ECO 2 connects"
source [file join [file dirname [info script]] ping_number_connections.tcl]
foreach connection $connections {
  lassign $connection load pin source
  set iterm [[dict get $cells $load] findITerm $pin]
  set net [connection_net $source]
  reconnect $iterm $net
  puts $record "[[$iterm getInst] getName] $pin [driver_name $net]"
}
foreach buffer $port_buffers role {a b c} {
  set net [connection_net ${role}_flop/Q]
  reconnect [$buffer findITerm A] $net
  puts $record "[$buffer getName] A [driver_name $net]"
}

# Core reset
# Each flop's reset leaves its tie for the nearest net of the core reset
# tree that has the polarity of the record stage's reset and a free load.
set reset_nets [reset_tree_nets [[flop_driving [lindex [dict get $signal_nets last] 0]] findITerm RESET_B]]
foreach role {a b c} {
  set iterm [[dict get $cells ${role}_flop] findITerm RESET_B]
  set net [nearest_net $reset_nets [iterm_point $iterm] $::max_fanout]
  reconnect $iterm $net
  puts $record "[[$iterm getInst] getName] RESET_B [driver_name $net]"
}
close $record

# Fanout of every net that gained a load
foreach net [dict values $touched] {
  set loads [net_loads $net]
  if {$loads > $::max_fanout} {
    error "net [$net getName] has $loads loads, above $::max_fanout"
  }
}
puts $changes "nets changed: [dict size $touched]"
set names [lsort [lmap net [dict values $touched] {$net getName}]]
set list [open $layout_dir/ping_number_nets.txt w]
puts $list [join $names \n]
close $list

# End of the incremental global route
# The wires of every changed net are removed, so that the router draws
# each of them anew between its present pins.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/ping_number_congestion.rpt
set overflow_record [open $layout_dir/global_route_overflow.txt w]
puts $overflow_record "overflow_tracks first [overflow_tracks $layout_dir/ping_number_congestion.rpt]"
puts $overflow_record "overflow_tracks repaired [overflow_tracks $layout_dir/ping_number_congestion.rpt]"
close $overflow_record
write_guides $layout_dir/connected.guide
write_db $layout_dir/connected.odb
write_layout_def $layout_dir/connected.def
close $changes
