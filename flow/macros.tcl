source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# Macros sit on the site grid in x, and in y on 2.16 um steps from the die origin, where rows
# and the horizontal M4 tracks of their pins meet again.
set y_step [expr {8 * $row_height}]

proc snap_x {x direction} {
  set sites [expr {($x - $::core_x0) / $::site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

proc snap_y {y direction} {
  set steps [expr {$y / $::y_step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $::y_step}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc slice_index {inst kind} {
  if {![regexp "${kind}\\D*(\\d+)" [$inst getName] -> index]} {
    error "macros: [$inst getName] names no $kind"
  }
  return $index
}

# find macros
set page_tables {}
set ownership_tables {}
set replay_queues {}
set tag_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32" && [regexp {host} $name]} {
    dict set page_tables [slice_index $inst host] $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {lane} $name]} {
    dict set ownership_tables [slice_index $inst lane] $inst
  } elseif {$master eq "fakeram7_64x256"} {
    dict set replay_queues [slice_index $inst lane] $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    dict set tag_tables [slice_index $inst lane] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) has no place in the floorplan"
  }
}
foreach {kind table count} [list "page tables" $page_tables 8 "ownership tables" $ownership_tables 4 \
                              "replay queues" $replay_queues 4 "tag tables" $tag_tables 4] {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $table $index]} {
      error "macros: found [dict size $table] $kind, and none for slice $index"
    }
  }
}

# page tables
# Hosts 2j and 2j+1 share one pair, back to back on their common boundary, each with its pins
# facing its own host slice. Over a pair the macros leave only M6 to run east to west, so the
# pairs stand as low as the port band allows and beside the host front ends, whose wires stay in
# their slice, and the crossbars get the full height above them (run 030). The host pins stay
# out of the pairs' columns (flow/pins.tcl), so no channel is needed under the pairs. Raised to
# 22 um with pins under them, the pairs left the band beside them to the crossbar logic, and
# global routing overflowed M6 there (runs 025 and 027).
set page_table_band [expr {$port_band + $halo_blank}]
set host_width [expr {$core_width / 8}]
set south_y [snap_y [expr {$core_y0 + $page_table_band}] up]
dict for {host inst} $page_tables {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set boundary [expr {$core_x0 + (2 * ($host / 2) + 1) * $host_width}]
  set left [snap_x [expr {$boundary - $width}] down]
  if {$host % 2 == 0} {
    place_fixed $inst $left $south_y R0
  } else {
    place_fixed $inst [snap_x [expr {$left + $width}] up] $south_y MY
  }
}

# lane tables
# In each lane slice the replay queue and the ownership table stand back to back under the north
# port band, centred in the slice, with their pins facing outward. The east half mirrors the west
# half, so the replay queues face the die edges and the two ownership tables in the middle face
# each other's lane.
set lane_width [expr {$core_width / 4}]
dict for {lane queue} $replay_queues {
  set table [dict get $ownership_tables $lane]
  set queue_width [expr {double([[$queue getMaster] getWidth]) / $dbu}]
  set queue_height [expr {double([[$queue getMaster] getHeight]) / $dbu}]
  set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
  set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
  set slice_x0 [expr {$core_x0 + $lane * $lane_width}]
  set pair_x [snap_x [expr {$slice_x0 + ($lane_width - $queue_width - $table_width) / 2}] down]
  set top [expr {$core_y1 - $port_band}]
  set queue_y [snap_y [expr {$top - $queue_height}] down]
  set table_y [snap_y [expr {$top - $table_height}] down]
  if {$lane < 2} {
    place_fixed $queue $pair_x $queue_y R0
    place_fixed $table [snap_x [expr {$pair_x + $queue_width}] up] $table_y MY
  } else {
    place_fixed $table $pair_x $table_y R0
    place_fixed $queue [snap_x [expr {$pair_x + $table_width}] up] $queue_y MY
  }
}

# tag tables
# A tag table stands in the middle band above the host regions, at the end of its lane slice
# nearer the die centre, with its pins facing the lane. There it stands clear of the columns of
# the page-table pairs and lane pairs, which otherwise close the middle band to east-west wires.
set middle_y0 $core_y0
dict for {host inst} $page_tables {
  set middle_y0 [expr {max($middle_y0, double([[$inst getBBox] yMax]) / $dbu + $halo_blank)}]
}
set middle_y1 $core_y1
dict for {lane inst} $replay_queues {
  set middle_y1 [expr {min($middle_y1, double([[$inst getBBox] yMin]) / $dbu - $halo_blank)}]
}
set middle_y0 [expr {max($middle_y0, $core_y0 + $middle_band_floor + $halo_blank)}]
dict for {lane inst} $tag_tables {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {$middle_y1 - $middle_y0 < $height + 2 * $halo_blank} {
    error "macros: the middle band ([format %.2f [expr {$middle_y1 - $middle_y0}]] um) is too short for the tag tables"
  }
  set y [snap_y [expr {($middle_y0 + $middle_y1 - $height) / 2}] down]
  if {$lane < 2} {
    set slice_x1 [expr {$core_x0 + ($lane + 1) * $lane_width}]
    place_fixed $inst [snap_x [expr {$slice_x1 - $halo_blank - $width}] down] $y R0
  } else {
    set slice_x0 [expr {$core_x0 + $lane * $lane_width}]
    place_fixed $inst [snap_x [expr {$slice_x0 + $halo_blank}] up] $y MY
  }
}

