# constraints/clocks.sdc
# core clock, 118 MHz
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# forwarded radio clocks, 16 MHz
create_clock -name rf_a_clk -period 62.5 [get_ports rf_a_clk]
create_clock -name rf_b_clk -period 62.5 [get_ports rf_b_clk]
set_clock_uncertainty -setup 1.875 [get_clocks {rf_a_clk rf_b_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rf_a_clk rf_b_clk}]

# SPI clock, 20 MHz
create_clock -name spi_sck -period 50 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]


# functional mode, with the test pins held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# constraints/radio.sdc
# radio port, valid from 45% of the period after the forwarded clock's edge
set_input_delay -clock rf_a_clk -max 28.125 [get_ports {rf_a_frame rf_a_data[*]}]
set_input_delay -clock rf_a_clk -min 0 [get_ports {rf_a_frame rf_a_data[*]}]
set_input_delay -clock rf_b_clk -max 28.125 [get_ports {rf_b_frame rf_b_data[*]}]
set_input_delay -clock rf_b_clk -min 0 [get_ports {rf_b_frame rf_b_data[*]}]

# A sample reaches the core as a held register qualified by a synchronized
# toggle, so these paths are bounded to one core period instead of timed, which
# keeps the held bits settled before the toggle is seen.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {rf_a_clk rf_b_clk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks {rf_a_clk rf_b_clk}] -to [get_clocks clk]

# Band resets enter the radio domains at reset synchronizers, which assert
# asynchronously and release two forwarded clock edges later, so these paths
# are bounded to one core period.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {rf_a_clk rf_b_clk}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {rf_a_clk rf_b_clk}]

# constraints/spi.sdc
# SPI inputs change within 40% of the period after a rising edge
set_input_delay -clock spi_sck -max 20 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0 [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on a rising edge, and the host samples it on the next one
set_output_delay -clock spi_sck -max 25 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# Commands and write data reach the core as held registers qualified by a
# synchronized toggle, so these paths are bounded to one core period instead
# of timed.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# spi_cs_n also reaches a synchronizer in the core. Its bound counts from the
# end of its 20 ns input budget, so it is one core period longer than that.
set_max_delay 28.474 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# Read data is held in the core for 300 ns before the SCK domain loads it, and
# the SCK resets come from spi_enable, a core flop that rises only while
# spi_cs_n is high, so these paths are bounded to one core period.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# constraints/async.sdc
# The reset and pps pins are asynchronous and each meets synchronizers first.
# They are launched by clk so that the timer sees every path from them, and
# those paths are bounded to one core period instead of timed.
set_input_delay -clock clk 0 [get_ports {rst_n pps}]
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {rst_n pps}]
set_false_path -hold -from [get_ports {rst_n pps}]

# irq and the front-end controls come from core registers and are
# asynchronous to the board, so they are bounded to one core period.
set_max_delay 8.474 -ignore_clock_latency -to [get_ports {irq fe_en_a fe_en_b fe_gain_a[*] fe_gain_b[*]}]
set_false_path -hold -to [get_ports {irq fe_en_a fe_en_b fe_gain_a[*] fe_gain_b[*]}]

# The chains stand still while scan_en is low, so the scan inputs are held low
# here. The scan outputs are gated low by test_mode. Both are timed in the
# shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

