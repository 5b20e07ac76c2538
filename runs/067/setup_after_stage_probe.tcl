# probe, outside make: on a global-route database (ODB, default build/barv/11_groute.odb), the
# worst setup path at SS on global-route and on placement-estimated wires, then one more setup
# repair on global-route wires, to see whether the loss after the stage's setup repair comes from
# wires and whether a second repair recovers it (record 067)
# openroad -exit -no_init -threads 4 runs/067/setup_after_stage_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/barv/11_groute.odb"}]
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
estimate_parasitics -global_routing
report_corner_slack stdout "global-route wires"
report_checks -corner ss -path_delay max -fields {capacitance slew fanout} -digits 1
estimate_parasitics -placement
report_corner_slack stdout "placement-estimated wires"
report_checks -corner ss -path_delay max -through [get_pins {u_lane3.offer_any[1]$_SDFF_PP0_/QN}] -digits 1
estimate_parasitics -global_routing
repair_setup stdout
report_corner_slack stdout "after a second setup repair, global-route wires"
report_checks -corner ss -path_delay max -digits 1 -format end -group_path_count 10
