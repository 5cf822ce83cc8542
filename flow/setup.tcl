# Kit views, corners and wire values shared by every layout stage

set_thread_count $::env(LAYOUT_THREADS)
source [file join [file dirname [info script]] checks.tcl]

set layout_dir $::env(LAYOUT_DIR)

# Settings of a grade
# A grade's settings file may define procs named hook_STEP, which the stages
# call at their steps. The release's layout has none.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

proc run_hook {step args} {
  if {[info procs ::hook_$step] ne ""} {
    ::hook_$step {*}$args
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corners
# Setup is repaired at slow and hold at fast. The SRAMs' fast view is at
# -55 C, the cells' at -40 C, which are the kit's only fast views. A report
# can load one corner alone (LAYOUT_CORNERS), as the hand-off times one
# corner a session, because with both loaded the port budgets' reference
# register is the one nearest the mean at both corners together.
set layout_corners {slow fast}
if {[info exists ::env(LAYOUT_CORNERS)] && $::env(LAYOUT_CORNERS) ne ""} {
  set layout_corners $::env(LAYOUT_CORNERS)
}
define_corners {*}$layout_corners

foreach corner {slow fast} cells {sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C} {
  if {$corner in $layout_corners} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
  }
}
foreach master $sram_masters {
  foreach corner {slow fast} view {slow_1p08V_125C fast_1p32V_m55C} {
    if {$corner in $layout_corners} {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$view.lib
    }
  }
}

# Flops and their scan twins
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc read_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_layout_def $::layout_dir/$name.def
}

# DEF with every via of the design written as shapes
# The grid's vias come from the technology LEF's generate rules, and a DEF
# names such a via by its rule (viaTop1Array). Readers that load another
# edition of the kit's LEF lack that rule and stop, so the VIAS section is
# written again from the database's own via shapes.
proc write_layout_def {path} {
  set partial $path.partial
  write_def $partial

  set block [ord::get_db_block]
  set scale [expr {double([$block getDefUnits]) / [$block getDbUnitsPerMicron]}]
  set vias {}
  foreach via [$block getVias] {
    if {[$via isViaRotated]} {
      continue
    }
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [format "+ RECT %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
        [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
        [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
    }
    lappend vias "    - [$via getName] [join $shapes { }] ;"
  }

  set in [open $partial]
  set out [open $path w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^VIAS [0-9]+ ;$} $line]} {
      while {[gets $in line] >= 0 && $line ne "END VIAS"} {}
      if {$line ne "END VIAS"} {
        error "$partial has no end to its VIAS section"
      }
      puts $out "VIAS [llength $vias] ;"
      puts $out [join $vias \n]
      puts $out "END VIAS"
      set replaced 1
      fcopy $in $out
      break
    }
    if {[regexp {^(COMPONENTS|SPECIALNETS) } $line]} {
      puts $out $line
      fcopy $in $out
      break
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $partial
  if {!$replaced && [llength $vias] > 0} {
    error "$path: the design has [llength $vias] vias, but its DEF no VIAS section"
  }
}

# The merged mode is the functional one with scan_en left free, so that
# the layout repairs the shift paths too. Reports may read another mode.
proc read_constraints {{mode merged}} {
  set ::sdc_mode $mode
  watch_constraint_queries
  set ::unmatched_queries {}
  read_sdc $::env(SDC_FILE)
  check_constraint_queries

  # Wire values of the kit's OpenROAD fit (ohm and pF per um)
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

  # Cells kept out of repair: the clock gates are instantiated by the RTL,
  # and the kit excludes the others from place and route.
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2}
}

# Repair margins
# Hold at the SRAM pins is repaired to 0.1 ns beyond the constraints'
# 50 ps. The macros' hold times are large (DIN 0.41 ns at fast) and their
# inputs come from long wires that routing still changes. Reports after a
# repair drop the margin again.
proc sram_clock_pins {} {
  set pins [get_pins -quiet *u_macro/A_CLK]
  if {[llength $pins] != 12} {
    error "found [llength $pins] SRAM clock pins, not 12"
  }
  return $pins
}

# Hold is repaired 30 ps beyond the constraints everywhere, for the
# smaller wire capacitance of the fast corner at sign-off.
set hold_margin 0.03

