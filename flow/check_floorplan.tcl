source flow/lib.tcl

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(BUILD_DIR)/4_place.odb
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# whether a pin hangs on a net, directly or behind buffers, delay cells and
# lockup latches
proc reaches {net iterm} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || $current in $seen} {
      continue
    }
    lappend seen $current
    foreach load [$current getITerms] {
      if {$load eq $iterm} {
        return 1
      }
      set master [[[$load getInst] getMaster] getName]
      set gate [string match scan_out_gate_* [[$load getInst] getName]]
      if {[$load isInputSignal] && ([regexp {^sg13g2_(buf|dlygate|dllrq)} $master] || $gate)} {
        lappend nets [[[$load getInst] getFirstOutput] getNet]
      }
    }
  }
  return 0
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Utilization, as the specification counts it, must lie between 36 and
# 58%. The core is sized for 53% once the cells have grown 45% over
# synthesis, so a design that has not grown at all reads 36% (53 / 1.45).
# Above 58% the clock tree and hold repair, 7 to 10 points more, would take
# the routed design to the high 60s, where four signal layers have been
# seen to stop routing cleanly.
set utilization [expr {100.0 * [cell_area] / [free_core_area]}]
verdict [expr {$utilization >= 36.0 && $utilization <= 58.0}] [format "utilization %.1f%% of the free core area (36 to 58%%)" $utilization]

# keep-out: a hard placement blockage and Metal1 to Metal5 obstructions
# over the 300 um square at the lower-left core corner, no rows, no cells
set corner [list [$core xMin] [$core yMin] [expr {[$core xMin] + [dbu 300]}] [expr {[$core yMin] + [dbu 300]}]]
lassign $corner kx0 ky0 kx1 ky1
set blockage 0
foreach item [$block getBlockages] {
  set box [$item getBBox]
  if {![$item isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set blockage 1
  }
}
verdict $blockage "placement blockage over the keep-out"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set covered 0
  foreach item [$block getObstructions] {
    set box [$item getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  verdict $covered "$layer routing blockage over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "no instance in the keep-out [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
    incr rows
  }
}
verdict [expr {$rows == 0}] "no row in the keep-out ($rows)"
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        incr wires
      }
    }
  }
}
verdict [expr {$wires == 0}] "only TopMetal1 and TopMetal2 supply wires cross the keep-out ($wires others)"

# pads: 16 a side in the flow's order, six VDD and six VSS core pads, three
# pairs of them north, each forwarded clock between its band's data pads,
# the front-end controls at the west end of the south side
set pads_by_side [dict create north {} south {} east {} west {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict lappend pads_by_side [pad_side $inst] $inst
  }
}
set kinds [dict create sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS]
foreach side {west north south east} {
  set pads [dict get $pads_by_side $side]
  if {$side in {north south}} {
    set pads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pads]
  } else {
    set pads [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pads]
  }
  set found {}
  foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {[dict exists $kinds $master]} {
      lappend found [dict get $kinds $master]
    } else {
      set name ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set name [$bterm getName]
          }
        }
      }
      lappend found $name
    }
  }
  verdict [expr {[llength $found] == 16}] "$side side has [llength $found] pads (16)"
  verdict [expr {[join $found] eq [join [pad_order $side]]}] "$side side in order: [join $found]"
  set order($side) $found

  # fillers everywhere between pads
  for {set index 1} {$index < [llength $pads]} {incr index} {
    set previous [[lindex $pads [expr {$index - 1}]] getBBox]
    set current [[lindex $pads $index] getBBox]
    if {$side in {north south}} {
      set gap [expr {[$current xMin] - [$previous xMax]}]
    } else {
      set gap [expr {[$current yMin] - [$previous yMax]}]
    }
    if {$gap <= 0} {
      verdict 0 "$side pads [[lindex $pads [expr {$index - 1}]] getName] and [[lindex $pads $index] getName] abut"
    }
  }
}
set vdd 0
set vss 0
foreach side {west north south east} {
  incr vdd [llength [lsearch -all $order($side) VDD]]
  incr vss [llength [lsearch -all $order($side) VSS]]
}
verdict [expr {$vdd == 6 && $vss == 6}] "$vdd VDD and $vss VSS core pads (6 and 6)"
verdict [expr {[llength [lsearch -all $order(north) VDD]] == 3 && [llength [lsearch -all $order(north) VSS]] == 3}] "three core supply pairs on the north side"
foreach band {a b} {
  set position [lsearch $order(west) rf_${band}_clk]
  set before [lindex $order(west) [expr {$position - 1}]]
  set after [lindex $order(west) [expr {$position + 1}]]
  verdict [expr {[string match rf_${band}_data* $before] && [string match rf_${band}_data* $after]}] "rf_${band}_clk between $before and $after"
}
verdict [expr {[lsort [lrange $order(south) 0 5]] eq [lsort {fe_en_a fe_en_b fe_gain_a[0] fe_gain_a[1] fe_gain_b[0] fe_gain_b[1]}]}] "front-end controls at the west end of the south side"

