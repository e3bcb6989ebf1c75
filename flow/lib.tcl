proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# pad order, south to north on west and east, west to east on north and south
proc pad_order {side} {
  switch $side {
    west {
      return {
        rf_a_frame rf_a_data[3] rf_a_data[2] rf_a_clk rf_a_data[1] rf_a_data[0]
        VDD VSS
        rf_b_frame rf_b_data[3] rf_b_data[2] rf_b_clk rf_b_data[1] rf_b_data[0]
        IOVDD IOVSS
      }
    }
    north {
      return {
        VDD VSS spi_sck spi_cs_n spi_mosi spi_miso IOVDD VDD
        clk VSS IOVSS rst_n pps irq VDD VSS
      }
    }
    south {
      return {
        fe_en_a fe_gain_a[1] fe_gain_a[0] fe_en_b fe_gain_b[1] fe_gain_b[0]
        IOVDD IOVSS test_mode scan_en VDD VSS
        scan_in[0] scan_in[1] scan_in[2] scan_in[3]
      }
    }
    east {
      return {
        scan_in[4] scan_in[5] scan_in[6] scan_in[7] VDD VSS
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] IOVDD IOVSS
        scan_out[4] scan_out[5] scan_out[6] scan_out[7]
      }
    }
  }
}

proc supply_master {kind} {
  return [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} $kind]
}

# the pad cell whose pad pin carries a chip port
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pads_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# a memory by its wrapper instance, whatever the hierarchy separator
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\](.*\[./\])?u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Macro rows, south to north, each with the macros west of the spine, a
# bar, and those east of it. R0 puts the pins down and MX puts them up, so
# that each row faces its channel.
proc macro_rows {} {
  return {
    {L0 MX u_xform_a | u_tap_a}
    {L1 R0 u_tap_b | u_xform_b u_coef}
    {L2 MX u_acc | u_soft0}
    {L3 R0 u_pkt_fifo | u_soft1}
    {L4 MX u_hist2 | u_hist3}
    {L5 R0 u_hist0 | u_hist1}
  }
}

# Lower-left corner (um, from the core corner), orientation and row of each
# macro for a core of the given side.
proc macro_layout {core_side} {
  set height [um [[[find_macro u_tap_a] getMaster] getHeight]]

  # L0 and L5 stand on the core edges, L1 and L2 and L3 and L4 back to back
  # 30 um apart. The channels share what is left by the logic they hold:
  # Ch2 takes the trackers and the decoder, three quarters of the cells,
  # and Ch1 and Ch3 keep room for the pins of five and four macros.
  set gap 30.0
  set free [expr {$core_side - 6 * $height - 2 * $gap}]
  set channel1 [expr {0.25 * $free}]
  set channel2 [expr {0.55 * $free}]
  set row_y [list 0.0 \
    [expr {$height + $channel1}] \
    [expr {2 * $height + $channel1 + $gap}] \
    [expr {3 * $height + $channel1 + $channel2 + $gap}] \
    [expr {4 * $height + $channel1 + $channel2 + 2 * $gap}] \
    [expr {$core_side - $height}]]

  # The spine runs north to south between the west and east macros. Its
  # west edge is set by L1, where the 50 um corridor for the radio nets and
  # u_tap_b leave the least room. East macros stand flush with the east
  # core edge, and neighbours in a row stand 30 um apart.
  set corridor 50.0
  set spine_west [expr {$corridor + [um [[[find_macro u_tap_b] getMaster] getWidth]]}]

  # Rows snap down to the 3.78 um row grid and across to the 0.48 um site
  # grid, so that the rows cut cleanly around them.
  set layout {}
  foreach row [macro_rows] bottom $row_y {
    lassign $row name orient
    set split [lsearch $row |]
    set west [lrange $row 2 [expr {$split - 1}]]
    set east [lrange $row [expr {$split + 1}] end]
    set y [expr {floor($bottom / 3.78) * 3.78}]
    foreach group [list $west $east] right [list $spine_west $core_side] {
      set x [expr {$right + $gap}]
      foreach wrapper [lreverse $group] {
        set x [expr {$x - $gap - [um [[[find_macro $wrapper] getMaster] getWidth]]}]
        dict set layout $wrapper [list [expr {floor($x / 0.48) * 0.48}] $y $orient $name]
      }
    }
  }
  return $layout
}

