# The ECO database with input A of one unused spare (spare_g000_nand2_0)
# taken off its tie cell and left floating.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ECO_DB)
set block [[$db getChip] getBlock]

set inst [$block findInst spare_g000_nand2_0]
if {$inst eq "NULL"} {
  error "no spare cell spare_g000_nand2_0"
}
set iterm [$inst findITerm A]
if {[$iterm getNet] eq "NULL"} {
  error "spare_g000_nand2_0/A is open already"
}
$inst setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1

odb::write_db $db $::env(BAD_DB)
puts "spare_g000_nand2_0/A left floating in $::env(BAD_DB)"
