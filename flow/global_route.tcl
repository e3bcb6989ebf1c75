set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/5_1_cts.odb
set_flow_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# signals on Metal2 to Metal5, Metal1 only inside the cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# a diode cell on a net, placed at a point (dbu) and left to legalization
proc add_diode {net x y name} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# The memories' LEF has no antenna figures, so check_antennas cannot see
# their pins. Every net that enters a memory gets a diode beside the pin,
# just outside the halo, and every gate that a memory drives gets one
# beside it.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set clearance [dbu 2.0]
  if {$halo ne "NULL"} {
    set clearance [expr {[$halo yMin] + $clearance}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $clearance}]
    } else {
      set y [expr {[$box yMax] + $clearance}]
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y antenna_macro_[incr count]
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lassign [$load getAvgXY] found lx ly
        add_diode $net $lx $ly antenna_macro_[incr count]
      }
    }
  }
}
puts "memory pin diodes: $count"
global_connect
detailed_placement

# The diodes load the memories' BIST data nets with a second pin each, so
# slew and load are repaired again before routing (86 memory BIST data pins
# and 94 diodes over slew at sign-off in run r11).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

sta::redirect_file_begin $build_dir/reports/5_2_grt_congestion.rpt
global_route -congestion_iterations 100 -verbose
sta::redirect_file_end

# Setup is repaired on the routed wires: after the tree the channelizer
# accumulators, the energy slot counters and the tracker queue missed by
# up to 1 ns at global route, against -0.007 ns on placement estimates.
# Hold waits for the closing round: on global-route parasitics every hold
# buffer routes the whole design again, and 84 endpoints took over half an
# hour without finishing.
estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Decap fills the free rows now, because the router then keeps Metal1
# clear of it, and plain fill takes the gaps narrower than a decap cell.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

estimate_parasitics -global_routing
set report [open $build_dir/reports/5_2_grt.rpt w]
puts $report [format "global route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report

write_db $build_dir/5_2_grt.odb
