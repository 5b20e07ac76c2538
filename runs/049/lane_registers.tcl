# Extent and mean place of each lane's completion backlog, offer and c0 read-data registers in a
# database; a reading aid for record 049.
#   ODB=build/barv/10_cts.odb openroad -exit -no_init runs/049/lane_registers.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
foreach l {0 1 2 3} {
  foreach p {backlog offer c0_read_data} {
    set xs {}; set ys {}
    foreach i [$block getInsts] {
      if {![regexp "^u_lane$l\\.$p\\\\?\\\[" [$i getName]]} continue
      set b [$i getBBox]; lappend xs [expr {([$b xMin]+[$b xMax])/2000.0}]; lappend ys [expr {([$b yMin]+[$b yMax])/2000.0}]
    }
    if {[llength $xs]} { puts [format "lane %d %-14s n %4d x %.0f..%.0f mean %.0f  y %.0f..%.0f mean %.0f" $l $p [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathop::+ {*}$xs]/[llength $xs]}] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [expr {[tcl::mathop::+ {*}$ys]/[llength $ys]}]] }
  }
}
