source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_db [stage_input BARV_ROUTE_ODB $build_dir/11_route.odb]

# fill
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

# every row full
# With legal placement and no overlap, the rows are full exactly when the standard cells cover
# the row area.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set covered [expr {100.0 * $cell_area / $row_area}]
puts [format "finish: cells cover %.3f%% of the rows" $covered]
if {abs($covered - 100.0) > 0.001} {
  error "finish: rows are not full"
}

# port nets
# buffer_ports leaves a port on a new net and gives its old name to the buffer's other side.
# The netlist writer names a port's net after the port, so two nets then carry the port's
# name, and the written netlist assigns an input port from inside (Verilator: ASSIGNIN on
# every buffered input). Each port's net takes the port's name back, and the other net the
# name that the port's net had.
proc name_port_nets {} {
  set block [ord::get_db_block]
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
}
name_port_nets

write_handoff $build_dir/12_finish
