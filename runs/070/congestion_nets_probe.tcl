# probe, outside make: the nets that cross the global route's overflowing gcells, by region and
# by the unit of their driver and of their loads, read from the stage's congestion report.
# ODB=.../11_groute.odb RPT=.../route_congestion.rpt openroad -exit -no_init runs/070/congestion_nets_probe.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set channel [open $::env(RPT)]
set text [read $channel]
close $channel
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[a-z_]+[0-9]*)\.?} $name -> unit]} {
    regsub {^u_(host|lane|req_arbiter|host_gate|lane_gate|mbist)[0-9]+$} $unit {u_\1N} unit
    return $unit
  }
  if {[regexp {^(hold|place|rebuffer|wire|split|clone|clkbuf|clock_balance|delaybuf|sram_clock|cfg_clk_balance)} $name -> kind]} {
    return "($kind)"
  }
  if {[regexp {^([a-z_]+)} $name -> top]} { return "top.$top" }
  return other
}
# a net's end units: the driver's and the loads', following repair buffers to real cells
proc real_units {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$depth < 6 && [regexp {^(hold|place|rebuffer|wire|split)} $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[real_units [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [unit_of $name]
    }
  }
  foreach bterm [$net getBTerms] { lappend found "port" }
  return [lsort -unique $found]
}
proc real_driver {net depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { return port }
  set name [$driver getName]
  if {$depth < 6 && [regexp {^(hold|place|rebuffer|wire|split)} $name]} {
    foreach in [$driver getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [real_driver [$in getNet] [expr {$depth + 1}]] }
    }
  }
  return [unit_of $name]
}
array set count {}
foreach {all srcs x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\)} $text] {
  set region other
  if {$y1 >= 30 && $y1 < 60} { set region south_band }
  if {$x1 >= 150 && $x1 < 180 && $y1 >= 60} { set region centre_column }
  foreach item $srcs {
    if {![regexp {^net:(.*)$} $item -> name]} continue
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { incr count($region|unknown) ; continue }
    if {[$net getSigType] eq "CLOCK"} { incr count($region|clock); continue }
    set key "$region|[real_driver $net 0] -> [join [real_units $net 0] ,]"
    incr count($key)
  }
}
set rows {}
foreach key [array names count] { lappend rows [list $key $count($key)] }
foreach row [lsort -integer -decreasing -index 1 $rows] {
  if {[lindex $row 1] < 8} break
  puts [format "%6d  %s" [lindex $row 1] [lindex $row 0]]
}