# A box on one side of the core: centred at a position along the side, and
# reaching from one distance beyond the core edge to another (um).
proc side_box {side centre width near far} {
  set core [[ord::get_db_block] getCoreArea]
  set half [expr {$width / 2.0}]
  switch $side {
    north {set box [list [expr {$centre - $half}] [expr {[um [$core yMax]] + $near}] [expr {$centre + $half}] [expr {[um [$core yMax]] + $far}]]}
    south {set box [list [expr {$centre - $half}] [expr {[um [$core yMin]] - $far}] [expr {$centre + $half}] [expr {[um [$core yMin]] - $near}]]}
    east {set box [list [expr {[um [$core xMax]] + $near}] [expr {$centre - $half}] [expr {[um [$core xMax]] + $far}] [expr {$centre + $half}]]}
    west {set box [list [expr {[um [$core xMin]] - $far}] [expr {$centre - $half}] [expr {[um [$core xMin]] - $near}] [expr {$centre + $half}]]}
  }
  return $box
}

# the side of the core that a pad faces
proc pad_side {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box xMin] >= [$core xMax]} {
    return east
  }
  return west
}

# The position nearest the middle of lo..hi for a strap of the given width
# that clears every interval in blocked, or "" if there is none.
proc free_position {lo hi width blocked} {
  set middle [expr {($lo + $hi) / 2.0}]
  set half [expr {$width / 2.0}]
  set best ""
  set candidates [list $middle [expr {$lo + $half}] [expr {$hi - $half}]]
  foreach interval $blocked {
    lappend candidates [expr {[lindex $interval 0] - $half}] [expr {[lindex $interval 1] + $half}]
  }
  foreach centre $candidates {
    if {$centre - $half < $lo || $centre + $half > $hi} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$centre + $half > [lindex $interval 0] && $centre - $half < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($centre - $middle) < abs($best - $middle))} {
      set best $centre
    }
  }
  return $best
}

# Intervals along a side taken by other nets' shapes on a layer within a
# range of distances beyond the core edge, widened by a spacing (um).
proc side_blockages {side layer net near far spacing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        set hit 0
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$layer in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
            set hit 1
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          set hit 1
        }
        if {!$hit} {
          continue
        }
        switch $side {
          north {set span [list [expr {[$box yMin] - [$core yMax]}] [expr {[$box yMax] - [$core yMax]}]]}
          south {set span [list [expr {[$core yMin] - [$box yMax]}] [expr {[$core yMin] - [$box yMin]}]]}
          east {set span [list [expr {[$box xMin] - [$core xMax]}] [expr {[$box xMax] - [$core xMax]}]]}
          west {set span [list [expr {[$core xMin] - [$box xMax]}] [expr {[$core xMin] - [$box xMin]}]]}
        }
        if {[um [lindex $span 1]] <= $near - $spacing || [um [lindex $span 0]] >= $far + $spacing} {
          continue
        }
        if {$side in {north south}} {
          lappend blocked [list [expr {[um [$box xMin]] - $spacing}] [expr {[um [$box xMax]] + $spacing}]]
        } else {
          lappend blocked [list [expr {[um [$box yMin]] - $spacing}] [expr {[um [$box yMax]] + $spacing}]]
        }
      }
    }
  }
  return $blocked
}

