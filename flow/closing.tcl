# Closing round on the routed database: design and timing repair on the
# extracted wires of each corner, then only the nets that changed are
# routed again.
set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_3_route.odb
set_flow_rc
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

file mkdir $build_dir/closing
extract_corners $build_dir/closing/routed
set report [open $build_dir/reports/5_4_closing.rpt w]
proc summary {report label} {
  puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  flush $report
}
summary $report routed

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

# master and place of every cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [cell_state $inst]
}

# Slew and load are repaired here and not after global routing, where
# every buffer routed the design again (13 legalizations in 30 minutes,
# run r10). Without a repair on routed wires the BIST nets to all 13
# memories stayed on one 4x buffer each (1.1 pF, 4.6 ns of slew, run r08).
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

# Only new and resized cells move in legalization. A cell moved under the
# routed wires of other nets shorts to them, and the first trial of this
# round left 460,000 violations to the router.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists placed($name)] && $placed($name) eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
summary $report "repaired, on the extracted wires and estimates for changed nets"

# Every signal wire is routed again from the guides, which the incremental
# global route renews for the changed nets. The router keeps no wire that
# it reads back from a database: in a first trial it routed every net over
# the old wires (160,000 violations a third of the way through the first
# pass), and some of its wires at memory and pad pins read back as
# diagonal (DRT-1010).
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_state $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets changed by the repair: $changed"
global_route -end_incremental

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route \
  -output_drc $build_dir/reports/5_4_closing_drc.rpt \
  -verbose 1

# antenna faults on the new wires, as in the routing stage
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $build_dir/reports/5_4_closing_drc_$round.rpt \
    -verbose 1
}
puts $report "antenna repair rounds: $round"
check_antennas -report_file $build_dir/reports/5_4_antennas.rpt

write_db $build_dir/5_4_closing.odb

extract_corners $build_dir/closing/closed
summary $report closed
puts $report [format "cell area %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  [cell_area] [free_core_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
close $report
