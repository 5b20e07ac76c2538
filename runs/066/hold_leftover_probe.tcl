# probe, outside make: on the first route of the tree database (saved once to GR_ODB), hold
# buffers of their own in front of the data pins of the 20 worst hold endpoints (insert_buffer
# -load_pins), as a step after hold repair; it stopped with SIGFPE inside insert_buffer (record 066)
# GR_ODB=... openroad -exit -no_init -threads 4 runs/066/hold_leftover_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
if {[file exists $::env(GR_ODB)]} {
  read_db $::env(GR_ODB)
} else {
  read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/barv/10_cts.odb"}]
}
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
set block [ord::get_db_block]
if {![file exists $::env(GR_ODB)]} {
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
  global_route -congestion_iterations 10 -allow_congestion -resistance_aware
  write_db $::env(GR_ODB)
}
estimate_parasitics -global_routing
report_corner_slack stdout "first route"
report_checks -corner ff -path_delay min -to [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}] -digits 1
report_corner_slack stdout "after bounded hold repair"
set ::leftover_count 20
proc repair_hold_leftovers {channel} {
  set cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count $::leftover_count -endpoint_path_count 1] {
      lappend ends [list [$path_end pin] [$path_end slack]]
    }
    if {![llength $ends]} break
    set count 0
    foreach entry $ends {
      lassign $entry pin slack
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < 30e-12} {
        puts $channel "hold leftovers: [get_full_name $pin] hold [format %.1f [expr {$slack*1e12}]] ps left, setup slack too small"
        continue
      }
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -buffer_name hold_leftover_$added -net_name hold_leftover_net_$added
      incr added
      incr count
    }
    puts $channel "hold leftovers: round $round, [llength $ends] endpoints, $count buffers"
    if {!$count} break
  }
  return $added
}
repair_hold_leftovers stdout
report_corner_slack stdout "after leftovers"
report_checks -corner ff -path_delay min -to [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}] -digits 1
