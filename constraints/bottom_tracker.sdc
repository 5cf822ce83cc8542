# bottom_tracker constraints for the modes func, shift and merged (func with scan_en free, for the layout)

# A flow names the mode in ::sdc_mode, and sign-off in SIGNOFF_MODE
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift merged}} {
    error "bottom_tracker.sdc: unknown mode '$mode'"
}

# Core clock
# The functional period is 6.45 ns, or a grade's, which its own constraints
# set in ::func_core_period before they read this file.
if {[info exists ::func_core_period]} {
    set func_core_period $::func_core_period
} else {
    set func_core_period 6.45
}
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_core_period
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
if {$mode eq "shift"} {
    set fabric_period 40.0
} else {
    set fabric_period 20.0
}
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
if {$mode eq "shift"} {
    # Shift mode: scan_en selects the scan inputs and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: scan_mode holds the core reset synchronizer released.
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    # Functional mode: scan_en is low, so flops take functional data and gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: scan_mode is low, so the core reset comes from its synchronizer.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Merged mode: scan_mode is low as in func. scan_en is left free so that the layout
    # also repairs the shift paths.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
# A timing view of the block for the chip (::timing_view) leaves the drivers
# out, since the chip's own cells drive the ports there.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Library fanout limit, repeated here so that synthesis buffers for it
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
# Once the clock tree is built the flow sets ::clock_tree_built to 1 and reads this
# file again, and at_mean_arrival then names a register at the mean arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Beamformer stream
set bf_inputs [get_ports {bf_tdata[*] bf_tvalid bf_tlast}]
set_input_delay {*}$core_clock -max 2.9 $bf_inputs
set_input_delay {*}$core_clock -min 0.0 $bf_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports bf_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports bf_tready]

# Record stream
set rec_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_input_delay {*}$core_clock -max 2.6 [get_ports rec_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rec_tready]
set_output_delay {*}$core_clock -max 2.6 $rec_outputs
set_output_delay {*}$core_clock -min 0.0 $rec_outputs

# Host bus, with hresetn timed like a bus input because its release comes on an hclk edge
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_clock -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_clock -max 8.0 [get_ports irq]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports irq]

# Scan ports
# Each gets a quarter of its clock's period, which is 10 ns in shift. Chains 0 to 14
# run on clk and chain 15 on hclk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {$core_period / 4.0}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set fabric_scan_budget [expr {$fabric_period / 4.0}]
set_input_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]

# Crossings between clk and hclk
# The two clocks are asynchronous. Every path between them ends at a two-stage
# synchronizer or at data that a synchronized request qualifies, and that data is
# captured two core cycles after the request at the earliest. So we bound each path
# by one core period from flop to flop and leave hold unchecked.
set crossing_bound $func_core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from the fabric side into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n is asserted at any time and reaches only the reset synchronizer, whose two
# stages take its release. We bound its delay by one core period and leave hold
# unchecked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports rst_n]
