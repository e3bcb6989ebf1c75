# VIEW_CORNER set: that corner's timing model; unset: the other views

# One corner a session for the timing models. A fast model written with the
# slow corner loaded too came out near the slow delays and with the slow
# corner's voltage and temperature, which would hide hold misses.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners_used [list $::env(VIEW_CORNER)]
} else {
  set corners_used {slow fast}
}
source flow/setup.tcl
set views $build_dir/views
file mkdir $views

read_db $build_dir/6_final.odb

# timing model of one corner, functional mode
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set name $corner_name($corner)
  read_spef $views/guillemot_$name.spef

  # The model is written without the board's driving cell, because
  # write_timing_model folds that cell's delay into every arc and the
  # integrator's own drive would then count twice.
  set source [open $views/guillemot_func.sdc]
  set model_sdc $build_dir/views_model_$corner.sdc
  set target [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  puts [format "views: %s func setup WNS %.3f ns, hold WNS %.3f ns" $name [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name guillemot_$name -cell_name guillemot $views/guillemot_$name.lib
  exit
}

# netlists and abstract
write_verilog $views/guillemot.v
write_verilog -include_pwr_gnd $views/guillemot_pg.v
write_abstract_lef -bloat_occupied_layers $views/guillemot.lef

# Constraints by mode with every sourced file written in place, so that each
# file stands alone and keeps the reasons given for its exceptions.
proc inline_sdc {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set text ""
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
      append text "# $included\n" [inline_sdc $included] "\n"
    } else {
      append text $line \n
    }
  }
  return $text
}

foreach mode {func shift bist} {
  set file [open $views/guillemot_$mode.sdc w]
  puts -nonewline $file [inline_sdc constraints/$mode.sdc]
  close $file
}

# The spare-cell map, with the positions as routed. A spare is used once
# its output drives anything, and its tie cells are listed as tie.
set spare_map [open $views/spare_cells.tsv w]
puts $spare_map "group\tinstance\tmaster\tx\ty\tstate"
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    continue
  }
  set state free
  if {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    set state tie
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$state eq "free" && [$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  puts $spare_map [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $group [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $state]
}
close $spare_map

# Parasitics at the three sign-off corners. One extraction gives the
# nominal file, which is the typical corner, and the slow and fast files
# carry the interconnect corner in their capacitance unit.
lassign [extract_corners $views/guillemot] nominal slow fast
file rename -force $nominal $views/guillemot_$corner_name(typ).spef
file rename -force $slow $views/guillemot_$corner_name(slow).spef
file rename -force $fast $views/guillemot_$corner_name(fast).spef
