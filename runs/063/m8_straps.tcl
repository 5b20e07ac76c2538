# trial: the M8 straps of each supply net, lower edge over the core (record 063)
#   ODB=db openroad -exit -no_init runs/063/m8_straps.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach n {VDD VSS} {
  set ys {}
  foreach sw [[$block findNet $n] getSWires] {
    foreach b [$sw getWires] {
      if {![$b isVia] && [[$b getTechLayer] getName] eq "M8"} { lappend ys [format %.3f [expr {([$b yMin]-[$core yMin])/1000.0}]] }
    }
  }
  puts "M8 $n [lsort -real $ys]"
}
