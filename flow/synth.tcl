source flow/settings.tcl
yosys -import
file mkdir $build_dir

# libraries
set std_libs [corner_libs SS $synth_flavors]
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib $lib
}

# rtl
set include_args {}
foreach dir [design_files inc] {
  lappend include_args -I$dir
}
foreach file [design_files files] {
  read_verilog -defer -sv {*}$include_args $file
}
hierarchy -check -top $design

# awake copies
# keep on a reg keeps its wire but not its flop, and opt_merge folds every copy of a host's
# awake state into one flop that feeds the four request arbiters and the host slice from one
# place. keep on the flops holds each copy, so that the placer can put it beside its readers.
yosys proc
setattr -set keep 1 $design/w:*awake_copy*awake_q {%ci1:+$dff[Q]} "$design/t:\$dff" %i

# hierarchical pass for the per-module counts
synth -top $design -noabc
tee -o $build_dir/synth_stat.txt stat -top $design

# The synchronizer and clock-gate wrappers must come through flattening and optimization unchanged.
foreach module $keep_modules {
  setattr -set keep 1 $module/c:*
}

# Flops are named after the wire they drive while the hierarchy still stands, so that a flop
# keeps its unit's path (u_host3.slot_data[5]) and not the name of a top-level wire.
splitnets
yosys rename -wire t:*DFF*

# flatten
flatten
opt_clean -purge

# flops
set flop_args {}
foreach cell [concat $dont_use_cells $flop_dont_use] {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $std_libs *SEQ*] {*}$flop_args
opt

# logic
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
set abc_args {}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
abc -D $clock_period {*}$liberty_args {*}$abc_args
opt_clean -purge

# ties and buffers
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check

# netlist
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -a $build_dir/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