# keep-outs
# The kit macros have every signal pin on the west edge, so the 5 um keep-out is on the west at
# R0 and on the east at MY, and 2 um elsewhere. The rows are cut here, since an instance halo
# can only be symmetric in each direction and the placer diverges (GPL-0305) on halos anyway.
# The keep-out of a page table reaches down to the core edge. The host pins stay out of the
# pairs' columns, so the strip under a pair holds no port logic of its own, and once the host
# regions stood beside the pairs it took hold buffers and lane-side registers at up to 90% and
# overflowed in the first route (record 060).
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "MY" ? $halo_blank : $halo_pin}]
  set east [expr {[$inst getOrient] eq "MY" ? $halo_pin : $halo_blank}]
  set bottom [expr {[$box yMin] - round($halo_blank * $dbu)}]
  if {$inst in [dict values $page_tables]} {
    set bottom [$core yMin]
  }
  lappend keep_outs [list [expr {[$box xMin] - round($west * $dbu)}] $bottom \
                          [expr {[$box xMax] + round($east * $dbu)}] [expr {[$box yMax] + round($halo_blank * $dbu)}]]
}
set site_step [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y0 >= [$row_box yMax] || $y1 <= [$row_box yMin]} continue
    set remaining {}
    foreach span $spans {
      lassign $span start end
      if {$x1 <= $start || $x0 >= $end} {
        lappend remaining $span
        continue
      }
      if {$x0 > $start} {
        lappend remaining [list $start $x0]
      }
      if {$x1 < $end} {
        lappend remaining [list $x1 $end]
      }
    }
    set spans $remaining
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$row_box xMin] [$row_box xMax]]} continue

  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$row_box xMin]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span start end
    set first [expr {int(ceil(double($start - $origin) / $site_step))}]
    set last [expr {int(floor(double($end - $origin) / $site_step))}]
    if {$last - $first < 4} continue
    odb::dbRow_create $block ${name}_[incr part] $site [expr {$origin + $first * $site_step}] $y $orient HORIZONTAL \
      [expr {$last - $first}] $site_step
  }
}

# host regions
# Each host's front end (input and skid registers, page-table access, the checks, and the
# completion queue that drives its port) is held to its slice of the south band. Its lane side
# (the output queues, whose heads feed the lane arbiters, and the completion stage, which
# selects from the lanes' offers) belongs to no region, so the placer sets it between R2 and
# the lanes. Then only R2's record leaves the south band upwards and 192 bits of staged
# completions come down, where the 464 bits of queue heads and the 768 bits of lane offers of
# each host crossed it before. Held in regions of their own in the middle band, the queues of a
# host stood up to 180 um from the arbiter of the far lane, and placement missed by 179.3 ps
# (run 023). A gate joins a region when every register it reaches belongs to that region.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]}]
}

proc region_of {inst} {
  if {![regexp {^u_host(\d+)\.(.*)$} [$inst getName] -> host rest]} {
    return top
  }
  if {[regexp {^(lane_queue\\?\[|stage_|lane_takes)} $rest]} {
    return lanes$host
  }
  return host$host
}

# The regions that the output of a gate reaches through other gates, memoized.
proc sink_regions {inst} {
  if {[info exists ::sinks($inst)]} {
    return $::sinks($inst)
  }
  set ::sinks($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend found top
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[is_register $other]} {
        lappend found [region_of $other]
      } else {
        lappend found {*}[sink_regions $other]
      }
    }
  }
  set ::sinks($inst) [lsort -unique $found]
  return $::sinks($inst)
}

# The cells of each region, before any region exists.
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[is_register $inst]} {
    set regions [region_of $inst]
  } else {
    set regions [sink_regions $inst]
  }
  # a gate that feeds both regions of one host stays in the front end
  if {[llength $regions] == 2 && [regexp {^host(\d+) lanes(\d+)$} [lsort $regions] -> front side] && $front == $side} {
    set regions host$front
  }
  if {[llength $regions] == 1 && $regions ne "top"} {
    dict lappend members $regions $inst
  }
}