proc set_repair_margins {} {
  set_clock_uncertainty -hold 0.15 [sram_clock_pins]
}

proc clear_repair_margins {} {
  unset_clock_uncertainty -hold [sram_clock_pins]
}

# Routing layers and capacity
# Metal1 is left to the rails and the cells' pins. For placement, capacity
# is taken off Metal2 and Metal3 most, where the pins and the channels
# crowd, so that the routability-driven placer makes room where the
# router will need it.
# The routing stages keep a tenth of Metal2 and Metal3 back for the pins'
# access and none above. With the placement's figures the global routes
# ended some 5,200 tracks over that reduced capacity (all within the
# physical tracks), at the west mouths of the peak-list channels and
# beside the corridor east of the column, where all traffic between the
# lanes and the vote unit must pass; the detailed router then took only
# 41 s, so the larger reserve bought nothing.
proc set_routing_capacity {{use routing}} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  if {$use eq "placement"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
  } else {
    set_global_routing_layer_adjustment Metal2 0.1
    set_global_routing_layer_adjustment Metal3 0.1
    set_global_routing_layer_adjustment Metal4-Metal5 0.0
  }
}

# Detailed route with its check
# The router's own checker runs afresh on the result, and a violation
# stops the stage.
proc route_in_detail {stage} {
  set report $::layout_dir/${stage}_drc.rpt
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $report -verbose 1
  file delete $report
  detailed_route -check_only -output_drc $report
  set violations [count_router_violations $report]
  puts "$stage: $violations router violations"
  if {$violations != 0} {
    write_db $::layout_dir/${stage}_failed.odb
    error "$violations router violations are left, see $report"
  }
}

# Repair on extracted parasitics
# Cells that are new or resized move in legalization, and the others are
# locked around it, so that their wires stay. Setup is repaired to 0.2 ns
# on the nominal parasitics, because sign-off times the slow corner with
# 12% more wire capacitance, which cost the rotation select paths up to
# 0.18 ns. Slews are held to 0.75 ns, as on the global routes.
proc repair_routed {stage} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  set movable [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set movable [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  set_repair_margins
  repair_design -slew_margin 70 -cap_margin 30
  repair_timing -setup -setup_margin 0.2
  repair_timing -hold -hold_margin $::hold_margin
  clear_repair_margins

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name] && [dict get $movable $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "$stage: $added cells added, [expr {[dict size $movable] - [llength $locked]}] resized or removed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::layout_dir/${stage}_congestion.rpt
  route_in_detail $stage
}

# Fill and the checks of a routed design
proc finish_routed {stage} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  check_slices $stage 5.0
  check_macros $stage
  check_supplies $stage
  check_routes $stage
  check_timing_gaps $stage
  set antennas [check_antennas -report_file $::layout_dir/${stage}_antennas.rpt]
  puts "$stage: $antennas antenna violations"
}

# Views of a routed design
# The database and the DEF are written before extraction, which drops the
# router's patches. The netlist leaves out the supplies and the fill.
proc write_routed {stem} {
  write_db $::layout_dir/$stem.odb
  write_layout_def $::layout_dir/$stem.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::layout_dir/$stem.v
}

# Extracted parasitics
# The kit's extraction rules are nominal, so both corners read the same
# parasitics.
proc extract_routes {spef} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Extracted timing of a routed stage
# The worst slacks go to STEM_slack.txt, for the comparison with the
# misses that are still pending.
proc report_routed_timing {stem} {
  extract_routes $::layout_dir/$stem.spef
  report_clock_latency
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
  report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area

  set record [open $::layout_dir/${stem}_slack.txt w]
  puts $record [format "setup_wns_ns slow %.3f" [worst_slack -max -corner slow]]
  puts $record [format "setup_tns_ns slow %.3f" [total_negative_slack -max -corner slow]]
  puts $record [format "hold_wns_ns fast %.3f" [worst_slack -min -corner fast]]
  puts $record [format "hold_tns_ns fast %.3f" [total_negative_slack -min -corner fast]]
  close $record
  set in [open $::layout_dir/${stem}_slack.txt]
  puts "$stem: [string map {\n {, }} [string trim [read $in]]]"
  close $in
}
