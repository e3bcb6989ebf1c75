# Slew and capacitance limits on the extracted wires of the closed layout.
#
# The closing round judges a net that it changes by its old extraction, and
# its legalization can move a resized cell far: in run r21 it took a scan
# flop 113 um from its place, and the 550 um net into it, on a flop of the
# smallest drive, reached 1.02 ns at slow. This stage extracts the closed
# layout in a session of its own (LIMITS_STEP=extract), repairs the nets
# within 10% of a limit, routes the nets that changed, extracts again and
# stops on any core pin still over a limit.
set corners_used {slow fast}
source flow/setup.tcl
source flow/incremental.tcl

read_db $build_dir/5_4_closing.odb
set_flow_rc

if {[info exists ::env(LIMITS_STEP)] && $::env(LIMITS_STEP) eq "extract"} {
  file mkdir $build_dir/closing
  extract_corners $build_dir/closing/closed
  exit
}

read_routed $build_dir/closing/closed
set block [ord::get_db_block]
set start_time [clock seconds]
set report [open $build_dir/reports/5_5_limits.rpt w]

# Core pins over a limit. The board side of an output pad (its outside pin,
# bond pad and port) is the board's load on the pad's own tables.
proc core_misses {report label} {
  set misses {}
  dict for {pin text} [limit_misses] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      continue
    }
    set type [[[sta::sta_to_db_inst [$sta_pin instance]] getMaster] getType]
    if {![string match PAD* $type] && ![string match COVER* $type]} {
      lappend misses "$pin $text"
    }
  }
  summary $report $label
  puts $report "core pins over a limit: [llength $misses]"
  foreach miss [lsort $misses] {
    puts $report "  $miss"
  }
  flush $report
  return $misses
}
set closed_misses [core_misses $report closed]

record_state
remove_fillers
global_route -start_incremental

# repair_design judges a net by its own estimate, which sees no detour of
# the routed wire (in run r25 two nets of 0.17 and 0.23 pF stayed at 1.10 ns).
# The driver of each net over a limit on the extraction gets one buffer
# beside its pin, which then drives the routed load.
set core [$block getCoreArea]
set buffered {}
foreach miss $closed_misses {
  set pin [lindex $miss 0]
  set sta_net [get_nets -of_objects [get_pins $pin]]
  set net [sta::sta_to_db_net $sta_net]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net isSpecial] || [llength [$net getBTerms]] > 0 || [$net getName] in $buffered} {
    continue
  }
  lappend buffered [$net getName]
  lassign [$driver getAvgXY] - x y
  set x [expr {min(max($x, [$core xMin] + [dbu 5]), [$core xMax] - [dbu 5])}]
  set y [expr {min(max($y, [$core yMin] + [dbu 5]), [$core yMax] - [dbu 5])}]
  set count [llength $buffered]
  insert_buffer -net [get_full_name $sta_net] -buffer_cell sg13g2_buf_4 -location [list [um $x] [um $y]] \
    -buffer_name limits_buf_$count -net_name limits_net_$count
  puts $report "buffered [$net getName] at [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts $report "nets buffered at their driver: [llength $buffered]"

repair_design -slew_margin 10 -cap_margin 10
summary $report repaired

set locked [lock_unchanged]
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    puts $report "new cell $name: [cell_state $inst]"
  } elseif {$placed($name) ne [cell_state $inst]} {
    puts $report "changed cell $name: $placed($name) -> [cell_state $inst]"
  }
}
set changed [unroute_changed]
puts $report "nets routed again: [llength $changed]"
flush $report
global_route -end_incremental
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[llength $changed] > 0} {
  route_changed 5_5_limits_drc
}
puts $report "antenna repair rounds: [antenna_rounds 5_5_limits]"
check_antennas -report_file $build_dir/reports/5_5_antennas.rpt
puts $report [format "run time %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
write_db $build_dir/5_5_limits.odb

# after write_db: extraction reorders the wires in memory
extract_corners $build_dir/closing/limits
set misses [core_misses $report "repaired, extracted"]
close $report
if {[llength $misses] > 0} {
  error "limits: [llength $misses] core pins over a limit after the repair"
}
