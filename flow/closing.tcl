# Closing round on the routed database: timing repair on extracted
# parasitics, then only the nets that changed are routed again.
set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_3_route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $build_dir/reports/5_4_closing.rpt w]
puts $report [format "routed: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# pins and places of every net, to find what the repair touched
proc net_state {net} {
  set state {}
  foreach iterm [$net getITerms] {
    lappend state [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
  }
  return [lsort $state]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [net_state $net]
  }
}

remove_fillers
global_route -start_incremental

# diodes where the finished wires still break an antenna ratio; jumpers
# would edit routed wires in place, which the router then rejects
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -diode_only
}
# The extraction here is nominal, where sign-off takes 12% more RC at the
# slow corner and 12% less at the fast one, so both repairs keep 0.1 ns.
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2
detailed_placement
check_placement -verbose

# The router reads some of its own wires at memory and pad pins back as
# diagonal (DRT-1010) and stops, so every net on such a pin is routed again.
proc on_block_pin {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} {
      return 1
    }
  }
  return 0
}

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_state $net] || [on_block_pin $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts $report "nets routed again: $touched"
global_route -end_incremental

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route \
  -output_drc $build_dir/reports/5_4_closing_drc.rpt \
  -verbose 1
check_antennas -report_file $build_dir/reports/5_4_antennas.rpt

write_db $build_dir/5_4_closing.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts $report [format "after closing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
