# probe, outside make: the global-route stage's first route on a tree database, with or without
# resistance-aware layer assignment (RESISTANCE_AWARE=1 or 0), to see which of the two gives the
# overflow that the stage's own first route shows (record 070).
# ODB=.../10_cts.odb RESISTANCE_AWARE=0|1 openroad -exit -no_init -threads 6 runs/070/resistance_aware_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 6
read_corners {SS FF}
read_db $::env(ODB)
set block [ord::get_db_block]
# as the global-route stage: loose buffers removed, SDC with the tree, layers, clock rules
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr connected [expr {[$iterm getNet] ne "NULL"}]
    }
  }
  if {!$connected} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set args {-congestion_iterations 10 -allow_congestion -verbose}
if {$::env(RESISTANCE_AWARE)} { lappend args -resistance_aware }
puts "global_route $args"
global_route {*}$args
estimate_parasitics -global_routing
report_corner_slack stdout "first route, resistance_aware $::env(RESISTANCE_AWARE)"
