# Standard-cell area per 2.5 um column of a placed database between X0 and X1, Y0 and Y1 (um),
# split by the host register groups that the names show; a reading aid for record 046.
#   ODB=7_place.odb X0=195 X1=222.5 Y0=2 Y1=59 openroad -exit -no_init runs/046/columns.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 $::env(X0); set x1 $::env(X1); set y0 $::env(Y0); set y1 $::env(Y1); set w 2.5
array set a {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set mn [$m getName]
  if {[string match FILLER* $mn] || [string match TAP* $mn]} continue
  set bb [$inst getBBox]
  set cx [expr {([$bb xMin]+[$bb xMax])/2.0/$dbu}]; set cy [expr {([$bb yMin]+[$bb yMax])/2.0/$dbu}]
  if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
  set c [expr {int(($cx-$x0)/$w)}]
  set n [$inst getName]
  if {[regexp {^u_host\d+\.(completion_slot|output_completion|stage_|check_|input_|skid_|table_)} $n -> k]} {} elseif {[string match *host* $n]} {set k hostother} elseif {[regexp {^_} $n]} {set k comb} else {set k other}
  set ar [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
  if {![info exists a($c,$k)]} {set a($c,$k) 0}
  set a($c,$k) [expr {$a($c,$k)+$ar}]
  if {![info exists a($c,all)]} {set a($c,all) 0}
  set a($c,all) [expr {$a($c,all)+$ar}]
}
set keys {completion_slot output_completion stage_ check_ input_ skid_ table_ hostother comb other}
puts [format "%7s %5s %s" x all $keys]
for {set c 0} {$c < int(($x1-$x0)/$w)} {incr c} {
  set line [format "%7.1f %4.0f%%" [expr {$x0+$c*$w}] [expr {100.0*([info exists a($c,all)]?$a($c,all):0)/($w*($y1-$y0))}]]
  foreach k $keys { append line [format " %5.1f" [expr {[info exists a($c,$k)]?$a($c,$k):0}]] }
  puts $line
}
