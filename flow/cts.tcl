# Hold is repaired here, so both corners are loaded.
set corners_used {slow fast}
source flow/setup.tcl

read_db $build_dir/4_place.odb
set_flow_rc
set_dont_use $dont_use_cells
read_sdc constraints/flow.sdc

set block [ord::get_db_block]

# the net at the top of a clock tree: followed up through buffers and
# inverters, the tree's own and its wire repeaters, to a net that no such
# cell drives
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# spare-cell groups, legalized with the rest
source flow/spares.tcl
detailed_placement

# no later legalization moves a spare
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The tree builder gives the memories a tree of their own, which clocked
# them about 1.7 ns ahead of the registers in a trial. Their clock pins are
# taken off before the tree is built and hung on the register tree after.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# The clk pad stands at the north end of the spine, so the trunk runs down
# the passages between the macro rows. Leaves take at most eight sinks
# because of the library's fanout limit, which binds clock nets too.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets

# Each memory gets a buffer of its own beside its clock pins, driven from
# the net that feeds the nearest leaf buffer of its clock, so that it sits
# at the registers' depth.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set memory_count 0
set memory_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set source_net ""
  foreach entry $memory_clock_pins {
    lassign $entry iterm net
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
      set source_net $net
    }
  }
  if {$pins eq ""} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # leaf buffers of this clock: cells named clkbuf_leaf_* whose input net
  # traces back to the memory's old clock net through the tree
  set best ""
  set best_distance 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set input_net [[$leaf findITerm A] getNet]
    if {[clock_root $input_net] ne [clock_root $source_net]} {
      continue
    }
    # the branch net must keep its fanout within the limit of 8
    if {[llength [$input_net getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the memory clock [$source_net getName] for [$inst getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_[incr memory_count]]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set clearance [expr {($halo eq "NULL" ? 0 : [$halo yMin]) + [dbu 2.0]}]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    $buffer setLocation $pin_x [expr {[$box yMin] - $clearance}]
  } else {
    $buffer setLocation $pin_x [expr {[$box yMax] + $clearance}]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set clock_net [odb::dbNet_create $block clknet_memory_$memory_count]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  lappend memory_buffers [list $inst $buffer]
}
puts "memory clock buffers: $memory_count"

# The tree builder leaves a few registers on branch nets between its
# buffers, where the branch wire runs several hundred microns (288 ps of
# clock slew at the typical corner on three such registers, run r10). Each
# one joins the nearest leaf net of its own tree that has room under the
# fanout limit.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    lappend leaf_nets [list $net [clock_root [[$inst findITerm A] getNet]] $x $y]
  }
}
set moved 0
foreach net [$block getNets] {
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr buffers
    } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || $buffers == 0 || $registers eq ""} {
    continue
  }
  if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  set root [clock_root $net]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_root leaf_x leaf_y
      if {$leaf_root ne $root || [llength [$leaf_net getITerms]] > 8} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "no leaf net with room for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "register %s from branch net %s to leaf net %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [um $best_distance]]
  }
}
puts "registers moved from branch nets to leaf nets: $moved"

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

set report [open $build_dir/reports/5_1_cts.rpt w]

# A memory's read data leave 6.5 to 6.8 ns after its clock at the slow
# corner, and hung at the registers' depth its clock pin arrived after the
# clock of the registers that capture the data (run r12: u_hist2 at 3.70
# ns against 3.11 ns, -0.252 ns of setup on the routed database). Each
# memory's clock buffer is moved up its branch, one tree level at a time,
# to the deepest net from which its clock pin is estimated to arrive
# memory_clock_lead before the mean clock arrival of those capture
# registers. Routing made the memories' clocks about 0.55 ns later against
# the registers than this estimate (r12), so a lead of 0.5 ns here leaves
# the routed memory clocks about level with them. The memory's inputs give
# that time up in setup and gain it in hold; their setup and hold are
# repaired below and judged by sign-off.
set memory_clock_lead 0.5

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]: $value"
  }
  return $value
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock pins of the registers that capture a memory's read data: the first
# register on each path from the pins, through the logic between
proc capture_clock_pins {start_pins} {
  set seen {}
  set clocks {}
  set frontier $start_pins
  for {set depth 0} {$depth < 12 && $frontier ne ""} {incr depth} {
    set next {}
    foreach pin $frontier {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set name [get_full_name $cell]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
          set master [get_property $cell ref_name]
          if {$clock ne ""} {
            lappend clocks $clock
          } elseif {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]} {
            lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
          }
        }
      }
    }
    set frontier $next
  }
  return $clocks
}

