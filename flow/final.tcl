set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_5_limits.odb
set_flow_rc
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/guillemot.lef

# the spare-cell map, with the positions as routed
set spare_map [open $build_dir/spare_cells.tsv w]
puts $spare_map "group\tinstance\tmaster\tx\ty"
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    puts $spare_map [format "%s\t%s\t%s\t%.2f\t%.2f" $group [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}
close $spare_map

# hand-off parasitics, nominal and at the slow and fast corners, and the
# flow's own timing summary on them
extract_corners $build_dir/6_final

set report [open $build_dir/reports/6_final.rpt w]
puts $report [format "extracted: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $report [format "cell area %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  [cell_area] [free_core_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
close $report
