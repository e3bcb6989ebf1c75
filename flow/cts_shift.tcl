# In the shift mode every domain runs from the clk pad through the test
# clock muxes, so paths between domains get hold checks that the flow's
# constraints leave out. They are repaired here at the fast corner, after
# the repair in the functional view.
set corners_used {fast}
source flow/setup.tcl

read_db $build_dir/5_1_cts_func.odb
set_flow_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set report [open $build_dir/reports/5_1_cts.rpt a]
puts $report [format "shift mode, fast corner: hold WNS %.3f ns, TNS %.3f ns before repair" \
  [worst_slack -min] [total_negative_slack -min]]

# The registers that take the SPI command and the radio samples, and the
# first stages of the toggles' synchronizers, have capture paths only here, and placement estimates read them early: with
# 0.05 ns in hand, the SPI address hand-over still missed by 0.037 ns at
# sign-off (run r10). Their clock pins get 0.2 ns of hold uncertainty for
# this repair, in place of the 0.05 ns of the constraints.
# Every scan path at that margin took the buffer limit (4,702 buffers).
set crossing_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
  {u_core.u_host.command_addr* u_core.u_host.command_data* u_core.sample_data_a* u_core.sample_data_b*
   u_core.u_rx_a.u_toggle_sync.stage* u_core.u_rx_b.u_toggle_sync.stage* u_core.u_host.u_spi.u_sync_write.stage*}] \
  -filter "name == CLK"]
puts "crossing capture registers: [llength $crossing_pins]"
if {[llength $crossing_pins] == 0} {
  error "no capture register of the SPI command or the radio samples found"
}
set_clock_uncertainty -hold 0.2 $crossing_pins
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report [format "shift mode, fast corner: hold WNS %.3f ns, TNS %.3f ns after repair" \
  [worst_slack -min] [total_negative_slack -min]]
close $report

write_db $build_dir/5_1_cts.odb