proc output_arrival {inst} {
  return [pin_arrival [get_pins [$inst getName]/X]]
}

set memory_cells {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  dict set memory_cells [get_full_name $cell] $cell
}
set memory_leads {}
foreach entry $memory_buffers {
  lassign $entry inst buffer
  if {![dict exists $memory_cells [$inst getName]]} {
    error "memory [$inst getName] not found by the timer"
  }
  set cell [dict get $memory_cells [$inst getName]]
  set now [pin_arrival [get_pins -of_objects $cell -filter "name == A_CLK"]]

  set capture {}
  foreach register_clock [capture_clock_pins [get_pins -of_objects $cell -filter "name =~ A_DOUT*"]] {
    lappend capture [pin_arrival $register_clock]
  }
  if {$capture eq ""} {
    error "no capture register found for the read data of [$inst getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  set target [expr {$mean - $memory_clock_lead}]

  # Walk up from the branch net that the buffer hangs on now (a net above
  # it takes the buffer only with room under the fanout limit). Where no
  # level reaches the target, the highest one with room is taken.
  set start_net [[$buffer findITerm A] getNet]
  set start_out [output_arrival [net_driver $start_net]]
  set chosen $start_net
  set chosen_level 0
  set net $start_net
  set level 0
  while {1} {
    set driver [net_driver $net]
    set estimate [expr {$now - ($start_out - [output_arrival $driver])}]
    if {$level == 0 || [llength [$net getITerms]] <= 8} {
      set chosen $net
      set chosen_level $level
      if {$estimate <= $target} {
        break
      }
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set up [net_driver [$input getNet]]
    if {$up eq "" || ![string match clkbuf_* [$up getName]]} {
      break
    }
    set net [$input getNet]
    incr level
  }
  if {$chosen ne $start_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
  }
  lappend memory_leads [list [$inst getName] $now $mean $chosen_level [$chosen getName] [llength $capture]]
}
estimate_parasitics -placement
foreach entry $memory_leads {
  lassign $entry name before mean level net count
  set after [pin_arrival [get_pins -of_objects [dict get $memory_cells $name] -filter "name == A_CLK"]]
  set line [format "memory clock %s: %.3f ns before, %.3f ns after, %d levels up on %s; its %d capture registers %.3f ns on average" \
    $name $before $after $level $net $count $mean]
  puts $line
  puts $report $line
}
puts $report [format "after the tree: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
sta::redirect_string_begin
report_clock_skew
report_clock_min_period
puts $report [sta::redirect_string_end]

# Slew and load again with the tree in place and the same margin as in
# placement, then setup, then hold with a small margin at both corners; the
# macro inputs need the most hold delay at the fast corner
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10

# The memories' data and address inputs missed hold by up to 0.33 ns at
# sign-off after routing (run r08), where the estimate here had met them:
# their clock pins hang at the leaves of the register tree, whose routed
# wires come out later than estimated, and their hold times reach 0.67 ns
# at the slow corner. Their capture clock pins get 0.5 ns of hold
# uncertainty for this repair alone, in place of the 0.05 ns of the
# constraints; the next stage reads the constraints again.
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {[llength $memory_clock_pins] != 13} {
  error "expected the clock pins of 13 memories, found [llength $memory_clock_pins]"
}
set_clock_uncertainty -hold 0.5 $memory_clock_pins
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report [format "after repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $report [format "cell area %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  [cell_area] [free_core_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
close $report

write_db $build_dir/5_1_cts_func.odb
