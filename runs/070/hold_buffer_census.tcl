# probe, outside make: where the tree stage's hold buffers go. Each buffer whose name starts
# with "hold" is followed down its chain to the first load that is not such a buffer, and the
# count is kept by that load's pin name and by the first two levels of its instance name.
# ODB=build/barv/10_cts.odb openroad -exit -no_init runs/070/hold_buffer_census.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set total 0
array set by_pin {}
array set by_unit {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL"} { incr by_pin(unconnected); continue }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} continue
    set pin [[$iterm getMTerm] getName]
    incr by_pin($pin)
    set name [string map {\\ ""} [$load getName]]
    regsub {\$.*$} $name {} name
    set parts [split $name .]
    regsub {\[[0-9]+\]$} [lindex $parts end] {} last
    set unit [join [concat [lrange $parts 0 end-1] [list $last]] .]
    regsub -all {u_(host|lane)[0-9]} $unit {u_\1N} unit
    regsub -all {\[[0-9]+\]} $unit {[k]} unit
    incr by_unit($unit)
  }
}
puts "hold buffers $total"
foreach pin [lsort [array names by_pin]] { puts [format "load pin %-12s %6d" $pin $by_pin($pin)] }
set rows {}
foreach unit [array names by_unit] { lappend rows [list $unit $by_unit($unit)] }
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 29] {
  puts [format "load %-60s %6d" {*}$row]
}
