source flow/setup.tcl

read_verilog $build_dir/1_synth.v
link_design guillemot

# core side from 53% of the area that macros, halos and the corner leave
set halo 30.0
set keepout 300.0
set macro_area 0.0
set full_halo_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set macro_area [expr {$macro_area + $width * $height}]
    set full_halo_area [expr {$full_halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
  }
}

# Scan, the clock tree, repair and spares grow the synthesized area to the
# routed area: 1.444 times in run r08 (1.408 mm2 routed from 0.975 mm2
# synthesized), so the core is sized for 1.45 times.
set synth_area [cell_area]
set routed_area [expr {1.45 * $synth_area}]

# Halos beyond the core edge or in the 30 um gaps between macros take no
# room of their own. What they take inside the core does not change with
# the side, so it is measured on the layout for a side that counts every
# halo in full.
set trial_side [expr {sqrt($macro_area + $full_halo_area + $keepout * $keepout + $routed_area / 0.53)}]
set boxes {}
dict for {wrapper placement} [macro_layout $trial_side] {
  lassign $placement x y
  set master [[find_macro $wrapper] getMaster]
  lappend boxes [list \
    [expr {max($x - $halo, 0)}] \
    [expr {max($y - $halo, 0)}] \
    [expr {min($x + [um [$master getWidth]] + $halo, $trial_side)}] \
    [expr {min($y + [um [$master getHeight]] + $halo, $trial_side)}]]
}
set halo_area [expr {[union_area $boxes] - $macro_area}]
set core_side [expr {sqrt($macro_area + $halo_area + $keepout * $keepout + $routed_area / 0.53)}]

# The side rounds up to a whole number of 30.24 um steps (63 sites, 8 rows),
# and the macro rows need at least 1,850 um.
set step 30.24
set sized_side [expr {max(ceil($core_side / $step), ceil(1850.0 / $step)) * $step}]

# The outline was frozen with the RTL at 73 steps (2,207.52 um). The side
# that the sizing above asks for is reported beside it; the utilization
# checks of the placement and of the final layout judge the difference.
set frozen_steps 73
set core_side [expr {$frozen_steps * $step}]

# Pad ring of 320 um (seal ring and bond pads 140, pads 180), then at least
# 60 um for the core ring. The core corner sits on the same 30.24 um grid,
# so that rows and tracks start on it.
set pad_depth 320.0
set core_origin [expr {ceil(($pad_depth + 60.0) / $step) * $step}]
set die [expr {ceil($core_side + 2 * $core_origin)}]
set core_end [expr {$core_origin + $core_side}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_origin $core_origin $core_end $core_end]

# tracks on the cell grid (0.48 across, 0.42 up) for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/pads.tcl
source flow/macros.tcl

# scan flops go in before the power grid is built
source flow/scan_replace.tcl

set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report [format "synthesized cells %.0f um2, routed estimate %.0f um2" $synth_area $routed_area]
puts $report [format "macros %.0f um2, halos in the core %.0f um2 (%.0f in full), keep-out %.0f um2" $macro_area $halo_area $full_halo_area [expr {$keepout * $keepout}]]
puts $report [format "side %.2f um before rounding" [expr {sqrt($macro_area + $halo_area + $keepout * $keepout + $routed_area / 0.53)}]]
puts $report [format "core %.2f um square at %.2f um (frozen; the sizing asks for %.2f um), die %.0f um" $core_side $core_origin $sized_side $die]
puts $report [format "free core area %.0f um2" [free_core_area]]
dict for {wrapper placement} [macro_layout $core_side] {
  set inst [find_macro $wrapper]
  set box [$inst getBBox]
  puts $report [format "%-3s %-10s %-3s %8.2f %8.2f" [lindex $placement 3] $wrapper [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $build_dir/2_floorplan.odb
