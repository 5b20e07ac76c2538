source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_db [stage_input BARV_ECO_ODB $build_dir/13_eco.odb]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets without wires
# The ECO stage takes the wires off every net that it touched. A database that it did not edit
# has none, and goes on without a route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco route: nets without wires $unrouted"

if {$unrouted} {
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 24 -verbose 1

  # The legalizer fills each gap with fillers of the flavour beside it, so every flavour that
  # the netlist uses has its fillers here: with LVT fillers alone it stopped at the first SLVT
  # cell that setup repair had placed (DPL-0050).
  set fillers {}
  foreach vt $vt_flavors {
    set tag [string map {VT {}} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement
  global_connect
}

# port nets (as in the finish stage; repair may buffer a port again)
# buffer_ports leaves a port on a new net and gives its old name to the buffer's other side.
# The netlist writer names a port's net after the port, so two nets then carry the port's
# name, and the written netlist assigns an input port from inside (Verilator: ASSIGNIN on
# every buffered input). Each port's net takes the port's name back, and the other net the
# name that the port's net had.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  if {[llength [$net getBTerms]] != 1} {
    error "port nets: [$net getName] carries [llength [$net getBTerms]] ports"
  }
  set old [$net getName]
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "${old}_port_swap"
  }
  $net rename $name
  if {$other ne "NULL"} {
    $other rename $old
  }
  incr renamed
}
puts "port nets renamed: $renamed"

write_handoff $build_dir/final
