# probe, outside make: the ECO stage's hold-leftover step on a tree database (ODB), with the
# threshold raised to 12 ps so that it finds endpoints on estimated wires (record 067)
# ODB=build/t086/10_cts.odb openroad -exit -no_init -threads 2 runs/067/hold_leftover_step.tcl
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
set block [ord::get_db_block]
set report stdout
set p [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}]
puts "slack_max property: [get_property $p slack_max] slack_min: [get_property $p slack_min]"
set leftover_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
set leftovers 0
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  # Path ends refer to the timing graph, which each buffer changes, so they are read first.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 12 -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [list [$path_end pin] [$path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set setup ""
    foreach setup_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
      set setup [$setup_end slack]
    }
    if {[$pin is_top_level_port] || $setup eq "" || $setup < 30e-12} {
      puts $report [format "hold leftover %s: %.1f ps, a port or setup slack too small" [get_full_name $pin] [expr {$slack * 1e12}]]
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell $leftover_cell -load_pins [list $pin] -buffer_name hold_leftover_$leftovers \
      -net_name hold_leftover_net_$leftovers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr leftovers
    incr added
  }
  puts "round $round added $added"
  if {!$added} break
}
puts $report "hold leftover buffers: $leftovers"
