# Corner parasitics of the routed design for the hand-off

set layout_dir $::env(LAYOUT_DIR)
set out_dir $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set_thread_count $::env(LAYOUT_THREADS)

# Routed design from its DEF
# The technology LEF is the open flow's edition of the kit's, which the
# sign-off extraction reads too. Its Metal2 has a wire extension of 0.1 um
# that the kit's edition lacks, and that changes the coupling of about
# half the nets.
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $layout_dir/final.def

# Via and contact resistance
# Each cut layer takes the resistance that the kit's technology LEF gives
# it, in ohms per cut.
set lef [open $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut_resistance($layer) $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef

set tech [[ord::get_db] getTech]
foreach cut_layer [$tech getLayers] {
  if {[$cut_layer getType] ne "CUT"} {
    continue
  }
  set name [$cut_layer getName]
  if {![info exists cut_resistance($name)]} {
    error "handoff_extract: the technology LEF gives no resistance for cut layer $name"
  }
  $cut_layer setResistance $cut_resistance($name)
  puts "handoff_extract: $name [$cut_layer getResistance] ohm per cut"
}

# One extraction with the kit's rules
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $out_dir/bottom_tracker.spef
write_spef $nominal

# Corner files
# The corners keep the typical values and scale every capacitance through
# the header's unit: 1.12 pF for max RC at slow and 0.88 pF for min RC at
# fast.
foreach {corner unit} {slow 1.12 fast 0.88} {
  set in [open $nominal]
  set out [open $out_dir/bottom_tracker_$corner.spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s} $line]} {
      set line "*C_UNIT $unit PF"
      set scaled 1
    }
    puts $out $line
    if {$scaled} {
      fcopy $in $out
      break
    }
  }
  close $in
  close $out
  if {!$scaled} {
    error "handoff_extract: $nominal has no *C_UNIT line"
  }
  puts "handoff_extract: wrote $out_dir/bottom_tracker_$corner.spef"
}
