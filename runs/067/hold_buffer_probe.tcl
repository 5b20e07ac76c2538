# probe, outside make: on a tree database (ODB), a buffer of its own in front of the data pin of
# host_request_seen[0] after a legalization (MODE=dpl) or placed at its register (MODE=loc);
# both ran without a crash on run 086's tree (record 067)
# MODE=loc ODB=build/t086/10_cts.odb openroad -exit -no_init -threads 2 runs/067/hold_buffer_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 2
read_corners {SS FF}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
estimate_parasitics -placement
set pin [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}]
report_checks -corner ff -path_delay min -to $pin -digits 1 -format end
if {$::env(MODE) eq "dpl"} { detailed_placement; puts "detailed_placement done" }
set cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set net [get_nets -of_objects $pin]
set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
set loc [$inst getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set args {}
if {$::env(MODE) eq "loc"} { set args [list -location [list [expr {[lindex $loc 0]/double($dbu)}] [expr {[lindex $loc 1]/double($dbu)}]]] }
insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -buffer_name hold_probe_0 -net_name hold_probe_net_0 {*}$args
puts "insert_buffer done"
estimate_parasitics -placement
report_checks -corner ff -path_delay min -to $pin -digits 1 -format end
