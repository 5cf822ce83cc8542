# One lane alone at the grade's core clock, functional mode

create_clock -name clk -period 5.88 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Lane ports
# The settings and the input stage's beat drive the lane from registers, and
# the list word goes to the peak writer's registers, so each port keeps the
# time of a register's output or setup and some wire.
set lane_inputs [get_ports {rst_n advance beat_valid sample[*] sample_index[*] beam_length[*] factor[*] hysteresis[*]}]
set_input_delay -clock clk -max 0.6 $lane_inputs
set_input_delay -clock clk -min 0.0 $lane_inputs
set_output_delay -clock clk -max 0.6 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
