# BARV_CONGESTION_ODB=db.odb BARV_CONGESTION_REPORT=congestion.rpt openroad -exit -no_init scripts/congestion_nets.tcl
# BARV_CONGESTION_BOX="x0 y0 x1 y1" (um) limits the markers read, BARV_CONGESTION_INDEX=1 keeps
# host and lane numbers in the classes.
read_db $::env(BARV_CONGESTION_ODB)
set block [ord::get_db_block]

set box {-1e9 -1e9 1e9 1e9}
if {[info exists ::env(BARV_CONGESTION_BOX)]} {
  set box $::env(BARV_CONGESTION_BOX)
}
lassign $box box_x0 box_y0 box_x1 box_y1

# nets named in the markers
set channel [open $::env(BARV_CONGESTION_REPORT)]
set text [read $channel]
close $channel
set markers 0
set nets [dict create]
foreach {all sources x y} [regexp -all -inline {srcs: ([^\n]*)\n[^\n]*\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
  if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} continue
  incr markers
  foreach source [regexp -all -inline {net:\S+} $sources] {
    dict incr nets [string range $source 4 end]
  }
}
if {$markers == 0} {
  error "congestion_nets: no marker in [file tail $::env(BARV_CONGESTION_REPORT)] inside $box"
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DLL* $name]}]
}

# A host register is its front end, its output queues, its completion stage or its takes.
proc owner {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$.*} $name {} name
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[string match u_host* $unit] && [llength $parts] > 1} {
    if {[regexp {^(lane_queue|stage_|lane_takes)} [lindex $parts 1] -> part]} {
      return $unit.$part
    }
    return $unit.front
  }
  return $unit
}

# registers reached from a net through gates, forwards or backwards, memoized
proc cone {net direction depth} {
  if {[info exists ::cone($direction,$net)]} {
    return $::cone($direction,$net)
  }
  set ::cone($direction,$net) {}
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [owner $inst]
      continue
    }
    if {$depth > 12} continue
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
      if {$direction eq "out" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend found {*}[cone $next_net $direction [expr {$depth + 1}]]
      }
    }
  }
  set ::cone($direction,$net) [lsort -unique $found]
  return $::cone($direction,$net)
}

proc shorten {owners} {
  if {[llength $owners] > 3} {
    return "[lrange $owners 0 2] +[expr {[llength $owners] - 3}]"
  }
  return $owners
}

set classes [dict create]
set total 0
dict for {name count} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "congestion_nets: net $name of the report is not in the database"
  }
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } else {
    set class "[shorten [cone $net in 0]] -> [shorten [cone $net out 0]]"
  }
  if {![info exists ::env(BARV_CONGESTION_INDEX)]} {
    regsub -all {u_(host|lane|req_arbiter)[0-9]} $class {\1} class
  }
  dict incr classes $class $count
  incr total $count
}

puts "markers $markers, nets [dict size $nets], marker-net incidences $total"
foreach {class count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $classes] 0 59] {
  puts [format "%6d  %s" $count $class]
}
