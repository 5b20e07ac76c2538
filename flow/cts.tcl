source flow/settings.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_corners {SS FF}
read_db [stage_input BARV_STITCH_ODB $build_dir/9_stitch.odb]
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_dont_use $dont_use_cells
set_dont_use $repair_only_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set sram_lead 50.0
set report [open $build_dir/cts.rpt w]

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest arrival of a rising clock edge at a pin, in ps. Timing must be up to date.
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "cts: no clock arrives at $pin_name"
  }
  return [expr {$worst * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# root-level gates
# A gate whose clock input comes straight from a clock port heads the subtree of its slice.
# It is moved to the middle of the registers and macros that it clocks, so that the builder
# grows a balanced subtree from there and one trunk from the root reaches it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [sinks_of [[$inst findITerm GCLK] getNet]] {
    lassign [center [[$sink getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $report [format "gate %-40s sinks %5d at %.1f %.1f" [$inst getName] [llength $xs] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# SRAM clock pins
# The builder would put the macros on a tree of their own, clocked well ahead of or behind the
# registers. Their clock pins are taken off before the tree is built and joined to it after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [get_pins [pin_name $iterm]] is_clock]} {
      lappend sram_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}

# tree
# The builder drives the root-level gates in groups of up to four and by default lets a group
# span 93.6 um, so one leaf buffer drove the gates of lanes 1, 2 and 3 across 135 um, and on the
# first route lane 1's gate saw a 104 ps slew through 57.5 fF of unbuffered wire. Groups of at
# most 20 um keep each leaf beside its gates: the branches then lie within 29 ps of each other
# on the first route instead of 59 ps (record 061).
clock_tree_synthesis -root_buf $root_buffer -buf_list $buffer_list \
  -sink_clustering_enable -balance_levels -repair_clock_nets -macro_clustering_max_diameter 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# leaf balance
# The builder leaves 60 to 100 ps between the earliest and the latest register of a clock, and
# port budgets and hold both pay for it. Every leaf net whose registers are on average more
# than 12 ps ahead of their clock's mean gets a chain of buffers in front of its registers.
set balance_step 18.0
set balance_master [[ord::get_db] findMaster $balance_buffer]
set leaves [dict create]
set clock_arrivals [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set arrival [clock_arrival [pin_name $clock_pin]]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [clock_root $clock_pin] {} {}]
  }
  lassign [dict get $leaves [$net getName]] net root loads arrivals
  dict set leaves [$net getName] [list $net $root [concat $loads [list $clock_pin]] [concat $arrivals $arrival]]
  dict lappend clock_arrivals $root $arrival
}
set balanced 0
set added 0
dict for {name leaf} $leaves {
  lassign $leaf net root loads arrivals
  set deficit [expr {[mean [dict get $clock_arrivals $root]] - [mean $arrivals]}]
  set count [expr {min(6, round($deficit / $balance_step))}]
  if {$deficit < 12.0 || $count < 1} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center [[$load getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
  set upstream $net
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $balance_master clock_balance_buffer_$added]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block clock_balance_$added]
    $upstream setSigType CLOCK
    [$buffer findITerm Y] connect $upstream
    incr added
  }
  foreach load $loads {
    $load disconnect
    $load connect $upstream
  }
  incr balanced
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts $report [format "leaf balance: %d of %d leaf nets delayed by %d buffers" $balanced [dict size $leaves] $added]
dict for {root arrivals} $clock_arrivals {
  set after {}
  dict for {name leaf} $leaves {
    if {[lindex $leaf 1] eq $root} {
      foreach load [lindex $leaf 2] {
        lappend after [clock_arrival [pin_name $load]]
      }
    }
  }
  puts $report [format "%s registers %d: before %.1f to %.1f mean %.1f, after %.1f to %.1f mean %.1f" $root [llength $after] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [mean $after]]
}
flush $report

# ungated branch
# The registers on core_clk without a gate (sequencer, clock control, awake copies, BIST
# controllers) spread over the die, and the builder balances them against the gated branches
# through a chain of delay buffers above their subtree. On estimated wires run 099's tree left
# them 11.4 ps after the gated branches' mean, and on its first global route 43.6 ps after, so
# the long wires of that subtree gain about 32 ps on the route that the estimate does not see.
# Taking two or three chain buffers off on the route took TNS at SS from -422.2 to -332.3 or
# -302.8 ns and hold at SS from -62.4 to -27.7 or -17.1 ps (probe run 112); made there, the edit
# left invalid parasitics that stopped the next repair (runs 113, 114). So it is made here: chain
# buffers come off, nearest the subtree first, while the ungated mean lies later than 32 ps
# ahead of the gated mean by more than half a buffer's step. A buffer taken off is cut loose and
# removed at the start of the routing stage, like the scan buffers below.
set ungated_lead 32.0
proc gated_split {} {
  set ungated {}
  set gated {}
  set ungated_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock] \
        || [string match ICG* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    set behind_gate 0
    set root ""
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      if {[is_port $driver]} {
        set root [$driver getName]
        break
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set behind_gate 1
        break
      }
      set net [[lindex [input_iterms $cell] 0] getNet]
    }
    if {$behind_gate} {
      lappend gated [clock_arrival [pin_name $clock_pin]]
    } elseif {$root eq "core_clk"} {
      lappend ungated [clock_arrival [pin_name $clock_pin]]
      set ungated_pin $clock_pin
    }
  }
  return [list [mean $ungated] [llength $ungated] [mean $gated] [llength $gated] $ungated_pin]
}
sta::worst_slack_cmd max
lassign [gated_split] ungated_mean ungated_count gated_mean gated_count ungated_pin
puts $report [format "ungated branch before: %d registers mean %.1f ps, gated %d registers mean %.1f ps" \
  $ungated_count $ungated_mean $gated_count $gated_mean]
# The chain: buffers with one load each, above the first net with several loads on the way up
# from an ungated register, passing over the leaf balance's own buffers.
set chain {}
set net [$ungated_pin getNet]
while {$net ne "NULL"} {
  set driver [driver_of $net]
  if {$driver eq "" || [is_port $driver]} {
    break
  }
  set cell [$driver getInst]
  set single [expr {[llength [$net getITerms]] == 2}]
  if {[string match clock_balance_buffer_* [$cell getName]]} {
  } elseif {$single && [string match BUF* [[$cell getMaster] getName]]} {
    lappend chain $cell
  } elseif {[llength $chain]} {
    break
  }
  set net [[lindex [input_iterms $cell] 0] getNet]
}
puts $report "ungated branch: delay chain of [llength $chain] buffers: [lmap cell $chain {$cell getName}]"
set step 18.0
set taken 0
foreach cell $chain {
  if {$ungated_mean - $gated_mean < -$ungated_lead + $step / 2.0} {
    break
  }
  set input [lindex [input_iterms $cell] 0]
  set input_net [$input getNet]
  set output [$cell findITerm Y]
  set output_net [$output getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  $input disconnect
  $output disconnect
  incr taken
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set before $ungated_mean
  lassign [gated_split] ungated_mean ungated_count gated_mean gated_count ungated_pin
  set step [expr {max(5.0, $before - $ungated_mean)}]
  puts $report [format "ungated branch: %s taken off, ungated mean %.1f ps, gated mean %.1f ps" \
    [$cell getName] $ungated_mean $gated_mean]
}
puts $report [format "ungated branch after %d buffers taken off: mean %.1f ps, %.1f ps from the gated mean" \
  $taken $ungated_mean [expr {$ungated_mean - $gated_mean}]]
flush $report

# port registers
# Port budgets count from the mean arrival, and every register on a port path must lie within
# 47.2 ps of it. A port register more than 25 ps off the mean after the leaf balance is moved to
# the leaf net of its own gate's subtree whose registers arrive nearest the mean, and among
# equals the nearest one. The gate is kept, so gating does not change. A leaf takes moved
# registers only up to the largest load that the builder gave any leaf: without that bound one
# leaf of host 0 took 70 registers and one of host 7 took 40 (run 081), whose slow slew made
# them late again on routed wires.
proc tree_head {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}

set port_pins {}
set data_ports {host_* lane_* axi_* scan_in* scan_out* mbist_start mbist_done mbist_fail}
set inputs [get_ports -filter "direction == input" $data_ports]
set outputs [get_ports -filter "direction == output" $data_ports]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend port_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
set leaf_means [dict create]
set leaf_loads [dict create]
set leaf_heads [dict create]
set current_arrivals [dict create]
dict for {name leaf} $leaves {
  lassign $leaf net root loads arrivals
  set driver [driver_of [[lindex $loads 0] getNet]]
  set current [[lindex $loads 0] getNet]
  set now {}
  foreach load [$current getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      lappend now [clock_arrival [pin_name $load]]
    }
  }
  if {[llength $now]} {
    dict set leaf_means [$current getName] [list $current [mean $now] [center [[$driver getInst] getBBox]]]
    dict set leaf_loads [$current getName] [llength $now]
    dict lappend leaf_heads [[tree_head $current] getName] [$current getName]
    dict lappend current_arrivals $root {*}$now
  }
}
set load_limit [tcl::mathfunc::max {*}[dict values $leaf_loads]]
set moved 0
set offsets_before {}
set offsets_after {}
foreach inst [lsort -unique $port_pins] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![dict exists $leaf_means [[$clock_pin getNet] getName]]} {
    continue
  }
  set root [clock_root $clock_pin]
  set target [mean [dict get $current_arrivals $root]]
  set offset [expr {[clock_arrival [pin_name $clock_pin]] - $target}]
  lappend offsets_before [expr {abs($offset)}]
  if {abs($offset) <= 25.0} {
    lappend offsets_after [expr {abs($offset)}]
    continue
  }
  lassign [center [$inst getBBox]] x y
  set best ""
  set best_cost ""
  foreach candidate [dict get $leaf_heads [[tree_head [$clock_pin getNet]] getName]] {
    if {[dict get $leaf_loads $candidate] >= $load_limit} {
      continue
    }
    lassign [dict get $leaf_means $candidate] net arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_offset [expr {$arrival - $target}]
    }
  }
  if {$best ne "" && abs($best_offset) < abs($offset)} {
    dict incr leaf_loads [[$clock_pin getNet] getName] -1
    dict incr leaf_loads [$best getName]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    lappend offsets_after [expr {abs($best_offset)}]
  } else {
    lappend offsets_after [expr {abs($offset)}]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts $report [format "port registers %d: %d moved, largest offset from the mean %.1f ps before, about %.1f ps after" \
  [llength $offsets_before] $moved [tcl::mathfunc::max 0 {*}$offsets_before] [tcl::mathfunc::max 0 {*}$offsets_after]]
puts $report [format "leaf loads: at most %d registers before the move, %d after" $load_limit \
  [tcl::mathfunc::max {*}[dict values $leaf_loads]]]
flush $report

# flop arrival per subtree
proc subtree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[subtree_nets [$output getNet]]
      }
    }
  }
  return $found
}

