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

# Placement estimates read these paths early: repaired with 0.05 ns in
# hand, the SPI address hand-over still missed by 0.037 ns at sign-off
# (run r10), so this repair keeps 0.2 ns.
repair_timing -hold -hold_margin 0.2 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report [format "shift mode, fast corner: hold WNS %.3f ns, TNS %.3f ns after repair" \
  [worst_slack -min] [total_negative_slack -min]]
close $report

write_db $build_dir/5_1_cts.odb
