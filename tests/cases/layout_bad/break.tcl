# A database with a fault for every item of the layout check: a blockage
# that lifts utilization out of its band, the band B clock pad swapped
# with the SPI clock pad, a front-end pad swapped with scan_en, one south
# VSS pad gone, the spare groups of a
# stretch of channel 1 deleted, and single groups with a spare in use, an
# untied input, no flops, a flop held in reset, a stray cell and a gate on
# an output port's net.
source flow/lib.tcl

if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_db $::env(BUILD_DIR)/6_final.odb
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

# 600 x 420 um hard blockage in channel 2
odb::dbBlockage_create $block [dbu [expr {$x0 + 600}]] [dbu [expr {$y0 + 890}]] \
  [dbu [expr {$x0 + 1200}]] [dbu [expr {$y0 + 1310}]]

# rf_b_clk (west) and spi_sck (north) change places, and so do fe_en_a
# and scan_en on the south side
foreach {first second} {rf_b_clk spi_sck fe_en_a scan_en} {
  set one [pad_of_port $first]
  set other [pad_of_port $second]
  set one_place [list {*}[$one getLocation] [$one getOrient]]
  set other_place [list {*}[$other getLocation] [$other getOrient]]
  foreach pad [list $one $other] place [list $other_place $one_place] {
    $pad setPlacementStatus PLACED
    $pad setOrient [lindex $place 2]
    $pad setLocation [lindex $place 0] [lindex $place 1]
    $pad setPlacementStatus FIRM
  }
}

# a south core VSS pad removed
foreach inst [pads_of_master sg13g2_IOPadVss] {
  if {[pad_side $inst] eq "south"} {
    odb::dbInst_destroy $inst
    break
  }
}

# every spare group in channel 1 between 60 and 500 um from the west edge
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set removed {}
dict for {group members} $groups {
  set box [[lindex $members 0] getBBox]
  set x [expr {[um [$box xMin]] - $x0}]
  set y [expr {[um [$box yMin]] - $y0}]
  if {$x > 60 && $x < 500 && $y > 200 && $y < 400} {
    foreach inst $members {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    lappend removed $group
    dict unset groups $group
  }
}
if {[llength $removed] == 0} {
  error "no spare group found in channel 1"
}
lassign [lsort [dict keys $groups]] used untied flopless reset stray

# a buffer that drives an inverter, whose input is taken off its tie cell
set inverter [spare spare_${used}_inv_0]
set net [odb::dbNet_create $block spare_${used}_eco]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
[[spare spare_${used}_buf_0] findITerm X] connect $net

# an input left open
[[spare spare_${untied}_nand2_0] findITerm B] disconnect

# a group without flops
foreach inst [dict get $groups $flopless] {
  if {[$inst findITerm CLK] ne "NULL"} {
    odb::dbInst_destroy $inst
  }
}

# a flop reset through the group's low tie
set flop [spare spare_${reset}_dfrbpq_0]
set low [[[spare spare_${reset}_tielo_0] findITerm L_LO] getNet]
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $low

# a core gate loading the irq port's net
[[spare spare_${stray}_inv_1] findITerm A] disconnect
[[spare spare_${stray}_inv_1] findITerm A] connect [[$block findBTerm irq] getNet]

# one gate 120 um away from its group
set gate [spare spare_${stray}_nor2_0]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + [dbu 120]}] $y

write_db $::env(BUILD_DIR)/layout_bad.odb
puts "layout_bad: removed groups [join $removed], faults in $used $untied $flopless $reset $stray"