proc register_arrivals {nets} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" \
          && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend arrivals [clock_arrival [pin_name $iterm]]
      }
    }
  }
  return $arrivals
}

# hang the SRAMs
# Each macro clock pin gets its own buffer beside the pin, fed from the tree net of its own
# subtree that makes the pin switch about 50 ps ahead of that subtree's mean register arrival.
# The early clock adds read time to the page-table cycle and takes hold buffers off the macro
# inputs. The choice is measured and corrected twice, since the branch wire is only estimated.
set sram_buffer_cell BUFx4_ASAP7_75t_L
set sram_buffer_delay 18.0
set sram_buffer_master [[ord::get_db] findMaster $sram_buffer_cell]
# The wire to a macro pin loads the tree net that feeds it, and with it every register of that net.
# With the buffer beside the pin, two lane 1 macros 60 um away hung on the output of the lane's
# gate itself, whose registers then arrived 50 ps behind the other branches on the estimate and
# 125 ps on global-route wires, where 261 of the 300 worst hold endpoints lay in lanes 1 to 3
# (run 039). Kept within 30 um of the pin, the macros missed their lead by up to 150 ps (run 040).
# So the buffer stands beside the tree buffer that feeds it and drives the long wire itself: the
# tree net sees one buffer input, and the gate's own output is never a feed.
set subtrees [dict create]
set hangs {}
set index 0
foreach entry $sram_pins {
  lassign $entry iterm net
  set key [$net getName]
  if {![dict exists $subtrees $key]} {
    set nets [subtree_nets $net]
    set target [expr {[mean [register_arrivals $nets]] - $sram_lead}]
    set candidates {}
    foreach candidate $nets {
      foreach driver [$candidate getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend candidates [list $candidate [clock_arrival [pin_name $driver]] [center [[$driver getInst] getBBox]]]
        }
      }
    }
    dict set subtrees $key [list $target $candidates]
  }
  lassign [center [$iterm getBBox]] pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  incr index
  lappend hangs [dict create pin $iterm buffer $buffer key $key \
    wanted [expr {[lindex [dict get $subtrees $key] 0] - $sram_buffer_delay}] best ""]
}

