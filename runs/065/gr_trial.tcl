# trial: first route of a tree database outside make, with the router arguments of TRIAL_ARGS
source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_corners {SS FF}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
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
set out $::env(TRIAL_OUT)
set start [clock seconds]
global_route -congestion_report_file $out/congestion.rpt {*}$::env(TRIAL_ARGS) -allow_congestion -verbose
puts "trial route seconds [expr {[clock seconds] - $start}]"
estimate_parasitics -global_routing
set report [open $out/trial.rpt w]
report_corner_slack $report "trial route"
close $report
if {[info exists ::env(TRIAL_WRITE)]} {
  write_db $::env(TRIAL_WRITE)
}
