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

write_handoff $build_dir/12_finish
