# Report, no verdict: Manhattan distance from each chain's first and last
# flop to the core-side pin of its scan-in and scan-out pad, and from the
# nearest flop of any chain to that pin, the least that an order can reach.

foreach name {CHECK_DB CHAINS} {
  if {![info exists ::env($name)]} {
    puts "scan_ends: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc pad_iterm {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_ends: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan_ends: no pad on port $port"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set file [open $::env(CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain order flop
  lappend all_flops $flop
  if {![info exists first($chain)]} {
    set first($chain) $flop
  }
  set last($chain) $flop
}
close $file

proc nearest_um {pin} {
  global flop_at
  set best ""
  foreach {name at} [array get flop_at] {
    set distance [distance_um $at $pin]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

foreach flop $all_flops {
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    puts "scan_ends: FAIL, no instance $flop"
    exit 1
  }
  set flop_at($flop) [centre [$inst getBBox]]
}

puts "um, Manhattan, from a flop's centre to the pad's core-side pin; nearest: any chain's flop"
puts "chain  first to scan_in  nearest  last to scan_out  nearest"
set chains [lsort -integer [array names first]]
if {[llength $chains] == 0} {
  puts "scan_ends: FAIL, no chain in $::env(CHAINS)"
  exit 1
}
foreach chain $chains {
  set in_pin [pad_iterm $block scan_in\[$chain\] p2c]
  set out_pin [pad_iterm $block scan_out\[$chain\] c2p]
  set in_at [centre [$in_pin getBBox]]
  set out_at [centre [$out_pin getBBox]]
  set head [distance_um $flop_at($first($chain)) $in_at]
  set tail [distance_um $flop_at($last($chain)) $out_at]
  puts [format "%5d  %16.0f  %7.0f  %16.0f  %7.0f" $chain $head [nearest_um $in_at] $tail [nearest_um $out_at]]
}
