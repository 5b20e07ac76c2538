source flow/settings.tcl
source flow/backend.tcl
# The router takes most of the flow's time, and its memory does not follow its thread count
# (record 043: 15.8 GB at four threads and 16.5 GB at eight at the same point), so it runs on
# fourteen of the machine's fifteen cores, pinned like every other stage's count.
set route_thread_count 14
if {[info exists ::env(BARV_THREADS)]} {
  set route_thread_count $::env(BARV_THREADS)
}
set_thread_count $route_thread_count

read_corners {SS FF}
read_db [stage_input BARV_GROUTE_ODB $build_dir/11_groute.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $build_dir/route.rpt w]

# antennas
# The kit's LEF states no antenna rules and no diode cell, so the check finds nothing today.
# It still runs, and a violation would stop here because there is no diode to repair it with.
if {[check_antennas -report_file $build_dir/antenna_global.rpt]} {
  repair_antennas
  check_placement
}

# detailed route
# The router runs to its own bound. A route that was stopped after two iterations (run 015)
# left 267,468 markers and could not be signed off.
# BARV_DRT_END_ITER bounds the iterations for a trial outside make only: make never sets it,
# and a database routed with it is a trial, recorded as such in runs/.
set end_iter_args {}
if {[info exists ::env(BARV_DRT_END_ITER)] && $::env(BARV_DRT_END_ITER) ne ""} {
  set end_iter_args [list -droute_end_iter $::env(BARV_DRT_END_ITER)]
  puts "trial: detailed route bounded at iteration $::env(BARV_DRT_END_ITER)"
}
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$end_iter_args
check_antennas -report_file $build_dir/antenna.rpt

write_db $build_dir/11_route.odb

# figures
# The router prints the wire length per layer in route.log. The violation count is read back
# from its report here.
set drc_count 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $report [format "drc %d" $drc_count]
close $report
