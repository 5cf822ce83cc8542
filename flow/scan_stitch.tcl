source [file join [file dirname [info script]] setup.tcl]
read_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    switch -glob -- [[$gate getMaster] getName] {
      sg13g2_slgcp_* { set net [[$gate findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$gate findITerm A] getNet] }
      default { break }
    }
  }
  error "cannot trace the clock of [$inst getName]"
}

proc inst_x {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
}

proc inst_y {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
}

# Flops by clock
set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domain_flops $port]} {
    error "[$inst getName] is clocked from port $port"
  }
  dict lappend domain_flops $port $inst
}
puts "scan_stitch: [llength [dict get $domain_flops clk]] flops on clk, [llength [dict get $domain_flops hclk]] on hclk"

# Chains
# The clk flops are cut by x into fifteen strips of equal count, chains 0
# to 14 from west to east, and the hclk flops form chain 15. Each chain
# runs south along the west half of its strip and back north along the
# east half, so that both ends lie near its pins on the north edge.
set max_chain_length 1000
set clk_flops [lsort -command {apply {{a b} {
  expr {[inst_x $a] < [inst_x $b] ? -1 : ([inst_x $a] > [inst_x $b] ? 1 : 0)}
}}} [dict get $domain_flops clk]]
set clk_count [llength $clk_flops]

set chain_members [dict create]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {($chain * $clk_count) / 15}]
  set last [expr {(($chain + 1) * $clk_count) / 15 - 1}]
  dict set chain_members $chain [lrange $clk_flops $first $last]
}
dict set chain_members 15 [dict get $domain_flops hclk]

proc by_y {a b} {
  set ya [inst_y $a]
  set yb [inst_y $b]
  expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}

proc is_first_stage {inst} {
  return [regexp {sync[^.]*\.stage1} [string map {\\ ""} [$inst getName]]]
}

set chain_order [dict create]
dict for {chain members} $chain_members {
  if {[llength $members] == 0 || [llength $members] > $max_chain_length} {
    error "chain $chain has [llength $members] flops"
  }
  set xs [lsort -real [lmap inst $members {inst_x $inst}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach inst $members {
    if {[inst_x $inst] < $middle_x} {
      lappend down $inst
    } else {
      lappend up $inst
    }
  }
  set order [concat [lsort -decreasing -command by_y $down] [lsort -increasing -command by_y $up]]

  # A chain that ended on a synchronizer's first stage would let the
  # crossing reach scan_out, so such a flop trades places with the nearest
  # flop before it that is not one.
  set end [expr {[llength $order] - 1}]
  if {[is_first_stage [lindex $order $end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index]]} {
        set last [lindex $order $end]
        lset order $end [lindex $order $index]
        lset order $index $last
        break
      }
    }
  }
  if {[is_first_stage [lindex $order end]]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }
  dict set chain_order $chain $order
}

# Stitch
set tie_net [$block findNet scan_data_tie_out]
set tie [[net_driver $tie_net] getInst]
$tie setDoNotTouch 0
$tie_net setDoNotTouch 0

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_scan_data {inst net} {
  set iterm [$inst findITerm SCD]
  $iterm disconnect
  $iterm connect $net
}

# scan_out is tied low by the RTL through a port buffer; the buffer now
# takes the chain's last flop instead.
proc drive_scan_out {name net} {
  set out_net [port_net $name]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set bterm [$::block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
}

set chains_file [open $layout_dir/chains.txt w]
puts $chains_file "# chain clock flops scan_in scan_out, then one line per flop from scan_in: chain position instance"
dict for {chain order} $chain_order {
  set clock [expr {$chain == 15 ? "hclk" : "clk"}]
  puts $chains_file "# $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
}

dict for {chain order} $chain_order {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    connect_scan_data $inst $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$inst findITerm Q] connect $net
    }
    puts $chains_file "$chain $position [string map {\\ ""} [$inst getName]]"
    incr position
  }
  drive_scan_out "scan_out\[$chain\]" $net
  puts "scan_stitch: chain $chain, [llength $order] flops, last [string map {\\ ""} [[lindex $order end] getName]]"
}
close $chains_file

if {[llength [$tie_net getITerms]] > 1} {
  error "scan data pins are still tied after stitching"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

write_stage scan_stitch
