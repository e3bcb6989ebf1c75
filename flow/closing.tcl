set corners_used {slow fast}
source flow/setup.tcl
source flow/incremental.tcl

read_db $build_dir/5_3_route.odb
set_flow_rc

# The routing stage extracts in its own session after writing the database.
# Extraction here would reorder the routed wires and drop the router's
# patches, which the router then reports everywhere once it reads them back.
#
# A net that the repairs below split or give a new driver keeps the
# extraction of its old wire, which no longer matches its pins, and a new
# net has none: the repairs cannot judge the wire of either. A placement
# estimate under the extraction would serve, but global_route
# -start_incremental then stops with EST-0104. So the round sizes its new
# drivers by rule: repeaters by distance on the nets of pads and memories,
# and no buffer of the smallest drive (in run r14 a new fan-out buffer
# sg13g2_buf_1 drove 8 loads over 500 um at 1.16 ns, and a single buffer
# beside the scan_in7 pad drove its 2.3 mm net at 1.77 ns).
read_routed $build_dir/closing/routed
set block [ord::get_db_block]
set start_time [clock seconds]

set report [open $build_dir/reports/5_4_closing.rpt w]
summary $report routed

record_state

# repair_design neither buffers nor resizes a net that a pad or a memory
# drives: in run r13 three scan inputs ran 2.3 mm from their pads at the east
# edge to the chain heads (1.04 to 1.38 ns) and one memory output carried
# 65 fF against its 64 fF. Such a core net, over its slew or capacitance
# limit at a corner on the extracted wires, gets one buffer beside its driver
# pin, and repair_design then mends the net that the buffer drives like any
# other. Nets on the board side of a pad hold a port and are left alone.
proc buffer_fixed_drivers {buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [dbu 5]
  set done {}
  set count 0
  dict for {pin text} [limit_misses] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      continue
    }
    set sta_net [get_nets -of_objects $sta_pin]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getType]
    set driver_name [$inst getName]/[[$driver getMTerm] getName]
    if {(![string match PAD* $type] && $type ne "BLOCK") || [dict exists $done $driver_name]} {
      continue
    }
    # the misses are read once, before any buffer: a pin can name a driver
    # whose net has been split already
    dict set done $driver_name 1
    # one repeater for each started 500 um from the driver pin to the centre
    # of the loads, evenly spaced along the line between them, each inserted
    # after the last so that they form a chain
    lassign [$driver getAvgXY] - x0 y0
    set loads 0
    set x1 0.0
    set y1 0.0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [$iterm getAvgXY] - x y
        set x1 [expr {$x1 + $x}]
        set y1 [expr {$y1 + $y}]
        incr loads
      }
    }
    set x1 [expr {$x1 / $loads}]
    set y1 [expr {$y1 / $loads}]
    set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set repeaters [expr {max(1, int(ceil($length / 500.0)))}]
    for {set k 0} {$k < $repeaters} {incr k} {
      set x [expr {$x0 + ($x1 - $x0) * $k / $repeaters}]
      set y [expr {$y0 + ($y1 - $y0) * $k / $repeaters}]
      set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
      set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
      insert_buffer -net [get_full_name $sta_net] -buffer_cell $buffer -location [list [um $x] [um $y]] \
        -buffer_name fixed_driver_buf_${count}_$k -net_name fixed_driver_net_${count}_$k
    }
    puts $::report [format "buffered %s with %d repeaters over %.0f um: %s %s" $driver_name $repeaters $length $pin $text]
    incr count
  }
  puts $::report "nets of pads and memories buffered at their driver: $count"
  flush $::report
}

remove_fillers
global_route -start_incremental
buffer_fixed_drivers sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
summary $report repaired

# the cells that kept their places stay locked through the antenna repair
# below, which legalizes its diodes
set locked [lock_unchanged]
detailed_placement
check_placement -verbose
summary $report legalized

set changed [unroute_changed]
puts $report "nets routed again: [llength $changed]"
global_route -end_incremental

# Diodes on the global routes of the changed nets before the one router
# call: the router's first two passes sweep the whole die (about 15 minutes
# each, run r13) whatever the number of nets, so an antenna round after it
# costs as much again. The routed nets were clean (the routing stage checks
# them), and the repair reads global routes for the nets without wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted [unroute_changed]
if {[llength $rerouted] > [llength $changed]} {
  # a diode on a net that kept its wire: route it again as well
  global_route -start_incremental
  global_route -end_incremental
}
puts $report "nets routed again with the diodes: [llength $rerouted]"

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

route_changed 5_4_closing_drc

set round [antenna_rounds 5_4_closing]
puts $report "antenna repair rounds: $round"
check_antennas -report_file $build_dir/reports/5_4_antennas.rpt
puts $report [format "run time %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]

write_db $build_dir/5_4_closing.odb
puts $report [format "cell area %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  [cell_area] [free_core_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
close $report
