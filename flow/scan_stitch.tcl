source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_libraries SS
read_db [stage_input BARV_PLACED_ODB $build_dir/7_place.odb]
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells

set block [ord::get_db_block]
set chain_count 12
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L

# Net that carries an input port into the core, past a port buffer if the flow added one.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Where the RTL's constant drives an output port: the port itself, or the input of the port
# buffer in front of it. The constant is cut there and the chain end is joined instead.
proc tied_sink {name} {
  set sink [$::block findBTerm $name]
  if {$sink eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      return $sink
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $sink
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: $name is already driven by [[$driver getInst] getName]"
    }
    set sink [[$driver getInst] findITerm A]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour order over a list of {inst x y}, from the entry nearest to start.
proc nearest_order {entries start} {
  set order {}
  set here $start
  while {[llength $entries]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
      set d [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
  }
  return $order
}

proc place_near {inst anchor} {
  lassign [center $anchor] x y
  $inst setLocation $x [[$anchor getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# scan flops by clock domain
# Gated core_clk branches trace back to core_clk. The reset synchronizers keep their
# asynchronous flops, which have no scan twin and stay out of every chain.
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  if {[string match *reset_sync* [$inst getName]]} {
    error "scan_stitch: synchronizer flop [$inst getName] was swapped to $master"
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [center $inst] x y
  lappend flops [list $inst $x $y]
  dict set domain_of $inst $root
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}
set domain_sizes {}
foreach domain [lsort -unique [dict values $domain_of]] {
  set size [llength [lsearch -all -exact [dict values $domain_of] $domain]]
  lappend domain_sizes [list $domain $size]
}
set domain_order {}
foreach entry [lsort -integer -decreasing -index 1 $domain_sizes] {
  lappend domain_order [lindex $entry 0]
}
puts "scan_stitch: $flop_count scan flops, by domain $domain_sizes"

# regions
# The die is cut into horizontal bands of equal flop count. Every chain starts and ends on
# the east edge, and the chain whose ports sit lowest on that edge takes the lowest band.
set flops [lsort -real -index 2 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set bands {}
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set size [expr {$base + ($band < $extra ? 1 : 0)}]
  lappend bands [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
}

set port_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set height 0
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $name"
    }
    set box [$bterm getBBox]
    set height [expr {$height + ([$box yMin] + [$box yMax]) / 4}]
  }
  lappend port_heights [list $chain $height]
}
set chain_by_band {}
foreach entry [lsort -integer -index 1 $port_heights] {
  lappend chain_by_band [lindex $entry 0]
}

set core [$block getCoreArea]
set east [$core xMax]

# order
# Inside a band the lower half is taken from east to west and the upper half back to the
# east edge. A cfg_clk segment goes last, behind a lockup latch clocked by the core_clk flop
# that feeds it, which holds the bit for the half cycle in which the two trees may differ.
set chains [dict create]
foreach band_flops $bands chain $chain_by_band {
  set by_domain [dict create]
  foreach entry $band_flops {
    dict lappend by_domain [dict get $domain_of [lindex $entry 0]] $entry
  }
  set order {}
  foreach domain $domain_order {
    if {![dict exists $by_domain $domain]} {
      continue
    }
    set entries [lsort -real -index 2 [dict get $by_domain $domain]]
    set half [expr {[llength $entries] / 2}]
    set lower [lrange $entries 0 [expr {$half - 1}]]
    set upper [lrange $entries $half end]
    set lower_order [nearest_order $lower [list $east [lindex $entries 0 2]]]
    if {[llength $lower_order]} {
      set start [center [lindex $lower_order end]]
    } else {
      set start [list $east [lindex $entries end 2]]
    }
    set upper_order [nearest_order $upper $start]
    lappend order [list $domain [concat $lower_order $upper_order]]
  }
  dict set chains $chain $order
}

# stitch
set scan_enable [port_net scan_en]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set report [open $build_dir/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl from [file tail [stage_input BARV_PLACED_ODB $build_dir/7_place.odb]]"
puts $report "# position instance parity, where parity is the number of inversions from scan_in modulo 2"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set parity 0
  set length 0
  set lines {}
  set last_flop ""
  set last_domain ""
  foreach segment [dict get $chains $chain] {
    lassign $segment domain members
    if {$last_domain ne "" && $domain ne $last_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      place_near $latch $last_flop
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      lappend lines "  lockup [$latch getName] $last_domain $domain"
    }
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      set enable [$flop findITerm SE]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      if {[$enable getNet] ne "NULL"} {
        $enable disconnect
      }
      $enable connect $scan_enable
      incr length
      lappend lines "  $length [$flop getName] $parity"
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $output connect $previous
      }
      set parity [expr {1 - $parity}]
      set last_flop $flop
    }
    set last_domain $domain
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  place_near $buffer $last_flop
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
  [$buffer findITerm Y] connect $out_net
  set sink [tied_sink "scan_out\[$chain\]"]
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $out_net

  puts $report "chain $chain length $length scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] out_parity $parity"
  foreach line $lines {
    puts $report $line
  }
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# buffering and legalization
# scan_en now fans out to every scan flop. The resizer leaves nets driven by a port alone, so
# one buffer goes behind the pin and repair_design builds the tree below it.
if {[driver_of $scan_enable] ne "" && [is_port [driver_of $scan_enable]]} {
  insert_buffer -net [$scan_enable getName] -buffer_cell $port_buffer_cell -buffer_name scan_en_buffer
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

report_wns
report_tns
report_design_area
write_db $build_dir/9_stitch.odb