for {set attempt 0} {$attempt < 3} {incr attempt} {
  foreach hang $hangs {
    lassign [dict get $subtrees [dict get $hang key]] target candidates
    lassign [center [[dict get $hang pin] getBBox]] pin_x pin_y
    set choice ""
    set choice_cost ""
    foreach candidate $candidates {
      lassign $candidate tree_net arrival location
      set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival - [dict get $hang wanted]) + 0.1 * $distance}]
      if {$choice_cost eq "" || $cost < $choice_cost} {
        set choice $tree_net
        set choice_cost $cost
        set choice_location $location
      }
    }
    [dict get $hang buffer] setLocation {*}$choice_location
    set input [[dict get $hang buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $choice
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set updated {}
  foreach hang $hangs {
    set target [lindex [dict get $subtrees [dict get $hang key]] 0]
    set arrival [clock_arrival [pin_name [dict get $hang pin]]]
    set net [[[dict get $hang buffer] findITerm A] getNet]
    set best [dict get $hang best]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      dict set hang best [list $net $arrival [[dict get $hang buffer] getLocation]]
    }
    dict set hang wanted [expr {[dict get $hang wanted] - ($arrival - $target)}]
    lappend updated $hang
  }
  set hangs $updated
}

foreach hang $hangs {
  lassign [dict get $hang best] net arrival location
  [dict get $hang buffer] setLocation {*}$location
  set input [[dict get $hang buffer] findITerm A]
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach hang $hangs {
  set pin [pin_name [dict get $hang pin]]
  set target [lindex [dict get $subtrees [dict get $hang key]] 0]
  set feed [[[dict get $hang buffer] findITerm A] getNet]
  puts $report [format "sram %-50s arrival %6.1f target %6.1f from %s" $pin [clock_arrival $pin] $target [$feed getName]]
}
flush $report

# cfg_clk against core_clk
# Paths between the two clocks are single-cycle, so the smaller cfg_clk tree is delayed at its
# root by buffers until its mean register arrival meets that of core_clk. The first buffer
# measures the step, and later rounds add four fifths of the remaining gap.
set core_mean [mean_clock_arrival core_clk ss]
set cfg_mean [mean_clock_arrival cfg_clk ss]
puts $report [format "mean arrival before balance: core_clk %.1f cfg_clk %.1f" $core_mean $cfg_mean]
set cfg_root [[$block findBTerm cfg_clk] getNet]
set root_location [lmap value [center [[$block findBTerm cfg_clk] getBBox]] {expr {double($value) / $dbu}}]
set added 0
set step 0.0
while {$core_mean - $cfg_mean > 10.0 && $added < 32} {
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(0.8 * ($core_mean - $cfg_mean) / $step))}]
  }
  set before $cfg_mean
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$cfg_root getName] -buffer_cell $balance_buffer \
      -buffer_name cfg_clk_balance_$added -location $root_location
    incr added
  }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk ss]
  set step [expr {max(5.0, ($cfg_mean - $before) / $count)}]
}
puts $report [format "mean arrival after %d balance buffers: core_clk %.1f cfg_clk %.1f" $added $core_mean $cfg_mean]
puts $report [format "fast corner: core_clk %.1f cfg_clk %.1f" [mean_clock_arrival core_clk ff] [mean_clock_arrival cfg_clk ff]]
detailed_placement

