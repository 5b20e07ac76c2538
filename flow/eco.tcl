source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

set input [stage_input BARV_FINISH_STEM $build_dir/12_finish]
read_corners {SS FF}
read_db $input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins

# The SPEF goes in after the SDC, since a port load set later is timed wrongly until the SPEF
# is read again.
foreach corner {ss ff} {
  read_spef -corner $corner $input.$corner.spef
}
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells
# The routes of the stage keep to the layers and capacity reductions of the flow, like every
# other route.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
source flow/port_clock.tcl
set report [open $build_dir/eco.rpt w]
report_corner_slack $report "before"

# The stage edits only a database that misses timing or has a port register off its clock's
# mean by more than the port-clock pass allows. A clean one is handed on as it is.
set violations 0
dict for {corner figures} [corner_slack] {
  lassign $figures wns tns hold
  if {$wns < 0 || $hold < 0} {
    incr violations
  }
}
lassign [port_clock_arrivals] by_root by_register
set port_offenders [llength [port_clock_offenders [port_clock_registers] $by_root $by_register $port_clock_limit]]
puts $report "port registers over $port_clock_limit ps from their clock's mean at SS: $port_offenders"
incr violations $port_offenders
if {!$violations} {
  puts $report "no violations, no edits"
  close $report
  write_db $build_dir/13_eco.odb
  exit
}

# snapshot
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# A net's pins by name, so that a net whose pins changed at the same count is seen too.
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
remove_fillers
global_route -start_incremental
repair_port_clocks $report

# setup by sizing
# A net that repair builds or rewires has no extracted parasitics, and none can be estimated
# beside the SPEF: with the SPEF alone every buffering move failed (EST-0027, run 092), and
# with a placement estimate under it, buffering stopped the tool on the guides of the routed
# database (RSZ-0074, run 100). Sizing keeps every net and its extracted wire, so setup is
# repaired by cell size and threshold voltage only.
puts $report "setup repair by sizing on [sta::endpoint_violation_count max] violating endpoints"
flush $report
set offered [setup_only_cells]
unset_dont_use $offered
repair_timing -setup -max_utilization 80 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
set_dont_use $offered

# hold
# one round over the endpoints short of the margin, as in the global-route stage
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_passes 200 -verbose

# hold leftovers
# The repair left u_clock_control.host_request_seen[0] at -22.1 ps at FF in run 081, on a path
# from its input port. A buffer of its own beside each data pin that still misses hold, where
# setup has 30 ps to spare, adds about 13 ps (run 087, on the tree of run 086). Without a
# location, insert_buffer stopped the tool with signal 8 in a session that had run no
# legalization (record 066), so each buffer is placed at its register.
set leftover_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
set leftovers 0
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  # Path ends refer to the timing graph, which each buffer changes, so they are read first.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [list [$path_end pin] [$path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set setup ""
    foreach setup_end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
      set setup [$setup_end slack]
    }
    if {[$pin is_top_level_port] || $setup eq "" || $setup < 30e-12} {
      puts $report [format "hold leftover %s: %.1f ps, a port or setup slack too small" [get_full_name $pin] [expr {$slack * 1e12}]]
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell $leftover_cell -load_pins [list $pin] -buffer_name hold_leftover_$leftovers \
      -net_name hold_leftover_net_$leftovers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr leftovers
    incr added
  }
  if {!$added} {
    break
  }
}
puts $report "hold leftover buffers: $leftovers"

# placement of the new and resized cells
# Unchanged cells are locked, so that only new and resized ones move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
# Unchanged nets keep their extracted parasitics and new nets have no wire, so this is the
# repair's own figure. The views of the final database measure the result. After the
# incremental route a global-route estimate covers only the rerouted nets, and read +15.6 ps
# at SS on a database that misses by 306 ps (run 111).
report_corner_slack $report "after repair, extracted wires of unchanged nets"

# wires of touched nets
# Any net with a pin on a new, resized or moved cell, or whose pins changed, loses its wire and
# is routed again, and so does every net that the clock balance names.
set touched [dict create]
foreach net $port_clock_touched {
  dict set touched [$net getName] $net
}
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt \
  -congestion_iterations 10 -allow_congestion -resistance_aware -verbose

close $report

# The detailed route runs in a session of its own. In this one, with the timer and both
# corners' parasitics loaded, it held 36.7 GB and about 28 GB of swap (run 092).
write_db $build_dir/13_eco.odb
