# Slice registers against their slots, written to the slice placement record

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set limit $::env(LIMIT_UM)

# Instances by name, without the escapes of flattened paths
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set slots [open $::env(SLOTS)]
set header [gets $slots]
if {$header ne "register,slot_x_um,slot_y_um"} {
  error "unexpected header in $::env(SLOTS): $header"
}
set record [open $::env(RECORD) w]
puts $record "register,slot_x_um,slot_y_um,placed_x_um,placed_y_um,distance_um"

set count 0
set missing {}
set far {}
set largest 0.0
set sum 0.0
set moved 0
while {[gets $slots line] >= 0} {
  if {![regexp {^([^,]+),(-?[0-9.]+),(-?[0-9.]+)$} $line -> name slot_x slot_y]} {
    error "unparsed line in $::env(SLOTS): $line"
  }
  incr count
  if {![dict exists $instances $name]} {
    lappend missing $name
    puts $record "$name,$slot_x,$slot_y,,,"
    continue
  }
  set inst [dict get $instances $name]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend missing $name
    puts $record "$name,$slot_x,$slot_y,,,"
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set distance [expr {hypot($x - $slot_x, $y - $slot_y)}]
  puts $record [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name $slot_x $slot_y $x $y $distance]
  set sum [expr {$sum + $distance}]
  if {$distance > $largest} {
    set largest $distance
  }
  if {$distance > 0.0005} {
    incr moved
  }
  if {$distance > $limit} {
    lappend far [format "%s %.3f um" $name $distance]
  }
}
close $slots
close $record

if {$count == 0} {
  puts "FAIL slice placement: no registers in $::env(SLOTS)"
  exit 1
}
foreach line [lrange $missing 0 9] {
  puts "MISS: $line is not placed in the layout"
}
foreach line [lrange $far 0 9] {
  puts "MISS: $line from its slot, more than $limit um"
}
puts [format "slice registers %d, moved off their slot %d, mean distance %.3f um, largest %.3f um" \
  $count $moved [expr {$sum / max(1, $count - [llength $missing])}] $largest]
puts [format "FIGURE slice_distance_max_um %.3f" $largest]
if {[llength $missing] + [llength $far] > 0} {
  puts "FAIL slice placement: [llength $missing] missing, [llength $far] beyond $limit um"
  exit 1
}
puts "PASS slice placement"
