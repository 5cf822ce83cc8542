source [file join [file dirname [info script]] setup.tcl]
read_stage scan_swap

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. The chip's TopMetal2
# straps cross them, so TopMetal2 is left free here.
# A strap's via stack at each rail takes the vertical tracks of Metal2 to
# Metal5 under it along the strap's whole length. With straps every
# 37.8 um, they took some 8% of the vertical tracks, and the global routes
# of the vote unit still ran over capacity next to the column; the drop was
# 0.16% of the 3% allowed. The straps are therefore 75.6 um apart, and set
# so that each stays 19 um or more from the macros' upright edges, where
# the routes between the column and the vote unit run.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 72.68 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, VDD! over the lower third
# and VDDARRAY! over the rest. Metal5 straps at 20 um cross both parts in
# either orientation and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage pdn
