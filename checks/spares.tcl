set problems {}
proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} {
    puts "  $text"
  }
}

proc read_block {path} {
  if {![file exists $path]} {
    puts "spares: FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set base [read_block $::env(BASE_DB)]
set eco [read_block $::env(ECO_DB)]
set units [$eco getDbUnitsPerMicron]

# spare-cell map: gates and flops by group, tie cells apart
set map_path $::env(SPARE_MAP)
if {![file exists $map_path]} {
  puts "spares: FAIL no spare-cell map $map_path"
  exit 1
}
set map_file [open $map_path]
if {[gets $map_file] ne "group\tinstance\tmaster\tx\ty"} {
  puts "spares: FAIL $map_path does not start with the map's header"
  exit 1
}
set spare_group [dict create]
set group_size [dict create]
while {[gets $map_file line] >= 0} {
  if {[llength [split $line \t]] != 5} {
    puts "spares: FAIL unread line in the map: $line"
    exit 1
  }
  lassign [split $line \t] group name master x y
  set inst [$eco findInst $name]
  if {$inst eq "NULL"} {
    problem "$name of the map is not in the ECO database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    problem "$name is [[$inst getMaster] getName] in the ECO database, $master in the map"
  }
  lassign [$inst getLocation] ix iy
  if {abs($ix - $x * $units) > 1 || abs($iy - $y * $units) > 1} {
    problem "$name stands at ([expr {$ix / double($units)}], [expr {$iy / double($units)}]), not at ($x, $y) as in the map"
  }
  if {![string match sg13g2_tie* $master]} {
    dict set spare_group $name $group
    dict incr group_size $group
  }
}
close $map_file
puts "map: [dict size $spare_group] spare cells in [dict size $group_size] groups"
if {[dict size $spare_group] == 0} {
  puts "spares: FAIL the map holds no spare cell"
  exit 1
}

# The driver of each net, as instance/pin or port, names a pin's
# connection, so that a renamed net is no change.
proc drivers {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sources {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources port:[$bterm getName]
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    dict set found [$net getName] [list [lsort $sources] $loads]
  }
  return $found
}
set base_drivers [drivers $base]
set eco_drivers [drivers $eco]

# An input is connected to its net's drivers, an output to a net with
# loads or to nothing.
proc connections {inst drivers} {
  set result {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set state open
    } elseif {[$net getSigType] in {POWER GROUND}} {
      set state supply:[$net getName]
    } elseif {[$iterm isOutputSignal]} {
      set state [expr {[lindex [dict get $drivers [$net getName]] 1] > 0 ? "drives" : "unloaded"}]
    } else {
      set state [lindex [dict get $drivers [$net getName]] 0]
      if {$state eq ""} {
        set state undriven
      }
    }
    lappend result [$mterm getName] [$mterm getIoType] $state
  }
  return $result
}

# cells whose connections changed
set changed {}
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set before [$base findInst $name]
  if {$before eq "NULL"} {
    problem "$name ([[$inst getMaster] getName]) is not in the base database"
    continue
  }
  if {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
    problem "$name is [[$inst getMaster] getName], [[$before getMaster] getName] in the base"
  }
  set now [connections $inst $eco_drivers]
  if {$now ne [connections $before $base_drivers]} {
    lappend changed $inst $now
  }
}
foreach inst [$base getInsts] {
  if {[$eco findInst [$inst getName]] eq "NULL"} {
    problem "[$inst getName] of the base is not in the ECO database"
  }
}

# spares whose outputs now drive loads are the ones used
set used {}
foreach {inst now} $changed {
  set name [$inst getName]
  if {![dict exists $spare_group $name]} {
    continue
  }
  set driving 0
  foreach {pin direction state} $now {
    if {$direction eq "OUTPUT" && $state eq "drives"} {
      set driving 1
    }
  }
  if {$driving} {
    lappend used $name
  }
}

# Every other cell that changed is a spare outside the map, an unused
# spare, or a load moved onto a used spare's output.
set moved {}
foreach {inst now} $changed {
  set name [$inst getName]
  if {$name in $used} {
    foreach {pin direction state} $now {
      if {$direction eq "INPUT" && $state in {open undriven}} {
        problem "used spare $name has input $pin $state"
      }
    }
    continue
  }
  if {[dict exists $spare_group $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    problem "$name changed its connections but is not in the spare-cell map"
    continue
  }
  set before [connections [$base findInst $name] $base_drivers]
  foreach {pin direction state} $now {pin_before direction_before state_before} $before {
    if {$state eq $state_before} {
      continue
    }
    set source [lindex [split [lindex $state 0] /] 0]
    if {$direction eq "INPUT" && [llength $state] == 1 && $source in $used} {
      lappend moved "$name/$pin to $state"
    } else {
      problem "$name/$pin changed from '$state_before' to '$state', and is no load moved onto a used spare"
    }
  }
}

# unused spares keep every input on its tie: resets high, the rest low
set left [dict create]
foreach {name group} $spare_group {
  if {$name in $used} {
    continue
  }
  set inst [$eco findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  dict incr left $group
  foreach {pin direction state} [connections $inst $eco_drivers] {
    if {$direction eq "OUTPUT"} {
      if {$state ne "open"} {
        problem "unused spare $name drives from $pin"
      }
      continue
    }
    set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set source [lindex [split [lindex $state 0] /] 0]
    set source_inst [$eco findInst $source]
    if {[llength $state] != 1 || $source_inst eq "NULL" || [[$source_inst getMaster] getName] ne $tie} {
      problem "unused spare $name has input $pin on '$state', not on a $tie"
    }
  }
}

# report
foreach name [lsort $used] {
  set inst [$eco findInst $name]
  puts "used: [dict get $spare_group $name] $name [[$inst getMaster] getName]"
}
foreach item $moved {
  puts "load moved: $item"
}
puts "left by group:"
set line {}
foreach group [lsort [dict keys $group_size]] {
  set count [expr {[dict exists $left $group] ? [dict get $left $group] : 0}]
  lappend line [format "%s %2d/%d" $group $count [dict get $group_size $group]]
  if {[llength $line] == 8} {
    puts "  [join $line {   }]"
    set line {}
  }
}
if {$line ne ""} {
  puts "  [join $line {   }]"
}
set total_left 0
foreach {group count} $left {
  incr total_left $count
}
puts "spares: [llength $used] used, $total_left of [dict size $spare_group] left"

if {[llength $used] == 0} {
  problem "no spare is used"
}
if {[llength $problems] > 0} {
  puts "spares: FAIL [llength $problems] problems"
  exit 1
}
puts "spares: PASS"
