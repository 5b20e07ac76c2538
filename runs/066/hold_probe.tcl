# probe, outside make: the first route of the tree database (as the global-route stage), the hold
# path into u_clock_control.host_request_seen[0] at FF, then hold repair with -max_passes 60
# openroad -exit -no_init -threads 4 runs/066/hold_probe.tcl  (ODB= the tree database)
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/barv/10_cts.odb"}]
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
set block [ord::get_db_block]
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
global_route -congestion_iterations 10 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
set ep [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}]
report_checks -corner ff -path_delay min -to $ep -format full_clock_expanded -digits 1 -fields {cap fanout slew}
report_checks -corner ss -path_delay max -to $ep -digits 1
catch {puts "port nets: [get_full_name [get_nets -of_objects [get_pins port_buffer_host_req_valid_0_/A]]] [get_full_name [get_nets -of_objects [get_pins port_buffer_host_req_valid_0_/Y]]]"}
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_passes 60 -verbose
report_checks -corner ff -path_delay min -to $ep -format full_clock_expanded -digits 1 -fields {cap fanout slew}
report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
