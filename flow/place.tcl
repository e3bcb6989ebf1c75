source flow/setup.tcl

# Placement runs as two sessions. The global step places and stitches the
# scan chains, and CI stops after it. The detail step repairs and legalizes
# from a fresh read of the stitched design.
set step $::env(PLACE_STEP)

if {$step eq "global"} {
  read_db $build_dir/3_pdn.odb
} else {
  read_db $build_dir/4_1_global.odb
}
set_flow_rc
set_dont_use $dont_use_cells

# The flow's constraints leave scan_en free, so that repair buffers its
# net and times the shift paths. They are kept with what they fail to find.
sta::redirect_string_begin
read_sdc constraints/flow.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

set block [ord::get_db_block]

if {$step eq "global"} {

  # Timing-driven placement runs repair_design twice inside, which takes
  # over ten minutes each at this size, so it is left off.
  global_placement -density 0.62 -pad_left 1 -pad_right 1

  source flow/scan_stitch.tcl

  # Synthesis ties every unused reset and constant to one cell. Each load
  # gets its own tie cell beside it instead of a buffer tree.
  repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
  repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
  global_connect

  # Global placement lets a few cells stray into blockages at their edges,
  # so the database that CI judges is legalized first.
  detailed_placement
  write_db $build_dir/4_1_global.odb

  # Flow checks for CI: unconstrained endpoints, SDC names that match
  # nothing, illegal or overlapping macros, supply pins off their nets or
  # off the grid.
  set report [open $build_dir/reports/4_1_global_checks.rpt w]
  set faults 0

  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
  puts $report "unconstrained endpoints: $unconstrained"
  incr faults $unconstrained

  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_messages]
  puts $report "SDC names that match nothing: $unmatched"
  incr faults $unmatched

  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach net {VDD VSS} {
    set pin_vias($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend pin_vias($net) [$shape getViaXY]
        }
      }
    }
  }
  set macro_faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts $report "macro outside the core: $name"
      incr macro_faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts $report "macro off the manufacturing grid: $name"
      incr macro_faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts $report "macro in [$inst getOrient]: $name"
      incr macro_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts $report "macro not fixed: $name"
      incr macro_faults
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || !([[$other getMaster] isBlock] || [[$other getMaster] isPad])} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
          [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        puts $report "macro $name overlaps [$other getName]"
        incr macro_faults
      }
    }

    # the grid reaches the macro's Metal4 supply pins by Metal5 straps
    foreach net {VDD VSS} {
      set vias 0
      foreach point $pin_vias($net) {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr vias
        }
      }
      if {$vias == 0} {
        puts $report "macro $name has no $net vias to its pins"
        incr macro_faults
      }
    }
  }
  puts $report "macro faults: $macro_faults"
  incr faults $macro_faults

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$floating < 20} {
          puts $report "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr floating
      }
    }
  }
  puts $report "supply pins on no net: $floating"
  incr faults $floating

  # Cells reach the rails only once legalized, so the grid is checked here
  # as shapes from the pads on, and with every cell in the detail step.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts $report "grid of $net: $message"
      incr faults
    } else {
      puts $report "grid of $net: connected"
    }
  }

  puts $report "flow checks: [expr {$faults == 0 ? "PASS" : "FAIL"}]"
  close $report
  exit
}

# repair and legalization. Placement estimates come out under the routed
# wires: memory outputs estimated within their 64 fF limit reached 79 fF at
# sign-off (run r10). Slew and load are repaired with 20% kept in hand, so
# that the Liberty limits that sign-off reads still hold once routed.
estimate_parasitics -placement
# The constant test_mode net was skipped by the repair and reached 2.67 ns
# of slew at sign-off on its 135 pins (run r11), so it is repaired free.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# repair_design builds the fan-out trees of the control registers from
# single-strength buffers; sizing them up closes most of the setup misses
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# every cell on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/4_place.odb

# Utilization as the specification counts it: standard cells without fill,
# decap or tap over the core that macros, halos and the keep-out leave.
set report [open $build_dir/reports/4_place.rpt w]
puts $report [format "cell area %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  [cell_area] [free_core_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
close $report

# Routability: global route of the placed design, which is not kept. Its
# congestion table goes to the reports.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
sta::redirect_file_begin $build_dir/reports/4_place_congestion.rpt
global_route -verbose -allow_congestion
sta::redirect_file_end
