# Each stage after placement reads the database of the stage before, unless the environment
# names another one for a trial.
proc stage_input {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# Both corners in one session, for repair. Views are written one corner a session.
proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $::macro_libs] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# The platform leaves M8 and M9 without resistance, which stops any drop analysis, and its
# clock estimate of 51 ohm/um is far above the M5 that the clock routes on.
# Its wire capacitance is low against the extraction of a routed block. On the first detailed
# route (run 090) the signal nets' extracted wire capacitance was 8% above the global-route
# estimate in total, and per um of routed length 12 to 40% above the kit's figure on M4, M6 and
# M7, the layers that resistance-aware assignment gives long nets. The same database read
# -149.1 ps at SS on global-route wires and -284.1 ps extracted. With the capacitance below,
# fitted by least squares to its 138,589 extracted signal nets, the global-route estimate reads
# -267.2 ps (runs 091 and 094, record 068). Resistance stays the kit's, read from its file:
# set_layer_rc given a capacitance alone takes the layer's resistance to zero.
set fitted_wire_cap {M2 0.1933 M3 0.1586 M4 0.2283 M5 0.1867 M6 0.2183 M7 0.2055}
# Placement estimates (placement, tree, and the tree stage's repair) follow Steiner lengths, and
# the global route is longer. On run 085's global route, nets of 20 um and more carried 1.24
# times the capacitance that the placement estimate gave them, and clock nets 1.35 times, so
# placement read -147.4 ps (TNS -7.2 ns) where the route read -267.0 ps (TNS -234.6 ns) (run
# 098). The placement estimate takes those factors, so that the repairs ahead of the route see
# the loads that the route will give.
set fitted_signal_cap [expr {0.1988 * 1.24}]
set fitted_clock_cap [expr {0.1867 * 1.35}]

proc set_parasitics_model {} {
  source $::rc_file
  set channel [open $::rc_file]
  set text [read $channel]
  close $channel
  foreach {layer capacitance} $::fitted_wire_cap {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+)" $text -> resistance]} {
      error "set_parasitics_model: no resistance for $layer in $::rc_file"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+)} $text -> resistance]} {
    error "set_parasitics_model: no signal wire resistance in $::rc_file"
  }
  set_wire_rc -signal -resistance $resistance -capacitance $::fitted_signal_cap
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+)} $text -> clock_resistance]} {
    error "set_parasitics_model: no resistance for M5 in $::rc_file"
  }
  set_wire_rc -clock -resistance $clock_resistance -capacitance $::fitted_clock_cap
}

# Repair sees the paths of every mode at once. Case analysis on the test pins is taken off
# again after each read of the SDC, so that BIST inputs and shift paths get repaired too,
# since sign-off times each mode with its own constants.
proc free_test_pins {} {
  unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
}

# Worst setup slack, setup TNS and worst hold slack per corner, in ps.
proc corner_slack {} {
  set figures {}
  foreach corner [get_scenes] {
    set scene [sta::find_scene $corner]
    dict set figures $corner [list \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $figures
}

proc report_corner_slack {channel label} {
  dict for {corner figures} [corner_slack] {
    lassign $figures wns tns hold
    set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $corner $wns $tns $hold]
    puts $line
    puts $channel $line
  }
  flush $channel
}

# Setup repair at every stage that has new wires. A pass over 17,000 violating endpoints once
# ran for an hour without a result (run 103), so the count is written ahead of it.
proc repair_setup {channel} {
  set violations [sta::endpoint_violation_count max]
  puts $channel "setup repair on $violations violating endpoints"
  flush $channel
  set offered [setup_only_cells]
  unset_dont_use $offered
  repair_timing -setup -max_utilization 80
  set_dont_use $offered
}

# The SLVT cells that setup repair may use, which excludes those on the general don't-use list.
proc setup_only_cells {} {
  set cells {}
  foreach cell [get_lib_cells $::repair_only_cells] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend cells $cell
    }
  }
  return $cells
}

# The database with its DEF and netlist. The abstract is written in a session of its own.
# Fill, taps and decaps are physical only and stay out of the netlist.
proc write_handoff {stem} {
  write_db $stem.odb
  write_def $stem.def
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $stem.v
}

# netlist walks
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_port {term} {
  return [string match "*dbBTerm*" $term]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_iterms $inst]] == 1} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      break
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}
