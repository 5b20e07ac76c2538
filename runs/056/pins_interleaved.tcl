source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# ports by slice
# A host or lane owns an equal share of the bits of every host_ or lane_ bus, in bit order.
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set host_pins {}
set lane_pins {}
set east_pins {}
set clock_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(host_\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend host_pins [expr {$bit / ([dict get $bus_width $bus] / 8)}] $name
  } elseif {[regexp {^(lane_\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend lane_pins [expr {$bit / ([dict get $bus_width $bus] / 4)}] $name
  } elseif {[regexp {^(host_|lane_)} $name]} {
    error "pins: $name is not a bus bit of a host or lane"
  } elseif {$name in {core_clk cfg_clk core_rst_n cfg_rst_n}} {
    lappend clock_pins $name
  } else {
    lappend east_pins $name
  }
}

# track budget
# Each pin takes two tracks of its layer, so an edge holds half the M5 and half the M7 tracks
# that cross it. Every host and lane must fit in its own slice.
set slot_pitch [expr {2 * 0.048 * 2 * 0.064 / (2 * 0.048 + 2 * 0.064)}]
set report [open $build_dir/pins.rpt w]
foreach {edge pins slices} [list south $host_pins 8 north $lane_pins 4] {
  set count 0
  dict for {index names} $pins {
    incr count [llength $names]
  }
  set slice_slots [expr {int($core_width / $slices / $slot_pitch)}]
  set largest [tcl::mathfunc::max {*}[lmap names [dict values $pins] {llength $names}]]
  puts $report [format "%-5s pins %5d  slices %d  largest slice %4d  slots per slice %4d  slots on edge %5d" \
    $edge $count $slices $largest $slice_slots [expr {$slices * $slice_slots}]]
  if {$largest > $slice_slots} {
    close $report
    error "pins: $largest pins of one $edge slice need more than its $slice_slots track slots"
  }
}
puts $report [format "east  pins %5d" [expr {[llength $east_pins] + [llength $clock_pins]}]]
close $report

# south edge
# A host's pins take the widest part of its slice outside the columns of the page-table pairs
# and their keep-outs, since a pin under a pair would have to leave sideways below it.
set pair_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_host} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend pair_columns [list [expr {double([$box xMin]) / $dbu - $halo_pin}] [expr {double([$box xMax]) / $dbu + $halo_pin}]]
}
for {set host 0} {$host < 8} {incr host} {
  set x0 [expr {$core_x0 + $host * $core_width / 8}]
  set x1 [expr {$x0 + $core_width / 8}]
  set spans [list [list $x0 $x1]]
  foreach column $pair_columns {
    lassign $column column_x0 column_x1
    set remaining {}
    foreach span $spans {
      lassign $span start end
      if {$column_x1 <= $start || $column_x0 >= $end} {
        lappend remaining $span
        continue
      }
      if {$column_x0 > $start} {
        lappend remaining [list $start $column_x0]
      }
      if {$column_x1 < $end} {
        lappend remaining [list $column_x1 $end]
      }
    }
    set spans $remaining
  }
  set widest [lindex [lsort -real -decreasing -index 0 [lmap span $spans {list [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span}]] 0]
  lassign $widest width pin_x0 pin_x1
  if {[llength [dict get $host_pins $host]] > int($width / $slot_pitch)} {
    error "pins: host $host has [format %.2f $width] um outside the pair columns for [llength [dict get $host_pins $host]] pins"
  }
  # The pin placer packs a region's pins from its west end in name order, so the pins of
  # hosts 4 to 7 took 19.1 of their 24.5 um, and each front end leaned against its page table's
  # keep-out with an empty strip at the far end (run 045: 105 to 111% in the 2.5 um next to host
  # 5's keep-out, under 12% from x = 215 to 221 um). So each host's pins are spread in bit order
  # over the whole span, in eight equal parts: the request bits nearest its page table, whose
  # address they carry, and the completion bits at the far end, where the completion store that
  # drives them can stand.
  set request {}
  set completion {}
  foreach bus {host_req_valid host_req_ready host_req_data host_cpl_valid host_cpl_ready host_cpl_data} {
    set bits [lsearch -all -inline -regexp [dict get $host_pins $host] "^${bus}\\\[\\d+\\\]\$"]
    set bits [lsort -command {apply {{a b} {
      regexp {\[(\d+)\]} $a -> i
      regexp {\[(\d+)\]} $b -> j
      expr {$i - $j}
    }}} $bits]
    if {[string match host_req* $bus]} { lappend request {*}$bits } else { lappend completion {*}$bits }
  }
  # trial: request and completion bits interleaved in proportion over the whole span
  set ordered {}
  set nr [llength $request]; set nc [llength $completion]; set ir 0; set ic 0
  while {$ir < $nr || $ic < $nc} {
    if {$ic >= $nc || ($ir < $nr && $ir * $nc <= $ic * $nr)} { lappend ordered [lindex $request $ir]; incr ir } else { lappend ordered [lindex $completion $ic]; incr ic }
  }
  if {[llength $ordered] != [llength [dict get $host_pins $host]]} {
    error "pins: host $host has pins outside the six host buses"
  }
  # the page table of an odd host stands west of its span, that of an even host east of it
  if {$host % 2 == 0} {
    set ordered [lreverse $ordered]
  }
  set parts 8
  set count [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set part_x0 [expr {$pin_x0 + $part * $width / $parts}]
    set part_x1 [expr {$pin_x0 + ($part + 1) * $width / $parts}]
    if {$last - $first + 1 > int(($part_x1 - $part_x0) / $slot_pitch)} {
      error "pins: part $part of host $host holds [expr {$last - $first + 1}] pins in [format %.2f [expr {$part_x1 - $part_x0}]] um"
    }
    set_io_pin_constraint -region bottom:$part_x0-$part_x1 -pin_names [lrange $ordered $first $last]
  }
  puts "host $host pins on x = [format %.2f $pin_x0] to [format %.2f $pin_x1] in $parts parts"
}

# north edge
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {$core_x0 + $lane * $core_width / 4}]
  set x1 [expr {$x0 + $core_width / 4}]
  set_io_pin_constraint -region top:$x0-$x1 -pin_names [dict get $lane_pins $lane]
}

# east edge
# The clocks and resets enter at mid-height, level with the clock root at the die centre.
# The other east pins serve the cfg block, the sequencer and the BIST sequencing, which stand in
# the middle band, so they are held between the keep-outs of the page tables and of the lane
# macros. Spread over the whole edge, those below the pairs' tops ran through host 7's front end.
set middle [expr {$die_y1 / 2}]
set_io_pin_constraint -region right:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names $clock_pins
set band_y0 0.0
set band_y1 $die_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {^u_host} [$inst getName]]} {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu + $halo_blank)}]
  } elseif {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu - $halo_blank)}]
  }
}
set_io_pin_constraint -region right:$band_y0-$band_y1 -pin_names $east_pins
puts "east pins on y = [format %.2f $band_y0] to [format %.2f $band_y1]"

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $core_margin

write_db $build_dir/3_pins.odb
