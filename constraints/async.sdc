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
