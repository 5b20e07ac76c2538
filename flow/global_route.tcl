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
set_dont_use $repair_only_cells
set report [open $build_dir/global_route.rpt w]

# Mean register clock arrival per branch at SS, in ps, so that the report shows how far the
# branches of the tree move apart on global-route wires. The tree stage balances them on estimated
# wires. A branch is the clock gate that a register's clock passes, or the clock port where none.
proc branch_head {net} {
  global branch_heads
  set name [$net getName]
  if {![info exists branch_heads($name)]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set branch_heads($name) none
    } elseif {[is_port $driver]} {
      set branch_heads($name) [$driver getName]
    } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set branch_heads($name) [[$driver getInst] getName]
    } else {
      set branch_heads($name) [branch_head [[lindex [input_iterms [$driver getInst]] 0] getNet]]
    }
  }
  return $branch_heads($name)
}

# Latest SS clock arrival of each register by branch, as a dict of branch to arrivals.
proc branch_arrivals {} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [branch_head [[$inst findITerm [sta::get_name [$pin port]]] getNet]]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ ss } [$path tag]]} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict lappend groups $group $latest
    }
  }
  return $groups
}

proc report_branches {channel label} {
  set groups [branch_arrivals]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $channel [format "%s clock arrival ss %-20s n %5d min %6.1f mean %6.1f max %6.1f" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
  }
  flush $channel
}

# Mean SS arrival of the registers on core_clk without a gate, and of those behind a gate.
proc ungated_and_gated_means {} {
  set ungated {}
  set gated {}
  dict for {group values} [branch_arrivals] {
    if {$group eq "core_clk"} {
      lappend ungated {*}$values
    } elseif {$group ni {cfg_clk none}} {
      lappend gated {*}$values
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$ungated] / double([llength $ungated])}] \
    [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated])}]]
}

# layers
# Signals and clocks stay on M7 and below. Clocks start at M4, whose resistance per micron is
# that of M5 and half of M2's. With clocks held to M5 to M7, M6 was their only horizontal layer
# and overflowed 1,123 gcell edges, against 486 with M4 added (run 027).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments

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
# Fifteen congestion iterations took 35 minutes on an earlier placement and left 1,417
# overflowing gcell edges (run 011), so ten are run. With overflow left the route still goes
# on, and the report gives the count: detailed routing starts only where it is zero.
# Layer assignment is resistance-aware, so that long critical nets go to the upper layers: the
# kit gives M2 46 ohm/um and M6 12, and the die-crossing offer nets laid low were the worst
# paths. It gained 101 ps at SS on run 035's tree at the same congestion (run 037). Every
# route of the stage takes it, the incremental ones too.
file delete -force $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing
report_corner_slack $report "global route"
report_branches $report "global route"
# The worst paths of each route, read by class before the next run. The stage's report alone gave
# slack figures, and run 049's paths after repair were read only by a second route (record 052).
proc report_route_paths {file label} {
  set channel [open $file a]
  puts $channel "== $label: setup at SS, worst path to each of the 60 worst endpoints"
  close $channel
  report_checks -corner ss -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  set channel [open $file a]
  puts $channel "== $label: hold at FF, worst path to each of the 20 worst endpoints"
  close $channel
  report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
}
file delete -force $build_dir/global_route_paths.rpt
report_route_paths $build_dir/global_route_paths.rpt "first route"

# ungated branch
# The tree stage balances the ungated registers (sequencer, clock control, awake copies, BIST
# controllers) against the gated branches on estimated wires, and they spread over the die. On
# run 099's first route they arrived 43.6 ps after the gated registers' mean at SS; two buffers
# of their delay chain taken off took TNS at SS from -422.2 to -327.2 ns and hold from -62.4 to
# -25.0 ps (runs 112 and 113). Taken off here, over the global-route estimate, the edits left
# nets marked invalid that no estimate clears, and repair_design stopped with EST-0104 (run
# 113), so the stage only reports the two means.
lassign [ungated_and_gated_means] ungated gated
puts $report [format "ungated branch %.1f ps, gated branches %.1f ps" $ungated $gated]
flush $report

# repair on global-route wires
# The wires of the route are longer than the placement's estimate, and the repairs of the tree
# stage do not see them. Slew and load first, then setup and hold, each followed by
# legalization and an incremental route of the nets that moved.
# An incremental route takes the global router's defaults unless it is told otherwise: fifty
# congestion iterations, and an error where overflow is left. With overflow left, it printed
# nothing for 29 minutes and was stopped (run 035). It gets the first route's iterations and
# leave to end with overflow, whose count the report gives.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
file delete -force $build_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing
repair_setup $report
# Hold repair prints its passes: over 79 minutes it printed nothing and could not be judged (run 036).
# The repair counts each endpoint it visits as a pass and checks its bound only after a round
# over every endpoint short of the margin, so 200 passes end it after its first round (run 081
# had 1,368 endpoints in that round). What is left goes to the ECO stage's hold repair on
# extracted wires.
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_passes 200 -verbose
global_route -start_incremental
detailed_placement
file delete -force $build_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -resistance_aware -verbose
check_placement
global_connect
estimate_parasitics -global_routing
report_corner_slack $report "after repair"
report_branches $report "after repair"
report_route_paths $build_dir/global_route_paths.rpt "after repair"

set overflow 0
if {[file exists $build_dir/route_congestion.rpt]} {
  set channel [open $build_dir/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $report "global route overflow markers $overflow"
flush $report
close $report

write_db $build_dir/11_groute.odb
