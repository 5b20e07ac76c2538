# Extent and mean place of every register group of 20 or more flops in the host and lane units
# of a database (a reading aid for record 052).
#   ODB=build/barv/10_cts.odb openroad -exit -no_init runs/052/register_places.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
array set xs {}; array set ys {}
foreach i [$block getInsts] {
  set n [$i getName]
  if {[regexp {^u_(host\d|lane\d)\.([a-z_]+?)(_reg|\\?\[|$)} $n -> u p]} {
    set m [[$i getMaster] getName]
    if {![string match *DFF* $m] && ![string match SDF* $m]} continue
    set k "$u.$p"
    set b [$i getBBox]
    lappend xs($k) [expr {([$b xMin]+[$b xMax])/2000.0}]; lappend ys($k) [expr {([$b yMin]+[$b yMax])/2000.0}]
  }
}
foreach k [lsort [array names xs]] {
  set x $xs($k); set y $ys($k)
  if {[llength $x] < 20} continue
  puts [format "%-40s n %5d x %5.0f..%5.0f mean %5.0f  y %5.0f..%5.0f mean %5.0f" $k [llength $x] [tcl::mathfunc::min {*}$x] [tcl::mathfunc::max {*}$x] [expr {[tcl::mathop::+ {*}$x]/[llength $x]}] [tcl::mathfunc::min {*}$y] [tcl::mathfunc::max {*}$y] [expr {[tcl::mathop::+ {*}$y]/[llength $y]}]]
}
