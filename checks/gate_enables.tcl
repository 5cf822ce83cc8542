# Test enables of the clock gates in a netlist

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design bottom_tracker
set block [ord::get_db_block]

# Source of a net through buffers
# Returns the port or the driving pin that is reached, and the number of
# inverters passed on the way.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list undriven [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list cell "[$inst getName] ($master)" $inversions]
    }
  }
  return [list deep [$net getName] $inversions]
}

# Every gate cell
set gates 0
set misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp* $master]} {
    continue
  }
  incr gates
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set test_pin [$inst findITerm SCE]
  if {$test_pin eq "NULL"} {
    lappend misses "$name ($master) has no test enable"
    continue
  }
  if {[$test_pin getNet] eq "NULL"} {
    lappend misses "$name: SCE is unconnected"
    continue
  }
  lassign [net_source [$test_pin getNet]] kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2 != 0} {
    lappend misses "$name: SCE comes from $kind $source, $inversions inversions"
  }
}

foreach line [lrange $misses 0 19] {
  puts "MISS: $line"
}
if {[llength $misses] > 20} {
  puts "MISS: [expr {[llength $misses] - 20}] more"
}
puts "clock gates $gates, test enable not on scan_en [llength $misses]"
if {$gates == 0 || [llength $misses] > 0} {
  puts "FAIL gate enables"
  exit 1
}
puts "PASS gate enables"
