# scan flops, SCE on the scan_en pad

source flow/kit.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable from its pad
set port_net [[$block findBTerm scan_en] getNet]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set enable_pin [[$iterm getInst] findITerm p2c]
  }
}
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_pin connect $enable_net
}

# The replacement keeps the instance name, place and connections, because
# the equivalence check matches registers by name.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_flop($master_name)]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_flop($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"
