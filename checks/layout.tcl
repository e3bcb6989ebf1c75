source flow/lib.tcl

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(BUILD_DIR)/6_final.odb
}
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Utilization as the specification counts it: standard cells without fill,
# decap or tap, over the core that macros, halos and the keep-out leave.
# Antenna diodes take row space like any cell and are counted. The figure
# must lie within 3 points of 53%. One 30.24 um step of the core side moves
# it by about 2.7 points, so a figure outside that band calls for another
# core size.
set antenna_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    set antenna_area [expr {$antenna_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cells [cell_area]
set free [free_core_area]
set utilization [expr {100.0 * $cells / $free}]
verdict [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
  [format "utilization %.1f%% (50 to 56%%): %.0f um2 of cells, %.0f of them antenna diodes, over %.0f um2" \
  $utilization $cells $antenna_area $free]

# Pads by side, as the specification's pad table lists them. Buses are
# written as there and expanded.
set plan {
  west {rf_a_clk rf_a_frame rf_a_data[3:0] rf_b_clk rf_b_frame rf_b_data[3:0] VDD VSS IOVDD IOVSS}
  north {clk rst_n spi_sck spi_cs_n spi_mosi spi_miso irq pps VDD VDD VDD VSS VSS VSS IOVDD IOVSS}
  south {fe_en_a fe_en_b fe_gain_a[1:0] fe_gain_b[1:0] test_mode scan_en scan_in[3:0] VDD VSS IOVDD IOVSS}
  east {scan_in[7:4] scan_out[7:0] VDD VSS IOVDD IOVSS}
}
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

set pads [dict create west {} north {} south {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict lappend pads [pad_side $inst] $inst
  }
}
set supply_count [dict create VDD 0 VSS 0]
foreach side {west north south east} {
  set expected {}
  foreach entry [dict get $plan $side] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend expected $bus\[$bit\]
      }
    } else {
      lappend expected $entry
    }
  }

  # pads along the side, south to north or west to east
  set axis [expr {$side in {north south} ? "xMin" : "yMin"}]
  set ordered [lsort -command [list apply {{axis a b} {expr {[[$a getBBox] $axis] - [[$b getBBox] $axis]}}} $axis] [dict get $pads $side]]
  set found {}
  foreach inst $ordered {
    set master [[$inst getMaster] getName]
    if {[dict exists $supplies $master]} {
      set kind [dict get $supplies $master]
      lappend found $kind
      if {$kind in {VDD VSS}} {
        dict incr supply_count $kind
      }
      continue
    }
    set port "unconnected:[$inst getName]"
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      foreach bterm [[$pad_pin getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
    lappend found $port
  }
  set order($side) $found

  set missing {}
  set extra [lsort $found]
  foreach name $expected {
    set position [lsearch -exact $extra $name]
    if {$position < 0} {
      lappend missing $name
    } else {
      set extra [lreplace $extra $position $position]
    }
  }
  verdict [expr {[llength $found] == 16}] "$side side has [llength $found] pads (16)"
  verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "$side side holds the planned pads (missing: [join $missing], not planned: [join $extra])"
}
verdict [expr {[dict get $supply_count VDD] == 6 && [dict get $supply_count VSS] == 6}] \
  "[dict get $supply_count VDD] sg13g2_IOPadVdd and [dict get $supply_count VSS] sg13g2_IOPadVss core supply pads (6 and 6)"
foreach band {a b} {
  set position [lsearch -exact $order(west) rf_${band}_clk]
  if {$position < 0} {
    verdict 0 "rf_${band}_clk is not on the west side"
    continue
  }
  set before [lindex $order(west) [expr {$position - 1}]]
  set after [lindex $order(west) [expr {$position + 1}]]
  verdict [expr {[string match rf_${band}_data* $before] && [string match rf_${band}_data* $after]}] \
    "rf_${band}_clk between its data pads ($before, $after)"
}
# Board-side nets. Each output port must share its net with its pad's
# outside pin and its bond pad only, so that the slew there is the one that
# the pad drives into the board, which sign-off holds to the pad's tables.
set board_faults {}
set board_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr board_ports
  set pad_pins 0
  set bond_pins 0
  set others 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPadOut* [$master getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      incr pad_pins
    } elseif {[$master getName] eq "bondpad_70x70"} {
      incr bond_pins
    } else {
      incr others
    }
  }
  if {$pad_pins != 1 || $bond_pins != 1 || $others != 0 || [llength [[$bterm getNet] getBTerms]] != 1} {
    lappend board_faults [$bterm getName]
  }
}
verdict [expr {$board_ports == 16 && [llength $board_faults] == 0}] \
  "$board_ports output ports (16), [llength $board_faults] whose net holds more than its pad's outside pin and bond pad [lrange $board_faults 0 4]"

set front_end [lsort {fe_en_a fe_en_b fe_gain_a[1] fe_gain_a[0] fe_gain_b[1] fe_gain_b[0]}]
verdict [expr {[lsort [lrange $order(south) 0 5]] eq $front_end}] \
  "front-end controls at the west end of the south side ([join [lrange $order(south) 0 5]])"

# Spare cells: instances named spare_GROUP_*, gates and flops with their
# tie cells. A spare is in use when its output drives anything. The base
# database has none in use, and an ECO database gives its count in
# SPARES_IN_USE.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set logic_cells 0
set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  incr logic_cells
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    continue
  }
  dict lappend groups $group $inst
  if {[$master getName] ni $tie_masters} {
    lappend spares $inst
  }
}
set share [expr {$logic_cells ? 100.0 * [llength $spares] / $logic_cells : 0.0}]
verdict [expr {$share >= 1.5 && $share <= 3.0}] \
  [format "%d spare cells in %d groups, %.2f%% of %d instances (1.5 to 3%%)" [llength $spares] [dict size $groups] $share $logic_cells]

