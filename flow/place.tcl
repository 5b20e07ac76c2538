source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $build_dir/6_scan.odb
read_libraries SS
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Each port that switches gets a buffer of its own, as the electrical check of sign-off asks. A
# port whose net reaches anything but one buffer is cut from that net, and a buffer joins the
# two: inputs ahead of their loads, outputs behind their driver. Sign-off found 14 ports of run
# 015 without one, the two resets and host_cpl_ready among them; this rule, stricter than that
# check, buffers 1,425 ports. The clock ports, unread inputs, tied outputs and the scan ports,
# which the stitch stage buffers, are left alone.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {core_clk cfg_clk}
      || [string match scan_* $name]} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[lsearch -glob [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] TIE*] >= 0} continue
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq [$port_buffer_master getName]} continue
  set tag [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$tag]
  set port_net [odb::dbNet_create $block port_net_$tag]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  incr port_buffers
}
puts "port buffers inserted: $port_buffers"

# front-end padding
# The front ends packed against the page-table pins and the port band at up to 98% per 10 um
# bin (run 031). The legalizer keeps one site free on each side of every front-end cell, so the
# front ends spread over the room that their regions already have, and no bin ends over 85%
# (run 033). The global placer does not read this padding. Padding every cell there instead
# lengthened the wires and doubled the global-route overflow (run 034).
set padded 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "front-end cells padded: $padded"

# lane completion anchors
# Each lane's completion backlog and offer registers offer completions to all eight hosts, whose
# completion stages stand side by side across the die's width. The bounding box of an offer net
# spans that width wherever the register stands between them, so its length does not pull the
# register toward the middle, and density alone placed the registers of lanes 0 and 1 at x = 3
# to 49 um and those of lanes 2 and 3 at x = 245 to 292 um (run 049). The offer paths were then
# the worst class on the route, and lane 1's gated branch spanned 160 um. During global placement
# each of these registers is pulled toward a point in the middle band by a two-pin net from its
# scan input, which the stitch stage connects only later, to a temporary block pin at that point.
# The points stand 17 um apart around the core's centre in lane order, each on the side of its
# lane's tag table, and 6 um below the tag tables, above the hosts' completion stages.
proc lane_anchors {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set tag_bottom ""
  foreach inst [$block getInsts] {
    if {[string match u_lane*.u_tag_table.u_macro [$inst getName]]} {
      set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
      if {$tag_bottom eq "" || $bottom < $tag_bottom} {
        set tag_bottom $bottom
      }
    }
  }
  if {$tag_bottom eq ""} {
    error "place: no tag table found"
  }
  set y [expr {round(($tag_bottom - 6.0) * $dbu)}]
  set layer [[[ord::get_db] getTech] findLayer M4]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_lane(\d)\.(backlog|offer)\\?\[} [$inst getName] -> lane]} continue
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      error "place: [$inst getName] has no scan input"
    }
    set x [expr {round(($centre + ($lane - 1.5) * 17.0) * $dbu)}]
    $si disconnect
    set net [odb::dbNet_create $block lane_anchor_$count]
    $si connect $net
    set bterm [odb::dbBTerm_create $net lane_anchor_$count]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
    $bpin setPlacementStatus PLACED
    incr count
  }
  if {$count != 2376} {
    error "place: $count lane registers anchored, 2,376 expected"
  }
  puts [format "lane anchors: %d registers, y = %.2f um" $count [expr {double($y) / $dbu}]]
}
lane_anchors

# global placement
# Timing-driven at the slow corner with ideal clocks, against the real 943.4 ps period.
global_placement -timing_driven -routability_driven -density $place_density

# The scan inputs go back to scan_en, as the swap stage left them. The anchor pins and nets stay
# unconnected until the stage ends, since the timer still holds them.
set scan_enable [[ord::get_db_block] findNet scan_en]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match lane_anchor_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}

# tie cells
# Synthesis maps each constant to a single tie cell (hilomap -singleton), so one TIEHI drove
# 267 pins across the die, the four tag tables' write masks and the reset synchronizers' unused
# pins, and reached a slew of 10 ns on the trial route (run 044). Once the loads are placed,
# each of them gets a tie cell of its own beside it.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# repair
estimate_parasitics -placement
repair_design
set report [open $build_dir/place_repair.rpt w]
repair_setup $report
close $report
global_connect

# The host regions guide global placement only. The legalizer fails on the inclusive regions
# (DPL-0036 on repair buffers and host flops alike), so they are dropped before it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report [open $build_dir/place.rpt w]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
close $report
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build_dir/place_timing.rpt

# The anchor pins and nets go last, with no timing after them.
foreach bterm [$block getBTerms] {
  if {![string match lane_anchor_* [$bterm getName]]} continue
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

write_db $build_dir/7_place.odb
