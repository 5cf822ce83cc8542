# Picture of ECO 2's region: the changed nets' wires over the placed cells
# The picture is drawn from a copy in memory in which every other net has
# lost its wires, since only a GUI session can highlight a net.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Region of the changed nets' pins, with a margin
set block [ord::get_db_block]
set stream [open $::env(LAYOUT_DIR)/ping_number_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in final.def"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getITerms]] > 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set changed [dict create]
foreach name $names {
  dict set changed $name 1
}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double([$block getDbUnitsPerMicron])}}]
puts "ping number picture: area $area um"

save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
  $::env(LAYOUT_DIR)/ping_number_region.png
