# sourced in openroad after global placement, on a design that went through
# flow/scan_replace.tcl; reads flow/kit.tcl; stitches eight chains from
# scan_in[k] to scan_out[k] and writes BUILD_DIR/scan_chains.tsv
# (chain, order, flop, clock)

source flow/kit.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# functional clock of a net: the port behind its buffers, pads and the data
# input of the test clock muxes
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      set input pad
    } elseif {[string match sg13g2_mux2_* $master]} {
      set input A0
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input A
    } else {
      return [$inst getName]
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# pad pin behind a port
proc pad_pin {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan_stitch: no pad on port $port"
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set scan_masters {}
foreach {flop scan} [array get scan_flop] {
  lappend scan_masters $scan
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if {![info exists source_of($net)]} {
    set source_of($net) [clock_source $net]
  }
  set flop_clock($inst) $source_of($net)
  dict lappend domains $flop_clock($inst) $inst
}
dict for {name members} $domains {
  puts "scan_stitch: [llength $members] flops on $name"
}

# A synchronizer's first stage takes its D from another clock, a port or a
# constant. It must not feed a lockup latch or a scan output, which are live
# loads in every mode, so it never ends a segment.
foreach inst $flops {
  set first_stage($inst) 0
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    set first_stage($inst) 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isPad] || [string match sg13g2_tie* $master]} {
      set first_stage($inst) 1
    } elseif {[info exists flop_clock($driver)] && $flop_clock($driver) ne $flop_clock($inst)} {
      set first_stage($inst) 1
    }
  }
}

# chain lengths, balanced within one flop
set flop_total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_length($chain) [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
  set chain_head($chain) {}
}

# The largest clock fills the chains in horizontal bands. Each other clock
# heads a chain of its own near its centre, so that a chain changes clock
# only once and every crossing it makes is one that the constraints bound.
set main_clock ""
dict for {name members} $domains {
  if {$main_clock eq "" || [llength $members] > [llength [dict get $domains $main_clock]]} {
    set main_clock $name
  }
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
set main_flops [lsort -command by_y [dict get $domains $main_clock]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {int(($chain + 0.5) * [llength $main_flops] / $chain_count)}]
  set band_y($chain) [lindex [[lindex $main_flops $index] getLocation] 1]
}
dict for {name members} $domains {
  if {$name eq $main_clock} {
    continue
  }
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
  }
  set centre [expr {$sum / [llength $members]}]
  set best ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength $chain_head($chain)] || [llength $members] >= $chain_length($chain)} {
      continue
    }
    if {$best eq "" || abs($band_y($chain) - $centre) < abs($band_y($best) - $centre)} {
      set best $chain
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no chain can take the $name flops"
  }
  set chain_head($best) $members
}

# order by location: columns from west to east, up and down in turn
set column_width [expr {[ord::microns_to_dbu 40]}]
proc snake {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A first stage that would end a segment swaps places with the nearest
# flop before it that is not one.
proc clear_end {insts first_stage_name} {
  upvar $first_stage_name first_stage
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {!$first_stage([lindex $insts $index])} {
      set flop [lindex $insts $index]
      set insts [lreplace $insts $index $index]
      return [linsert $insts end $flop]
    }
  }
  error "scan_stitch: a segment holds only synchronizer first stages"
}

set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$chain_length($chain) - [llength $chain_head($chain)]}]
  set body [lrange $main_flops $taken [expr {$taken + $count - 1}]]
  incr taken $count
  set segments {}
  if {[llength $chain_head($chain)]} {
    lappend segments [clear_end [snake $chain_head($chain) $column_width] first_stage]
  }
  lappend segments [clear_end [snake $body $column_width] first_stage]
  set chain_order($chain) $segments
}

# stitching
set tie_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_latch]
set gate_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[pad_pin $block test_mode p2c] getNet]
set chain_map [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $chain_map "chain\torder\tflop\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[pad_pin $block scan_in\[$chain\] p2c] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_$chain]
    [pad_pin $block scan_in\[$chain\] p2c] connect $previous_net
  }
  set position 0
  set previous ""
  foreach segment $chain_order($chain) {

    # The lockup latch is open while the launching clock is low, so the bit
    # reaches the next clock tree half a cycle later, whatever the skew.
    if {$previous ne ""} {
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_out]
      [$latch findITerm Q] connect $previous_net
      foreach inst [list $latch $tie] {
        $inst setLocation {*}[$previous getLocation]
        $inst setPlacementStatus PLACED
      }
      incr lockups
    }

    foreach inst $segment {
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $block $inst Q]
      set previous $inst
      puts $chain_map "$chain\t$position\t[$inst getName]\t$flop_clock($inst)"
      incr position
    }
  }

  # The tail reaches scan_out through an AND with test_mode, so that the
  # pad stays low in the functional mode instead of following a datapath
  # flop that no reset clears.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated_net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED

  # the gate replaces the tie that held scan_out low
  set out_pin [pad_pin $block scan_out\[$chain\] c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $gated_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan_stitch: chain $chain has $position flops"
}
close $chain_map
puts "scan_stitch: $lockups lockup latches"
