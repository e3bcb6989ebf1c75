set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_2_grt.odb
set_flow_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route \
  -output_drc $build_dir/reports/5_3_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Antenna faults on the finished wires (23 nets at sign-off in run r08):
# diodes beside the gates, in the same session, since the router reads some
# of its own wires back from a saved database as diagonal (DRT-1010). The
# decap and fill make room for the diodes and are placed again after.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $build_dir/reports/5_3_route_drc_$round.rpt \
    -verbose 1
}
puts "antenna repair rounds after detailed routing: $round"
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt

write_db $build_dir/5_3_route.odb

# per-corner parasitics for the closing round, extracted after the database
# is written, since extraction reorders the wires in memory
file mkdir $build_dir/closing
extract_corners $build_dir/closing/routed