# region sizes
# The global placer gives the cells outside the regions none of the regions' room, so each
# region is sized to hold its cells at the block's mean density, and the rest of the core
# stays at that density too. Areas count every flop as the scan flop that replaces it.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    return $::scan_area
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# room in a box outside the macros' keep-outs, in um2
proc free_room {x0 y0 x1 y1} {
  set room [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach keep_out $::keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    set dx [expr {min($x1, $kx1 / $::dbu) - max($x0, $kx0 / $::dbu)}]
    set dy [expr {min($y1, $ky1 / $::dbu) - max($y0, $ky0 / $::dbu)}]
    if {$dx > 0 && $dy > 0} {
      set room [expr {$room - $dx * $dy}]
    }
  }
  return $room
}

set cell_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set cell_total [expr {$cell_total + [cell_area $inst]}]
}
set mean_density [expr {$cell_total / [free_room $core_x0 $core_y0 $core_x1 $core_y1]}]

proc region_top {x0 y0 x1 area} {
  set y1 $y0
  while {[free_room $x0 $y0 $x1 $y1] * $::mean_density < $area} {
    set y1 [expr {$y1 + $::row_height}]
    if {$y1 > $::core_y1} {
      error "macros: no room for a region of [format %.1f $area] um2 above y = $y0"
    }
  }
  return $y1
}

proc members_area {name} {
  set area 0.0
  if {[dict exists $::members $name]} {
    foreach inst [dict get $::members $name] {
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  return $area
}

# A front end reaches at least to the top of the pairs' keep-outs, so that it has the whole pin
# edge of its page table and the band beside the pairs holds no crossbar logic. Sized at the mean
# density alone, a region ended 8 to 10 um below the pair tops, and the front ends packed into
# 24 um beside the pairs overflowed M2 and M4 there (run 030).
set pair_top $core_y0
dict for {host inst} $page_tables {
  set pair_top [expr {max($pair_top, double([[$inst getBBox] yMax]) / $dbu + $halo_blank)}]
}
# A region is the largest box of its host's slice that no keep-out touches: the room beside the
# page-table pair, from the core's south edge up. The global placer reads a region as one box and
# sees no macro inside it, so with the whole slice as the region up to 168 um2 of a front end was
# placed over its page table, and the legalizer pushed those cells into the column beside the
# table's pins, which read up to 99% after the tree (runs 044, 054; record 059). The strip under
# the pair is left to the cells of no region.
proc region_boxes {box} {
  set boxes [list $box]
  foreach keep_out $::keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    set remaining {}
    foreach piece $boxes {
      lassign $piece x0 y0 x1 y1
      if {$kx1 <= $x0 || $kx0 >= $x1 || $ky1 <= $y0 || $ky0 >= $y1} {
        lappend remaining $piece
        continue
      }
      if {$kx0 > $x0} {
        lappend remaining [list $x0 $y0 $kx0 $y1]
      }
      if {$kx1 < $x1} {
        lappend remaining [list $kx1 $y0 $x1 $y1]
      }
      set cx0 [expr {max($x0, $kx0)}]
      set cx1 [expr {min($x1, $kx1)}]
      if {$ky0 > $y0} {
        lappend remaining [list $cx0 $y0 $cx1 $ky0]
      }
      if {$ky1 < $y1} {
        lappend remaining [list $cx0 $ky1 $cx1 $y1]
      }
    }
    set boxes $remaining
  }
  return $boxes
}

set region_lines {}
for {set host 0} {$host < 8} {incr host} {
  set x0 [expr {$core_x0 + $host * $core_width / 8}]
  set x1 [expr {$core_x0 + ($host + 1) * $core_width / 8}]
  set area [members_area host$host]
  set y1 [expr {max([region_top $x0 $core_y0 $x1 $area], $pair_top)}]
  set region [odb::dbRegion_create $block host$host]
  $region setRegionType INCLUSIVE
  set box {}
  set box_area 0
  foreach piece [region_boxes [list [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
                                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]] {
    lassign $piece px0 py0 px1 py1
    set piece_area [expr {double($px1 - $px0) * ($py1 - $py0)}]
    if {$piece_area > $box_area} {
      set box $piece
      set box_area $piece_area
    }
  }
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region host$host]
  foreach inst [dict get $members host$host] {
    $group addInst $inst
  }
  lassign $box bx0 by0 bx1 by1
  lappend region_lines [format "region host%d %6d cells %7.1f um2, x %6.2f to %6.2f, y %6.2f to %6.2f, room %7.1f um2; lane side %6d cells %7.1f um2 in no region" \
    $host [llength [dict get $members host$host]] $area [expr {double($bx0) / $dbu}] [expr {double($bx1) / $dbu}] \
    [expr {double($by0) / $dbu}] [expr {double($by1) / $dbu}] [expr {$box_area / $dbu / $dbu}] \
    [llength [dict get $members lanes$host]] [members_area lanes$host]]
}

set report [open $build_dir/macros.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-60s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $report [format "mean density %.3f (%.1f um2 of cells with scan flops)" $mean_density $cell_total]
foreach line $region_lines {
  puts $report $line
}
close $report

write_db $build_dir/2_macros.odb
