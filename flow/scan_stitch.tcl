# scan chains, after global placement; map in BUILD_DIR/scan_chains.tsv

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
  set band_domain($chain) {}
}

# The largest clock fills eight horizontal bands. Each other clock joins
# the band nearest its centre, so that a chain changes clock only into and
# out of that clock's flops, at crossings that the constraints bound.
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
for {set band 0} {$band < $chain_count} {incr band} {
  set index [expr {int(($band + 0.5) * [llength $main_flops] / $chain_count)}]
  set band_y($band) [lindex [[lindex $main_flops $index] getLocation] 1]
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
  for {set band 0} {$band < $chain_count} {incr band} {
    if {[llength $band_domain($band)] || [llength $members] >= $chain_length($band)} {
      continue
    }
    if {$best eq "" || abs($band_y($band) - $centre) < abs($band_y($best) - $centre)} {
      set best $band
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no band can take the $name flops"
  }
  set band_domain($best) $members
}

# columns of 40 um, east to west or west to east, up and down in turn;
# the first column runs up when first_up is 1, else the last one does
set column_width [expr {[ord::microns_to_dbu 40]}]
proc columns {insts width east_first first_up} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$east_first ? -($x / $width) : $x / $width}]
    lappend keyed [list $column $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  foreach item $keyed {
    dict lappend by_column [lindex $item 0] [lrange $item 1 2]
  }
  if {![info exists by_column]} {
    return {}
  }
  set names [lsort -integer [dict keys $by_column]]
  set count [llength $names]
  set ordered {}
  set index 0
  foreach name $names {
    set up [expr {$first_up ? $index % 2 == 0 : ($count - 1 - $index) % 2 == 0}]
    set members [lsort -integer -index 0 -[expr {$up ? "increasing" : "decreasing"}] [dict get $by_column $name]]
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    incr index
  }
  return $ordered
}

# Out and back: the lower half of a band from east to west, then the upper
# half from west to east, so that both ends stand at the east side, where
# every scan pad is.
proc out_and_back {insts width} {
  set sorted [lsort -command by_y $insts]
  set half [expr {[llength $sorted] / 2}]
  set lower [columns [lrange $sorted 0 [expr {$half - 1}]] $width 1 1]
  set upper [columns [lrange $sorted $half end] $width 0 0]
  return [concat $lower $upper]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_at($chain) [pin_centre [pad_pin $block scan_in\[$chain\] p2c]]
  set out_at($chain) [pin_centre [pad_pin $block scan_out\[$chain\] c2p]]
}

set taken 0
for {set band 0} {$band < $chain_count} {incr band} {
  set count [expr {$chain_length($band) - [llength $band_domain($band)]}]
  set band_path($band) [out_and_back [lrange $main_flops $taken [expr {$taken + $count - 1}]] $column_width]
  incr taken $count
  set band_first($band) [[lindex $band_path($band) 0] getLocation]
  set band_last($band) [[lindex $band_path($band) end] getLocation]
}

# Each band goes to the chain whose pads its two ends reach with the least
# wire, in one direction or the other, over all assignments.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set band 0} {$band < $chain_count} {incr band} {
    set forward [expr {[distance $in_at($chain) $band_first($band)] + [distance $band_last($band) $out_at($chain)]}]
    set backward [expr {[distance $in_at($chain) $band_last($band)] + [distance $band_first($band) $out_at($chain)]}]
    set cost($chain,$band) [expr {min($forward, $backward)}]
    set reversed($chain,$band) [expr {$backward < $forward}]
  }
}
set best_cost ""
proc assign {chain used sum picked} {
  global chain_count cost best_cost best_pick
  if {$best_cost ne "" && $sum >= $best_cost} {
    return
  }
  if {$chain == $chain_count} {
    set best_cost $sum
    set best_pick $picked
    return
  }
  for {set band 0} {$band < $chain_count} {incr band} {
    if {$band ni $used} {
      assign [expr {$chain + 1}] [linsert $used end $band] [expr {$sum + $cost($chain,$band)}] [linsert $picked end $band]
    }
  }
}
assign 0 {} 0 {}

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

# Another clock's flops go in where they add the least wire, the pads
# counted at the ends.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lindex $best_pick $chain]
  set path $band_path($band)
  if {$reversed($chain,$band)} {
    set path [lreverse $path]
  }
  puts [format "scan_stitch: chain %d takes band %d" $chain $band]
  if {![llength $band_domain($band)]} {
    set chain_order($chain) [list [clear_end $path first_stage]]
    continue
  }
  set domain [columns $band_domain($band) $column_width 0 1]
  set points [list $in_at($chain)]
  foreach inst $path {
    lappend points [$inst getLocation]
  }
  lappend points $out_at($chain)
  set best ""
  foreach segment [list $domain [lreverse $domain]] {
    set head [[lindex $segment 0] getLocation]
    set tail [[lindex $segment end] getLocation]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set before [lindex $points $index]
      set after [lindex $points [expr {$index + 1}]]
      set added [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $index $segment]
      }
    }
  }
  lassign $best added index segment
  set segments {}
  if {$index > 0} {
    lappend segments [clear_end [lrange $path 0 [expr {$index - 1}]] first_stage]
  }
  lappend segments [clear_end $segment first_stage]
  if {$index < [llength $path]} {
    lappend segments [clear_end [lrange $path $index end] first_stage]
  }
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
  set crossing 0
  foreach segment $chain_order($chain) {

    # The lockup latch is open while the launching clock is low, so the bit
    # reaches the next clock tree half a cycle later, whatever the skew.
    if {$previous ne ""} {
      set name scan_lockup_${chain}_$crossing
      incr crossing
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
