# trial: each lane's completion backlog and offer registers held in a region in the middle of the die
read_db /work/main/build/barv/6_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {0 {95 122} 1 {122 147} 2 {147 172} 3 {172 199}}
foreach {lane span} $spans {
  lassign $span x0 x1
  set region [odb::dbRegion_create $block lane_offer$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0*$dbu)}] [expr {round(62*$dbu)}] [expr {round($x1*$dbu)}] [expr {round(82*$dbu)}]
  set group [odb::dbGroup_create $region lane_offer$lane]
  set n 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane$lane\\.(backlog|offer)\\\\?\\\[" [$inst getName]]} { $group addInst $inst; incr n }
  }
  puts "lane $lane: $n registers in x $x0-$x1 y 62-82"
}
write_db /var/cache/trials/lr050/6_scan.odb
