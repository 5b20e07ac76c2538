# trial: pull each lane's completion backlog and offer registers toward a point mid-die during
# global placement, by a temporary two-pin net from each register's scan input (unused until the
# stitch stage) to a temporary block pin placed at the point.
#   env: T_IN (6_scan.odb), T_OUT, T_PATTERN (backlog|offer), T_XS (4 x in um), T_Y (um)
read_db $::env(T_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs $::env(T_XS)
set y [expr {round($::env(T_Y) * $dbu)}]
set layer [[[ord::get_db] getTech] findLayer M4]
set n 0
foreach inst [$block getInsts] {
  if {![regexp "^u_lane(\\d)\\.($::env(T_PATTERN))\\\\?\\\[" [$inst getName] -> lane]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL"} { error "no SI on [$inst getName]" }
  $si disconnect
  set net [odb::dbNet_create $block anchor_net_$n]
  $si connect $net
  set bterm [odb::dbBTerm_create $net anchor_pin_$n]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {round([lindex $xs $lane] * $dbu)}]
  odb::dbBox_create $bpin $layer [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
  $bpin setPlacementStatus PLACED
  incr n
}
puts "anchors: $n"
write_db $::env(T_OUT)
