source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

# Flops are swapped for their scan twins by hand, before the grid exists,
# because scan_replace stops on this kit once the grid is built. SCD is
# tied low until the chains are stitched after global placement.
set scan_masters [dict values $scan_twins]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan data tie
# The tie and its net are kept from repair, which would otherwise buffer
# a net of ten thousand loads that lives only until stitching.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie_out]
[$tie findITerm L_LO] connect $tie_net

# Swap
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[regexp {^sg13g2_(df|dl|sdfbbp)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}_scan_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $tie_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped $master_name
}

$tie setDoNotTouch 1
$tie_net setDoNotTouch 1

# Clock gate test enables
# Synthesis ties SCE low on the gates that it adds. Every gate takes
# scan_en instead, so that shift opens it and capture uses its enable.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL"} {
    error "clock gate [$inst getName] ([[$inst getMaster] getName]) has no test enable"
  }
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "scan_swap: $gates clock gates, $rewired test enables moved to scan_en"

set stray {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
      && [[$inst findITerm SCE] getNet] ne $scan_enable} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} {
  error "clock gates with SCE off scan_en: [join $stray {, }]"
}

dict for {master count} $swapped {
  puts "scan_swap: $count $master -> [dict get $scan_twins $master]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
puts "scan_swap: $scan_flops scan flops"

write_stage scan_swap
