# scan clock, from the clk pad through the test clock muxes
create_clock -name scan_clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode clocks every domain from clk and bypasses the reset synchronizers.
# scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# constraints/board.sdc
# board
set_load 10 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# library limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]


# The tester changes the inputs between 20% and 40% of the period after a
# rising edge, and strobes the outputs 40% of the period before the next one.
set inputs [get_ports {scan_en scan_in[*] rst_n pps spi_cs_n spi_mosi rf_a_frame rf_a_data[*] rf_b_frame rf_b_data[*]}]
set_input_delay -clock scan_clk -max 16 $inputs
set_input_delay -clock scan_clk -min 8 $inputs
set_output_delay -clock scan_clk -max 16 [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]
