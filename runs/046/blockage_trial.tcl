# trial: partial placement blockage (max density from BLK_DENSITY) in a 3 um strip beside each page table's pin keep-out
read_db /var/cache/trials/pins046/6_scan.odb
set block [ord::get_db_block]
set halo 5.0; set strip 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_host(\d+)\.u_page_table} [$inst getName] -> h]} continue
  set b [$inst getBBox]
  set x0 [expr {[$b xMin]/1000.0}]; set x1 [expr {[$b xMax]/1000.0}]; set y0 [expr {[$b yMin]/1000.0}]; set y1 [expr {[$b yMax]/1000.0}]
  if {[$inst getOrient] eq "MY"} { set bx0 [expr {$x1+$halo}]; set bx1 [expr {$bx0+$strip}] } else { set bx1 [expr {$x0-$halo}]; set bx0 [expr {$bx1-$strip}] }
  create_blockage -region [list $bx0 $y0 $bx1 $y1] -max_density $::env(BLK_DENSITY)
  puts "host $h strip $bx0 $bx1 y $y0 $y1"
}
write_db /var/cache/trials/blk046/6_scan.odb
