set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells are already placed ([$inst getName])"
  }
}

# Group content: function, master, count. A late change to the decode of a
# register field needs an address compare (xnor2, nand3, nor2), a select
# between the old and the new field value (mux2, a21oi, o21ai), inverters,
# a buffer for a long net, and flops for a new bit or a retimed one.
set group_cells {
  nand2 sg13g2_nand2_1 2
  nand3 sg13g2_nand3_1 1
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
  dfrbpq sg13g2_dfrbpq_1 2
}
set group_size 0
set group_width 0.0
foreach {function master count} $group_cells {
  incr group_size $count
  set group_width [expr {$group_width + $count * [um [[$db findMaster $master] getWidth]]}]
}

# Spares are about 2% of the instances. The grid below comes out a little
# above the group count it is sized for, and the clock tree and hold repair
# still add to the design, so 2% of the count seen here is aimed at.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr logic_cells
  }
}
set group_count [expr {int(ceil(0.02 * $logic_cells / $group_size))}]

# blocked boxes: macros with their own halos, hard placement blockages
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margin left bottom right top
  lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free row segments {x0 x1 y0 y1 row} in dbu
set segments {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach item $blocked {
    lassign $item bx0 by0 bx1 by1
    if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
      continue
    }
    set left {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} {
        lappend left $piece
        continue
      }
      if {$bx0 > $x0} {
        lappend left [list $x0 $bx0]
      }
      if {$bx1 < $x1} {
        lappend left [list $bx1 $x1]
      }
    }
    set pieces $left
  }
  foreach piece $pieces {
    lappend segments [list {*}$piece [$box yMin] [$box yMax] $placement_row]
  }
}

# The group stands in two lines of cells on neighbouring rows, about half
# its width long.
set line_width [dbu [expr {$group_width / 2.0 + 2.0}]]

# the nearest point to x y on a segment of at least a given length:
# {distance x segment}
proc nearest_site {x y length} {
  global segments line_width
  set best {}
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    if {$x1 - $x0 < $length} {
      continue
    }
    set half [expr {min($line_width, $x1 - $x0) / 2.0}]
    set sx [expr {min(max($x, $x0 + $half), $x1 - $half)}]
    set distance [expr {hypot($sx - $x, ($y0 + $y1) / 2.0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $segment]
    }
  }
  return $best
}

proc nearest_group {x y} {
  global sites
  set best inf
  foreach site $sites {
    lassign $site sx sy
    set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
  }
  return $best
}

# Grid. Its pitch spreads the groups evenly over the free core area, and is
# held to 250 um so that a point between four groups is at most 177 um from
# one. Points in a macro, its halo or a blockage are dropped, and the rest
# move to the nearest row that holds a line of the group.
set pitch [dbu [expr {min(sqrt([free_core_area] / $group_count), 250.0)}]]
set core [$block getCoreArea]
set sites {}
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {set gy [expr {$gy + $pitch}]} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {set gx [expr {$gx + $pitch}]} {
    set inside 0
    foreach item $blocked {
      lassign $item bx0 by0 bx1 by1
      if {$gx > $bx0 && $gx < $bx1 && $gy > $by0 && $gy < $by1} {
        set inside 1
      }
    }
    set found [nearest_site $gx $gy $line_width]
    if {$inside || $found eq ""} {
      continue
    }
    lassign $found distance sx segment
    lappend sites [list $sx [expr {([lindex $segment 2] + [lindex $segment 3]) / 2.0}] $segment]
  }
}
set grid_groups [llength $sites]

# Rows the grid leaves more than 180 um from a group get one of their own,
# about 130 um further along the row so that it reaches as far as it can.
# The 20 um left to the 200 um limit is for legalization and the group's
# own extent. Where no row long enough for a line lies within reach, as in
# the west corridor beside the macros, the group goes on the short row
# itself and legalization stacks it on the rows nearby.
set reach [dbu 180.0]
set sample_step [dbu 10.0]
foreach segment $segments {
  lassign $segment x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {1} {set x [expr {min($x + $sample_step, $x1)}]} {
    if {[nearest_group $x $y] > $reach} {
      set found [nearest_site [expr {min($x + [dbu 130.0], $x1)}] $y $line_width]
      if {$found ne ""} {
        lassign $found distance sx site_segment
        set sy [expr {([lindex $site_segment 2] + [lindex $site_segment 3]) / 2.0}]
      }
      if {$found eq "" || hypot($sx - $x, $sy - $y) > $reach} {
        lassign [nearest_site $x $y 0] distance sx site_segment
        set sy $y
      }
      lappend sites [list $sx $sy $site_segment]
    }
    if {$x >= $x1} {
      break
    }
  }
}

