# Synthesis of pwe_fpga_top
yosys -import

set build $::env(BUILD)
set files {}
set list [open rtl/files_fpga.f]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend files $line }
}
close $list

# read the design with the device's primitives as black boxes
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -v flow/ecp5_io_cells.sv {*}$files --top pwe_fpga_top

# map to the device
# Keep the three SRAM reset synchronizers apart. They share their input, so
# opt_merge would make one of them, and the floorplan binds each to its
# controller's edge.
synth_ecp5 -nowidelut -top pwe_fpga_top -run begin:coarse
yosys proc
yosys flatten
yosys setattr -set keep 1 c:*device_reset*
synth_ecp5 -nowidelut -top pwe_fpga_top -run coarse: -json $build/synth/pwe_fpga_top.json

# report
tee -o $build/synth/utilization.txt stat
