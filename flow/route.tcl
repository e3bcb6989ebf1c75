set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_2_grt.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route \
  -output_drc $build_dir/reports/5_3_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Rows are full of decap by now, so antenna faults left here are mended
# by the closing stage.
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt

write_db $build_dir/5_3_route.odb
