# trial: the first global route of a tree database (or a second route of a global-route
# database), with the stage's layers and adjustments, then its slack at SS and FF, the 500 worst
# setup endpoints and the worst path to each of the 60 worst, per corner. Record 052.
#   BARV_TRIAL_OUT=dir BARV_CTS_ODB=db BARV_BUILD_DIR=build/barv BARV_THREADS=1 \
#     openroad -exit -no_init -threads 1 runs/052/route_paths.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count
set out $::env(BARV_TRIAL_OUT)
read_corners {SS FF}
read_db [stage_input BARV_CTS_ODB $build_dir/10_cts.odb]
set block [ord::get_db_block]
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
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 10 -allow_congestion -resistance_aware -verbose
set report [open $out/trial.rpt w]
estimate_parasitics -global_routing
report_corner_slack $report "global route"
close $report
write_guides $out/route.guide
write_db $out/11_groute_trial.odb
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 500 -sort_by_slack -format end > $out/ends_$corner.txt
  report_checks -corner $corner -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $out/paths_$corner.txt
}
