# probe, outside make: the worst setup path into host 0's gate-enable register and the hold path
# into u_clock_control.host_request_seen[0], on the tree database with placement-estimated wires
# openroad -exit -no_init -threads 4 runs/066/gate_enable_path.tcl
source flow/settings.tcl
source flow/backend.tcl
read_corners {SS FF}
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/barv/10_cts.odb"}]
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
estimate_parasitics -placement
report_checks -corner ss -path_delay max -to [get_pins -hierarchical {u_clock_control.host_gate[0].enable*/D}] -format full_clock_expanded -digits 1 -fields {cap fanout slew}
report_checks -corner ff -path_delay min -to [get_pins {u_clock_control.host_request_seen[0]$_DFF_P_/D}] -format full_clock_expanded -digits 1 -fields {cap fanout slew}
