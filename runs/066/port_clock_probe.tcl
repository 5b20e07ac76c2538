# probe, outside make: the clock balance of flow/port_clock.tcl on a global-route database,
# judged on global-route wires before and after an incremental route of the changed nets
# ODB=build/barv/11_groute.odb openroad -exit -no_init -threads 4 runs/066/port_clock_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
estimate_parasitics -global_routing
source flow/port_clock.tcl
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
report_corner_slack stdout "gr before"
global_route -start_incremental
repair_port_clocks stdout
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
set registers [port_clock_registers]
lassign [port_clock_arrivals] by_root by_register
port_clock_summary stdout "gr after" $registers $by_root $by_register
report_corner_slack stdout "gr after"
set offenders [port_clock_offenders $registers $by_root $by_register 30.0]
foreach o [lrange [lsort -real -index 0 $offenders] 0 10] { puts "after offender [format %.1f [lindex $o 0]] [[lindex $o 1] getName] [[[lindex $o 2] getNet] getName]" }
foreach o [lrange [lsort -real -decreasing -index 0 $offenders] 0 10] { puts "after offender [format %.1f [lindex $o 0]] [[lindex $o 1] getName] [[[lindex $o 2] getNet] getName]" }
