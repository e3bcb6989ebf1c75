# ODB; MODE (func), CORNER (slow), DELAY (max, or min for hold)

source flow/kit.tcl
source flow/lib.tcl

set mode func
set corner slow
set delay max
foreach name {mode corner delay} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

set corners_used [list $corner]
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)

# Once the tree is built the clocks are propagated, and routed wires give
# the parasitics where they exist.
set_flow_rc
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
puts "WNS [format %.3f [worst_slack -$delay]] ns"
puts "TNS [format %.3f [total_negative_slack -$delay]] ns"

# worst paths, one for each endpoint, over every path group
set path_count 10
if {[info exists ::env(PATHS)]} {
  set path_count $::env(PATHS)
}
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1]
set rows {}
foreach end $ends {
  set start [get_property $end startpoint]
  set levels [expr {[$start is_top_level_port] ? 0 : -1}]
  foreach point [get_property $end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  lappend rows [list [get_property $end slack] $levels [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
puts [format "%9s %6s  %s" slack levels "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
  lassign $row slack levels start end
  puts [format "%9.3f %6d  %s -> %s" $slack $levels $start $end]
}

# failing endpoints by unit
set unit_worst {}
set unit_count {}
set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach end $failing {
  set name [get_full_name [get_property $end endpoint]]
  set parts [split [lindex [split $name /] 0] .]
  set unit [lindex $parts 0]
  if {[string match u_* [lindex $parts 1]]} {
    append unit .[lindex $parts 1]
  }
  dict incr unit_count $unit
  set slack [get_property $end slack]
  if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
    dict set unit_worst $unit $slack
  }
}
puts [format "%9s %9s  %s" worst failing unit]
foreach {unit slack} [lsort -real -stride 2 -index 1 $unit_worst] {
  puts [format "%9.3f %9d  %s" $slack [dict get $unit_count $unit] $unit]
}
