# RTL_FILES, when set, lists the package first

yosys -import
source flow/kit.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# kit cells, pads and memories stay black boxes
read_liberty -lib $cell_lib(slow)
read_liberty -lib $pad_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}

if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [list rtl/guillemot_pkg.sv]
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/guillemot_pkg.sv"} {
      lappend rtl_files $file
    }
  }
}
read_slang --top guillemot --ignore-assertions {*}$rtl_files
hierarchy -check -top guillemot

# coarse synthesis, flat; the adders' carry units become Kogge-Stone trees in
# the techmap step of the fine pass, which is where -extra-map applies
synth -flatten -top guillemot -run :fine
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr} {t:$_DLATCH*}
synth -top guillemot -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# mapping at the slow corner
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use -dont_use sg13g2_sdf*
opt
setundef -zero

# ABC maps with map -B and sizes for the least delay at the slow corner,
# because it sees no wires. It inserts no buffers, so repair_design buffers
# later with the placement in view. Of the scripts tried, this one left the
# least negative slack after a rough placement.
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
abc -liberty $cell_lib(slow) {*}$dont_use -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# one tie cell each for high and low, copied beside its loads in the
# floorplan (repair_tie_fanout)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $build_dir/synth_check.txt check -mapped
check -assert -mapped
set stat_libs {}
foreach lib $libs(slow) {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