# a supply strap on TopMetal1 or TopMetal2 (box in um)
proc add_strap {net layer box} {
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
    [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# TopVia2 cuts on their minimum pitch over the overlap of two straps
proc add_top_vias {net box} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set swire [lindex [$net getSWires] 0]
  lassign $box x0 y0 x1 y1
  set pitch 1.96
  set margin 1.0

  # A mesh strap that pdngen ran into the ring under this box already has
  # its own cuts there, on another grid. New cuts keep the TopVia2 space
  # (1.06 um) from every cut in place.
  set keep [expr {[dbu 0.45] + [dbu 1.06]}]
  set cuts {}
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] || [$shape xMax] + $keep <= [dbu $x0] || [$shape xMin] - $keep >= [dbu $x1]
            || [$shape yMax] + $keep <= [dbu $y0] || [$shape yMin] - $keep >= [dbu $y1]} {
          continue
        }
        set other_via [$shape getTechVia]
        if {$other_via eq "NULL"} {
          set other_via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] origin_x origin_y
        foreach cut [$other_via getBoxes] {
          if {[[$cut getTechLayer] getName] eq "TopVia2"} {
            lappend cuts [list [expr {$origin_x + [$cut xMin]}] [expr {$origin_y + [$cut yMin]}] \
              [expr {$origin_x + [$cut xMax]}] [expr {$origin_y + [$cut yMax]}]]
          }
        }
      }
    }
  }

  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {set y [expr {$y + $pitch}]} {
      set clear 1
      foreach cut $cuts {
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        if {[dbu $x] + $keep > $cut_x0 && [dbu $x] - $keep < $cut_x1
            && [dbu $y] + $keep > $cut_y0 && [dbu $y] - $keep < $cut_y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
      }
    }
  }
}

# area of a union of boxes {x0 y0 x1 y1}, by coordinate compression
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# core area left to standard cells: macros with their halos, and hard
# placement blockages, are taken out (um2)
proc free_core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend taken [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    lappend taken [list [expr {max([$box xMin], $cx0)}] [expr {max([$box yMin], $cy0)}] [expr {min([$box xMax], $cx1)}] [expr {min([$box yMax], $cy1)}]]
  }
  set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [expr {($core_area - [union_area $taken]) / $scale}]
}

# standard-cell area as the utilization counts it: no fill, decap or tap
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / ($units * $units)}]
}

# Wire and via RC for every estimate of the flow. The platform's file
# gives a via a tenth of the resistance that the technology LEF gives it
# (2 against 20 ohm a cut on Via1 to Via4), and sign-off's interconnect
# corners take the capacitance 12% higher at the slow corner and 12% lower
# at the fast one. On the platform's figures the flow read the routed
# setup slack 0.28 ns better than sign-off did (run r08).
proc set_flow_rc {{scenes {}}} {
  set scale [dict create slow 1.12 typ 1.0 fast 0.88]
  set text [read [set file [open $::platform_dir/setRC.tcl]]]
  close $file
  set layers {}
  foreach {- layer res cap} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    lappend layers $layer $res $cap
  }
  set wires {}
  foreach {- kind res cap} [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
    lappend wires $kind $res $cap
  }
  if {[llength $layers] != 15 || [llength $wires] != 6} {
    error "set_flow_rc: the platform's RC file no longer reads as five layers and two wire kinds"
  }
  # scenes of a second mode take the RC of the corner that they name
  if {$scenes eq ""} {
    foreach corner $::corners_used {
      dict set scenes $corner $corner
    }
  }
  dict for {scene corner} $scenes {
    set factor [dict get $scale $corner]
    foreach {layer res cap} $layers {
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $factor}] -corner $scene
    }
    foreach {kind res cap} $wires {
      set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * $factor}] -corner $scene
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $scene
      }
    }
  }
}

# Extraction with the kit's rules, then one SPEF a corner: the nominal
# file, and copies whose capacitance unit carries sign-off's interconnect
# corner (1.12 at slow, 0.88 at fast), each read for its own corner. A
# single extraction in a session of two corners gives both the nominal
# wires. Returns the files written, nominal first.
proc extract_corners {base} {
  set scale [dict create slow 1.12 typ 1.0 fast 0.88]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $base.spef
  set file [open $base.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extract_corners: $base.spef has no '*C_UNIT 1 PF' line"
  }
  set written [list $base.spef]
  foreach corner $::corners_used {
    set name ${base}_$corner.spef
    set file [open $name w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scale $corner] PF"]
    close $file
    read_spef -corner $corner $name
    lappend written $name
  }
  return $written
}