set in_use {}
set untied {}
set reset_low {}
foreach inst $spares {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} {
    lappend in_use [$inst getName]
    continue
  }

  # every input on a net that a tie cell alone drives
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {[llength $driver] != 1 || [lindex $driver 0] ni $tie_masters} {
      lappend untied [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && $driver ne "sg13g2_tiehi"} {
      lappend reset_low [$inst getName]
    }
  }
}
# supplies of spares and their tie cells
set unpowered {}
dict for {group members} $groups {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}

set allowed 0
if {[info exists ::env(SPARES_IN_USE)]} {
  set allowed $::env(SPARES_IN_USE)
}
verdict [expr {[llength $in_use] <= $allowed}] "[llength $in_use] spares in use (at most $allowed) [lrange $in_use 0 4]"
verdict [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on a tie cell [lrange $untied 0 4]"
verdict [expr {[llength $reset_low] == 0}] "[llength $reset_low] spare flops held in reset [lrange $reset_low 0 4]"
verdict [expr {[llength $unpowered] == 0}] "[llength $unpowered] supply pins of spare and tie cells off VDD or VSS [lrange $unpowered 0 4]"

# Each group has gates and flops, and stands together: every member within
# 50 um of the group's centre, or it is no group for an ECO to draw on.
set mixed 0
set scattered {}
set centres {}
dict for {group members} $groups {
  set gates 0
  set flops 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set master [$inst getMaster]
    if {[$master getName] in $tie_masters} {
      continue
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      incr flops
    } else {
      incr gates
    }
  }
  if {$gates > 0 && $flops > 0} {
    incr mixed
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  lappend centres [list $cx $cy]
  set spread 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy))}]
  }
  if {[um $spread] > 50.0} {
    lappend scattered $group
  }
}
verdict [expr {[dict size $groups] > 0 && $mixed == [dict size $groups]}] "$mixed of [dict size $groups] spare groups have gates and flops"
verdict [expr {[llength $scattered] == 0}] "[llength $scattered] spare groups spread over more than 50 um [lrange $scattered 0 4]"

# Row reach. The free part of each row is its extent less macros with their
# halos and hard blockages. Along a row's centre line the squared distance
# to group i is x^2 - 2 x_i x + x_i^2 + dy_i^2, so the nearest group follows
# the lower envelope of lines in x, and the farthest point from every group
# lies at a segment end or at a break of that envelope.
proc farthest_point {x0 x1 y centres} {
  set lines {}
  foreach centre $centres {
    lassign $centre gx gy
    lappend lines [list [expr {-2.0 * $gx}] [expr {$gx * $gx + ($gy - $y) * ($gy - $y)}]]
  }
  if {[llength $lines] == 0} {
    return [list inf $x0]
  }
  set hull {}
  foreach line [lsort -real -decreasing -index 0 [lsort -real -index 1 $lines]] {
    if {[llength $hull] && [lindex $hull end 0] == [lindex $line 0]} {
      continue
    }
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] m1 c1
      lassign [lindex $hull end] m2 c2
      lassign $line m3 c3
      if {($c3 - $c1) / ($m1 - $m3) <= ($c2 - $c1) / ($m1 - $m2)} {
        set hull [lrange $hull 0 end-1]
      } else {
        break
      }
    }
    lappend hull $line
  }
  set candidates [list $x0 $x1]
  for {set i 1} {$i < [llength $hull]} {incr i} {
    lassign [lindex $hull [expr {$i - 1}]] m1 c1
    lassign [lindex $hull $i] m2 c2
    set x [expr {($c2 - $c1) / ($m1 - $m2)}]
    if {$x > $x0 && $x < $x1} {
      lappend candidates $x
    }
  }
  set worst [list -1.0 $x0]
  foreach x $candidates {
    set nearest inf
    foreach line $lines {
      lassign $line m c
      set nearest [expr {min($nearest, $x * $x + $m * $x + $c)}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x]
    }
  }
  return [list [expr {sqrt(max([lindex $worst 0], 0.0))}] [lindex $worst 1]]
}

set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin {0 0 0 0}
  if {$halo ne "NULL"} {
    set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margin left bottom right top
  lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set limit [dbu 200.0]
set segments 0
set far {}
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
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
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  foreach centre $centres {
    if {abs([lindex $centre 1] - $y) <= $limit} {
      lappend near $centre
    }
  }
  foreach piece $pieces {
    incr segments
    lassign [farthest_point {*}$piece $y $near] distance x
    if {$distance > $worst} {
      set worst $distance
    }
    if {$distance > $limit} {
      lappend far [format "%s at %.1f %.1f" [$row getName] [um $x] [um $y]]
    }
  }
}
verdict [expr {$segments > 0 && [llength $far] == 0}] \
  [format "%d of %d free row segments farther than 200 um from a spare group, farthest point %s um %s" \
  [llength $far] $segments [expr {$worst eq "inf" ? "inf" : [format %.1f [um $worst]]}] [lrange $far 0 2]]

if {$failures} {
  puts "layout: FAIL $failures items out of their targets"
  exit 1
}
puts "layout: PASS utilization, pads and spare cells hold their targets"