# scan reorder
# A scan link between registers of different leaf nets needs hold buffers whenever the capturing
# clock is the later one. Each chain keeps its flops, its lockup latch and its ends, but inside a
# clock domain its flops are taken leaf by leaf, each next leaf the nearest one that is at most
# 2 ps later, and a new descent starts from the latest leaf left when there is none. Inside a
# leaf the flops go in nearest-neighbour order.
proc chain_sink {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && ![string match scan_out_*_buffer [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set below [chain_sink [$output getNet]]
        if {[llength $below]} {
          lappend ::scan_buffers $inst
        }
        lappend found {*}$below
      }
    }
  }
  return $found
}

proc nearest_first {entries here} {
  set best ""
  set best_distance ""
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

set scan_buffers {}
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/cts.tcl, the chains of flow/scan_stitch.tcl reordered on the clock tree"
puts $chain_file "# position instance parity, where parity is the number of inversions from scan_in modulo 2"
set links_before 0
set links_after 0
for {set chain 0} {$chain < 12} {incr chain} {
  # A segment starts on the net that feeds its first scan input now, so that a port buffer or
  # a repair buffer in front of it stays.
  set sinks [chain_sink [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set segments {}
  set segment {}
  set segment_input [[lindex $sinks 0] getNet]
  while {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend segments [list $segment_input $segment]
      set segment {}
      set sinks [chain_sink [[$inst findITerm Q] getNet]]
      set segment_input [[lindex $sinks 0] getNet]
      continue
    }
    lappend segment $inst
    set sinks [chain_sink [[$inst findITerm QN] getNet]]
  }
  lappend segments [list $segment_input $segment]
  set tail [[$block findInst scan_out_${chain}_buffer] findITerm A]
  if {[llength $sinks] != 0} {
    error "cts: scan chain $chain branches after [llength $segment] flops"
  }

  set lines {}
  set parity 0
  set length 0
  foreach entry $segments {
    lassign $entry segment_input flops
    set by_leaf [dict create]
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      lassign [center [$flop getBBox]] x y
      dict lappend by_leaf [$leaf getName] [list $flop $x $y]
    }
    set leaves_left {}
    dict for {leaf members} $by_leaf {
      set arrival [clock_arrival [pin_name [[lindex $members 0 0] findITerm CLK]]]
      lassign [lrange [lindex $members 0] 1 2] x y
      lappend leaves_left [list $leaf $x $y $arrival]
    }
    set order {}
    set here [lrange [lindex $leaves_left 0] 1 2]
    set level ""
    while {[llength $leaves_left]} {
      set allowed {}
      if {$level ne ""} {
        foreach leaf $leaves_left {
          if {[lindex $leaf 3] <= $level + 2.0} {
            lappend allowed $leaf
          }
        }
      }
      if {[llength $allowed]} {
        set next [nearest_first $allowed $here]
      } else {
        set next [lindex [lsort -real -decreasing -index 3 $leaves_left] 0]
      }
      set index [lsearch -exact $leaves_left $next]
      set leaves_left [lreplace $leaves_left $index $index]
      set level [lindex $next 3]
      set members [dict get $by_leaf [lindex $next 0]]
      while {[llength $members]} {
        set flop [nearest_first $members $here]
        set index [lsearch -exact $members $flop]
        set members [lreplace $members $index $index]
        lappend order [lindex $flop 0]
        set here [lrange $flop 1 2]
      }
    }

    foreach old $flops new $order {
      if {[[$old findITerm CLK] getNet] ne [[$new findITerm CLK] getNet]} {
        incr links_before
      }
    }
    set previous $segment_input
    set previous_leaf ""
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      if {$previous_leaf ne "" && $previous_leaf ne [[$flop findITerm CLK] getNet]} {
        incr links_after
      }
      set previous_leaf [[$flop findITerm CLK] getNet]
      set previous [[$flop findITerm QN] getNet]
      incr length
      lappend lines "  $length [$flop getName] $parity"
      set parity [expr {1 - $parity}]
    }
    set last_output $previous
    if {[llength $lines] && $entry ne [lindex $segments end]} {
      set latch [$block findInst scan_lockup_$chain]
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
      # The latch joins the leaf net of the new last flop, so it moves next to that flop. Left
      # where the stitch put it, its branch reached a clock slew of 178.4 ps (sign-off run 016).
      lassign [center [[lindex $order end] getBBox]] x y
      $latch setLocation $x $y
      lappend lines "  lockup [$latch getName]"
    }
  }
  set driver [driver_of [$tail getNet]]
  if {$driver ne "" && ![is_port $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend scan_buffers [$driver getInst]
  }
  $tail disconnect
  $tail connect $last_output

  # The output buffer moves next to the new last flop, so that it drives the wire to the
  # east edge and repair can buffer that wire.
  lassign [center [[lindex $order end] getBBox]] x y
  [$tail getInst] setLocation $x $y
  puts $chain_file "chain $chain length $length scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] out_parity $parity"
  foreach line $lines {
    puts $chain_file $line
  }
}
close $chain_file

# buffers that only fed a scan input before the reorder
# They are cut loose here and removed at the start of the routing stage, because destroying
# cells in a session whose timer has seen them stopped the resizer later (ORD-2018), and
# remove_buffers took the whole clock tree with them. A cut buffer puts its own driver up for
# the next round, so whole chains of them go.
set candidates [lsort -unique $scan_buffers]
set cut 0
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[$input getNet] eq "NULL"} {
      continue
    }
    if {[$output getNet] ne "NULL" && ([llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]])} {
      continue
    }
    set driver [driver_of [$input getNet]]
    $input disconnect
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    incr cut
    if {$driver ne "" && ![is_port $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend next [$driver getInst]
    }
  }
  set candidates [lsort -unique $next]
}
puts $report "scan reorder: links between leaf nets $links_before before, $links_after after, $cut buffers cut loose"
flush $report

# timing repair
# The SDC is read again with the tree in place, so that port budgets count from the mean
# register arrival. Repair runs on both corners at once.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
estimate_parasitics -placement
report_corner_slack $report "after tree"

# The reordered scan links are new wires, some of them long. The margin of 20% on slew and load
# leaves room for global routing, whose wires came out longer than the placement estimate: a
# crossbar wire from lane 3 to host 1 reached a slew of 670 ps there (run 011).
repair_design -slew_margin 20 -cap_margin 20

repair_setup $report
# A second hold pass picks up the endpoints that the first one leaves at its pass limit.
repair_timing -hold -hold_margin 10 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corner_slack $report "after repair"
report_clock_skew >> $build_dir/cts_skew.rpt
close $report

write_db $build_dir/10_cts.odb
