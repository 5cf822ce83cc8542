# Scan chains of a netlist, held against the stitching record

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design bottom_tracker
set block [ord::get_db_block]

# Stitching record
set record [dict create]
set record_lengths [dict create]
set chains_file [open $::env(CHAINS)]
while {[gets $chains_file line] >= 0} {
  if {[regexp {^#\s+(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+$} $line -> chain clock length]} {
    dict set record_lengths $chain $length
  } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict lappend record $chain $name
  } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
    error "unparsed line in $::env(CHAINS): $line"
  }
}
close $chains_file

# Chain sinks of a net
# Returns every scan flop input (SCD) and scan_out port that the net reaches
# through buffers, delay cells and inverters, each with the number of
# inversions on the way.
proc chain_sinks {net {inversions 0} {depth 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      lappend sinks [list flop $inst $inversions]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      if {$depth > 16} {
        error "more than 16 buffers after net [$net getName]"
      }
      set passed [expr {$inversions + [string match sg13g2_inv* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] $passed [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Trace of each chain
set misses {}
set traced 0
set arguments {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend misses "chain $chain has no scan_in net"
    continue
  }
  set net [$bterm getNet]
  set members {}
  set inversions 0
  set end {}
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] chain sinks after net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind object passed
    set inversions [expr {$inversions + $passed}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend members [string map {\\[ [ \\] ]} [$object getName]]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || [llength $members] > 2000} {
      set end "no way on after [$object getName]"
      break
    }
  }
  set length [llength $members]
  incr traced $length
  set parity [expr {$inversions % 2}]
  if {$end ne "scan_out\[$chain\]"} {
    lappend misses "chain $chain ends at $end"
  }
  if {![dict exists $record_lengths $chain] || [dict get $record_lengths $chain] != $length} {
    lappend misses "chain $chain has $length flops in the netlist and [expr {[dict exists $record_lengths $chain] ? [dict get $record_lengths $chain] : {none}}] in the record"
  } elseif {[dict get $record $chain] ne $members} {
    lappend misses "chain $chain has its flops in another order than the record"
  }
  if {$length < 1 || $length > 1000} {
    lappend misses "chain $chain has $length flops (1 to 1,000)"
  }
  puts "chain $chain: $length flops, $inversions inversions, ends at $end"
  lappend arguments "+length$chain=$length +invert$chain=$parity"
}

# Flops left off every chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan flops $scan_flops, on chains $traced"
if {$traced != $scan_flops} {
  lappend misses "[expr {$scan_flops - $traced}] scan flops are on no chain"
}

set args_file [open $::env(ARGS) w]
puts $args_file [join $arguments "\n"]
close $args_file

foreach miss $misses {
  puts "MISS: $miss"
}
if {[llength $misses] > 0} {
  puts "FAIL scan chains: [llength $misses] misses"
  exit 1
}
puts "PASS scan chains"
