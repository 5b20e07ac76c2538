# probe, outside make: the first global route of a tree database, then the ungated registers'
# delay chain shortened one buffer at a time, with slack and branch arrivals after each, to see
# what a balance of the ungated branch on global-route wires gains (record 069)
# ODB=build/barv/10_cts.odb OUT=... openroad -exit -no_init -threads 4 runs/069/ungated_balance_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
read_db $::env(ODB)
set block [ord::get_db_block]

# as the global-route stage: loose scan buffers, clock rules, layers
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# mean SS clock arrival of the ungated registers and of the gated ones
proc branch_means {} {
  sta::worst_slack_cmd max
  set ungated {}
  set gated {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [sta::get_name [$pin port]]]
    set net [$iterm getNet]
    set behind_gate 0
    set root ""
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      if {[is_port $driver]} { set root [$driver getName]; break }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} { set behind_gate 1; break }
      set net [[lindex [input_iterms $cell] 0] getNet]
    }
    if {$root ne "core_clk" && !$behind_gate} continue
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ ss } [$path tag]]} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest eq ""} continue
    if {$behind_gate} { lappend gated $latest } else { lappend ungated $latest }
  }
  return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] [llength $ungated] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [llength $gated]]
}

proc report_step {label} {
  report_corner_slack stdout $label
  lassign [branch_means] ungated ungated_count gated gated_count
  puts [format "%s ungated mean %.1f ps (%d registers), gated mean %.1f ps (%d)" $label $ungated $ungated_count $gated $gated_count]
  report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
}

global_route -congestion_iterations 10 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
report_step "first route"

# the delay chain above the ungated registers' tree: single-load buffers up from its root buffer
set chain {}
set net [[[$block findInst clkbuf_regs_0_core_clk] findITerm A] getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq "" || [is_port $driver]} break
  set cell [$driver getInst]
  if {![string match delaybuf_* [$cell getName]] || [llength [$net getITerms]] != 2} break
  lappend chain $cell
  set net [[lindex [input_iterms $cell] 0] getNet]
}
puts "ungated delay chain: [llength $chain] buffers: [lmap cell $chain {$cell getName}]"

# take one buffer off at a time, the one nearest the tree first
foreach cell [lrange $chain 0 2] {
  global_route -start_incremental
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set name [$cell getName]
  odb::dbInst_destroy $cell
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  odb::dbNet_destroy $output_net
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -resistance_aware
  estimate_parasitics -global_routing
  report_step "without $name"
}