# macros: each in its row, place and orientation
set layout [macro_layout [um [$core dx]]]
dict for {wrapper placement} $layout {
  lassign $placement x y orient row
  set inst [find_macro $wrapper]
  if {$inst eq "NULL"} {
    verdict 0 "$wrapper is missing"
    continue
  }
  set box [$inst getBBox]
  set dx [expr {abs([um [expr {[$box xMin] - [$core xMin]}]] - $x)}]
  set dy [expr {abs([um [expr {[$box yMin] - [$core yMin]}]] - $y)}]
  verdict [expr {[$inst getOrient] eq $orient && $dx < 0.01 && $dy < 0.01}] \
    [format "%s in %s, %s at %.2f %.2f" $wrapper $row [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# routing layers
set top [$block getMaxRoutingLayer]
set top_name [[[ord::get_db_tech] findRoutingLayer $top] getName]
verdict [expr {$top_name eq "Metal5"}] "signals route up to $top_name (Metal5)"
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal port above Metal5 [lrange $high 0 4]"

# scan chains, from the stitcher's map: eight, within one flop of each
# other, every scan flop on one, each from its scan_in pad to its scan_out
set map_file $::env(BUILD_DIR)/scan_chains.tsv
if {![file exists $map_file]} {
  verdict 0 "scan chain map $map_file"
} else {
  set channel [open $map_file]
  gets $channel
  set mapped 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position flop clock
    lappend chain_flops($chain) $flop
    incr mapped
  }
  close $channel
  set lengths {}
  foreach chain [lsort -integer [array names chain_flops]] {
    lappend lengths [llength $chain_flops($chain)]
  }
  verdict [expr {[llength $lengths] == 8}] "[llength $lengths] scan chains (8)"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths $lengths within one flop"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  verdict [expr {$scan_flops == $mapped}] "$mapped of $scan_flops scan flops on a chain"
  foreach chain [lsort -integer [array names chain_flops]] {
    set first [$block findInst [lindex $chain_flops($chain) 0]]
    set last [$block findInst [lindex $chain_flops($chain) end]]
    set head [expr {$first ne "NULL" && [reaches [[[pad_of_port scan_in\[$chain\]] findITerm p2c] getNet] [$first findITerm SCD]]}]
    set tail [expr {$last ne "NULL" && [reaches [[$last findITerm Q] getNet] [[pad_of_port scan_out\[$chain\]] findITerm c2p]]}]
    set breaks 0
    foreach previous [lrange $chain_flops($chain) 0 end-1] next [lrange $chain_flops($chain) 1 end] {
      if {![reaches [[[$block findInst $previous] findITerm Q] getNet] [[$block findInst $next] findITerm SCD]]} {
        incr breaks
      }
    }
    verdict [expr {$head && $tail && $breaks == 0}] "chain $chain runs unbroken from scan_in\[$chain\] to scan_out\[$chain\] ($breaks breaks)"
  }
}

if {$failures} {
  puts "FAIL: $failures floor-plan checks failed"
  exit 1
}
puts "PASS: floor plan, pads, macros, layers and scan chains hold their targets"
