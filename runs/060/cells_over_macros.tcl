# Counts the standard cells whose origin lies over each macro of a database (ODB), as global
# placement leaves them before legalization. Record 060.
#   ODB=db openroad -exit -no_init runs/060/cells_over_macros.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "%-40s %5d cells %7.1f um2 over the macro" [$macro getName] $count $area]
}
