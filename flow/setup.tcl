# Kit views, corners and wire values shared by every layout stage

set_thread_count $::env(LAYOUT_THREADS)

set layout_dir $::env(LAYOUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corners
# Setup is repaired at slow and hold at fast. The SRAMs' fast view is at
# -55 C, the cells' at -40 C, which are the kit's only fast views.
define_corners slow fast

read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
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
  write_def $::layout_dir/$name.def
}

# The merged mode is the functional one with scan_en left free, so that
# the layout repairs the shift paths too.
proc read_constraints {} {
  set ::sdc_mode merged
  read_sdc $::env(SDC_FILE)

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
