# Repairs on a routed database: find what a repair changed, route those nets
# again and mend their antennas. Sourced by the closing round and the limits
# stage after flow/setup.tcl.

# constraints, layers and the corners' extraction of a routed database
proc read_routed {spef_base} {
  set_dont_use [concat $::dont_use_cells sg13g2_buf_1]
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach corner $::corners_used {
    read_spef -corner $corner ${spef_base}_$corner.spef
  }
}

proc summary {report label} {
  puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  flush $report
}

# pins and places of every net, to find what a repair touched
proc net_state {net} {
  set state {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend state [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }
  return [lsort $state]
}

# master and place of every cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the state of every net and cell before a repair, in ::before and ::placed
proc record_state {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set ::before([$net getName]) [net_state $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set ::placed([$inst getName]) [cell_state $inst]
  }
}

# Pins over a slew or capacitance limit at any corner: dict pin -> text.
proc limit_misses {} {
  set misses {}
  foreach corner $::corners_used {
    # with_output_to_variable runs its body in its own scope, where $corner
    # is unknown, and hides the error: redirect by hand
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -max_capacitance -violators -no_line_splits -corner $corner} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "limit_misses: $message"
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line - pin limit value]} {
        dict set misses $pin "$value (limit $limit) at $corner"
      } elseif {[string match *VIOLATED* $line]} {
        error "limit_misses: unread line: $line"
      }
    }
  }
  return $misses
}

# Only new and resized cells move in legalization. A cell moved under the
# routed wires of other nets shorts to them. Returns the cells locked.
proc lock_unchanged {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::placed($name)] && $::placed($name) eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# wires of the nets whose pins, cells or places changed
proc unroute_changed {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[info exists ::before($name)] && $::before($name) eq [net_state $net]} {
      continue
    }
    lappend changed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# A pin that an untouched net reaches over an old wire can lose its access
# point next to a new cell (DRT-1231). Those nets lose their wires too and
# the router runs once more.
proc route_changed {name} {
  if {![catch {detailed_route -output_drc $::build_dir/reports/$name.rpt -verbose 1} message]} {
    return
  }
  puts "detailed_route stopped: $message"
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set count 0
  foreach inst [regexp -all -inline {[^ ]+(?=/)} $message] {
    set cell [[ord::get_db_block] findInst $inst]
    if {$cell eq "NULL"} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  if {$count == 0} {
    error $message
  }
  puts "wires removed from $count nets without pin access"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/${name}_access.rpt -verbose 1
}

# antenna faults on the new wires, as in the routing stage; returns the
# number of rounds
proc antenna_rounds {name} {
  set block [ord::get_db_block]
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::build_dir/reports/${name}_drc_$round.rpt -verbose 1
  }
  return $round
}
