set corners_used {slow fast}
source flow/setup.tcl
set base_dir $::env(BASE_DIR)
file mkdir $build_dir/reports

read_db $base_dir/6_final.odb
set_flow_rc
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing settings of the base layout
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# spare-cell map of the base layout
set spare_groups [dict create]
set spare_file [open $base_dir/spare_cells.tsv]
gets $spare_file
while {[gets $spare_file line] >= 0} {
  lassign [split $line \t] group name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare $name ($master) of the map is not in the database"
  }
  dict lappend spare_groups $group $inst
}
close $spare_file
puts "spare map: [dict size $spare_groups] groups"

# A register bit of FE_CTRL is found from its pad, back through the
# buffers that repair put on the way. Returns the register's net and the
# pin on it that leads to the pad.
proc pad_register {pad} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm c2p]
  while 1 {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "$pad: net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  if {[[$driver getInst] findITerm CLK] eq "NULL"} {
    error "$pad: [[$driver getInst] getName] ([$master getName]) is not a register"
  }
  return [list $net $iterm $driver]
}

lassign [pad_register u_pad_fe_gain_b1] gain_high_net - gain_high_q
lassign [pad_register u_pad_fe_gain_b0] gain_low_net pad_path gain_low_q
foreach {label iterm} [list "FE_CTRL\[5\]" $gain_high_q "FE_CTRL\[4\]" $gain_low_q "fe_gain_b0 path" $pad_path] {
  puts "$label: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}

# the spares that a group can still give: every input on a tie cell and
# the output free
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc free_spare {group function} {
  foreach inst [dict get $::spare_groups $group] {
    if {![regexp "^spare_${group}_${function}_\\d+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      return $inst
    }
  }
  return NULL
}

proc centre {iterm_or_inst} {
  if {[string match *dbITerm* $iterm_or_inst]} {
    set box [[$iterm_or_inst getInst] getBBox]
  } else {
    set box [$iterm_or_inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# XOR as an XNOR2 and an inverter of one group. The group is the one with
# the least distance to the two register bits and to the start of the pad
# path, added up.
set targets [list [centre $gain_high_q] [centre $gain_low_q] [centre $pad_path]]
set choices {}
foreach group [dict keys $spare_groups] {
  set xnor [free_spare $group xnor2]
  set inverter [free_spare $group inv]
  if {$xnor eq "NULL" || $inverter eq "NULL"} {
    continue
  }
  lassign [centre $xnor] gx gy
  set distance 0.0
  foreach target $targets {
    lassign $target tx ty
    set distance [expr {$distance + hypot($gx - $tx, $gy - $ty)}]
  }
  lappend choices [list $distance $group $xnor $inverter]
}
if {$choices eq ""} {
  error "no spare group has a free xnor2 and inv"
}
set choices [lsort -real -index 0 $choices]
foreach choice [lrange $choices 0 2] {
  puts [format "candidate %s: %.1f um to the three pins" [lindex $choice 1] [um [lindex $choice 0]]]
}
lassign [lindex $choices 0] - group xnor inverter
puts "spares used: [$xnor getName] [$inverter getName] (group $group)"

global_route -start_incremental

# Ties off. The spares are dont_touch, which odb holds against any new
# connection, so the flag is cleared around the edit.
set touched {}
foreach inst [list $xnor $inverter] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
  }
}

# fe_gain_b0 = FE_CTRL[5] xor FE_CTRL[4]
set inverted_net [odb::dbNet_create $block eco_fe_gain_b0_n]
set gray_net [odb::dbNet_create $block eco_fe_gain_b0]
[$xnor findITerm A] connect $gain_high_net
[$xnor findITerm B] connect $gain_low_net
[$xnor findITerm Y] connect $inverted_net
[$inverter findITerm A] connect $inverted_net
$pad_path disconnect
$pad_path connect $gray_net
[$inverter findITerm Y] connect $gray_net
foreach inst [list $xnor $inverter] {
  $inst setDoNotTouch 1
}
lappend touched $gain_high_net $gain_low_net $inverted_net $gray_net

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental

detailed_route \
  -output_drc $build_dir/reports/6_eco_drc.rpt \
  -verbose 1

# Antenna faults can only be mended with jumpers here, since a diode is a
# new cell.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas -jumper_only -iterations 1
  detailed_route \
    -output_drc $build_dir/reports/6_eco_drc_$round.rpt \
    -verbose 1
}
puts "antenna jumper rounds: $round"
check_antennas -report_file $build_dir/reports/6_eco_antennas.rpt
check_placement -verbose

# the group's record, read by the spare-cell check
set record [open $build_dir/spares_used.tsv w]
puts $record "group\tinstance\tmaster"
foreach inst [list $xnor $inverter] {
  puts $record "$group\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $record

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc
file copy -force $base_dir/spare_cells.tsv $build_dir/spare_cells.tsv

# hand-off parasitics and the flow's timing summary on them
extract_corners $build_dir/6_final
set report [open $build_dir/reports/6_final.rpt w]
puts $report [format "extracted: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -through [$inverter getName]/Y -format full_clock_expanded -digits 3
