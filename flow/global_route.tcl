source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_corners {SS FF}
read_db [stage_input BARV_CTS_ODB $build_dir/10_cts.odb]

# buffers that the scan reorder cut loose, removed before the timer sees them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      incr connected [expr {[$iterm getNet] ne "NULL"}]
    }
  }
  if {!$connected} {
    odb::dbInst_destroy $inst
  }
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
set_dont_use $dont_use_cells
set report [open $build_dir/global_route.rpt w]

# layers
# Signals and clocks stay on M7 and below. Clocks start at M5, which has less than half the
# resistance of M2 and M3 and which the tree was estimated on.
set_routing_layers -signal $signal_layers -clock M5-M7
# The placement stages judge congestion at an adjustment of 0.25. Here 0.1 is used, because at
# 0.25 the tree's database overflowed by one or two tracks in about 1,200 gcells, and the router
# then ran its 15 congestion iterations twice, 45 minutes each, without clearing them (run 012).
set_global_routing_layer_adjustment $signal_layers 0.10

# clock rules
# The tree's root nets carry a double-spacing rule. With overflow left after its iterations, the
# global router drops that rule from one such net and runs every iteration again, one net at a
# time: two such rounds took 90 minutes on this design (run 012). The rule is taken off every
# net first, and the clock wires route at the default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts $report "non-default rules taken off $ndr_nets nets"
flush $report

# global route
# Timing was repaired on the tree. What routing moves is left to the ECO stage, which repairs
# on extracted parasitics. Fifteen congestion iterations took 35 minutes on the placed design
# and left 1,417 overflowing gcell edges (run 011), mostly on M2, M4 and M6 beside the middle
# page-table pairs, so more iterations are not worth their time; ten are run here. The route goes on with what
# overflow remains, and the detailed router's violations show where it could not be absorbed.
file delete -force $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack $report "global route"
set overflow 0
if {[file exists $build_dir/route_congestion.rpt]} {
  set channel [open $build_dir/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $report "global route overflow markers $overflow"
flush $report
close $report

# Setup and hold are repaired after detailed routing, in the ECO stage, on extracted wires.
# On global-route wires every repair ran on one thread without a progress line: repair_design
# for 28 minutes in run 012 and hold repair for over 10 minutes in run 015.
write_db $build_dir/11_groute.odb