# a free segment of the row above or below that holds a line from x0 to x1
proc neighbour_segment {segment x0 x1} {
  global segments
  lassign $segment sx0 sx1 y0 y1
  foreach wanted [list $y1 [expr {2 * $y0 - $y1}]] {
    foreach other $segments {
      if {[lindex $other 2] == $wanted && [lindex $other 0] <= $x0 && [lindex $other 1] >= $x1} {
        return $other
      }
    }
  }
  return ""
}

# instances and tie nets
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_map [open $build_dir/spare_cells.tsv w]
puts $spare_map "group\tinstance\tmaster\tx\ty"
set spares 0
set ties 0
set kept {}
set group_index 0
foreach group_site $sites {
  lassign $group_site sx sy segment
  set group [format g%03d $group_index]
  incr group_index

  set names {}
  foreach {function master count} $group_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend names [list spare_${group}_${function}_$k $master]
    }
  }

  # Each input is tied, the flops' resets high and every other input low,
  # so a flop has no clock and the tree builder passes it by. A tie cell
  # drives at most 8 inputs, the Liberty fanout limit.
  set created {}
  set tie_nets [dict create lo {} hi {}]
  set tie_loads [dict create lo 8 hi 8]
  foreach item $names {
    lassign $item name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend created $inst
    incr spares
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set level [expr {[$mterm getName] eq "RESET_B" ? "hi" : "lo"}]
      if {[dict get $tie_loads $level] == 8} {
        set tie [expr {$level eq "hi" ? $tie_high : $tie_low}]
        set tie_count [llength [dict get $tie_nets $level]]
        set tie_inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] spare_${group}_tie${level}_$tie_count]
        set tie_net [odb::dbNet_create $block spare_${group}_${level}_$tie_count]
        [$tie_inst findITerm [lindex $tie 1]] connect $tie_net
        lappend created $tie_inst
        dict lappend tie_nets $level $tie_net
        dict set tie_loads $level 0
        incr ties
      }
      $iterm connect [lindex [dict get $tie_nets $level] end]
      dict incr tie_loads $level
    }
  }

  # two lines centred on the site, the second on the row above or below
  set first [list [expr {$sx - $line_width / 2}] [lindex $segment 2]]
  set second $first
  set other [neighbour_segment $segment [expr {$sx - $line_width / 2}] [expr {$sx + $line_width / 2}]]
  if {$other ne ""} {
    set second [list [lindex $first 0] [lindex $other 2]]
  }
  lassign $first x y
  set line_row [lindex $segment 4]
  set line_segment $segment
  foreach inst $created {
    set width [[$inst getMaster] getWidth]
    if {$line_row eq [lindex $segment 4] && $other ne "" && $x + $width - [lindex $first 0] > $line_width} {
      lassign $second x y
      set line_row [lindex $other 4]
      set line_segment $other
    }
    set x [expr {round($x / double($site_width)) * $site_width}]
    $inst setOrient [$line_row getOrient]
    $inst setLocation $x $y

    # A cell that lies inside its free row segment, clear of the spares
    # already fixed, stands FIRM, so that legalization moves the logic out
    # of its way. Legalization had pushed one group of run r11 to 57 um
    # from its centre where the rows around it were full.
    set fits [expr {$x >= [lindex $line_segment 0] && $x + $width <= [lindex $line_segment 1]}]
    if {$fits && [info exists firm_spans($y)]} {
      foreach span $firm_spans($y) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set fits 0
        }
      }
    }
    if {$fits} {
      $inst setPlacementStatus FIRM
      lappend firm_spans($y) [list $x [expr {$x + $width}]]
    } else {
      $inst setPlacementStatus PLACED
    }
    puts $spare_map [format "%s\t%s\t%s\t%.2f\t%.2f" $group [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    set x [expr {$x + $width}]
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept $inst
    }
  }
}
close $spare_map

# A dont_touch spare flop stops the tree builder (ODB-0370), so only the
# gates and tie cells are kept from the resizer. The flag also makes
# global_connect pass an instance by without a word, so it is set last.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

puts [format "spares: %d groups (%d on the grid at %.1f um, %d for row reach), %d cells and %d tie cells, %.2f%% of %d instances" \
  [llength $sites] $grid_groups [um $pitch] [expr {[llength $sites] - $grid_groups}] $spares $ties \
  [expr {100.0 * $spares / $logic_cells}] $logic_cells]
