# Clock balance on the routed database, sourced by the ECO stage.
#
# Sign-off holds every register on a port path within 5% of the period of its clock's mean
# arrival (47.2 ps for core_clk), at each corner. The tree stage balances its branches and leaves
# on estimated wires, and routed wires move them apart: on the global-route wires of run 078 the
# registers behind host 1's clock gate arrived 28 ps after the clock's mean on average, 195 port
# registers lay more than 30 ps from the mean at SS, and the worst, behind lane 1's gate, 79.3 ps
# late, where its leaves take a slow slew from a long upper net. On extracted wires, at SS:
#  1. Branches. Each clock gate's registers whose mean lies more than $port_clock_branch ps from
#     their clock's mean move as a whole: a late branch loses buffers of the delay chain that
#     feeds only its gate, an early one gains buffers of the chain's kind in front of its gate.
#  2. Port registers still more than $port_clock_limit ps from the mean, after the branch
#     moves are counted, move in groups of their leaf net and side, at most $port_clock_group
#     registers a group: an early group behind a chain of balance buffers (one per 18 ps, as
#     the tree stage's leaf balance), a late group onto a new buffer beside it that taps an upper
#     net of the same gated subtree, the one whose driver's arrival plus the new buffer's
#     estimated delay lies nearest the mean, with at most $port_clock_taps taps on one upper
#     net, since each tap slows the subtree below it. No tap lies above the register's own gate.
# New cells are placed beside what they drive and legalized by the ECO stage, which routes again
# every net in port_clock_touched. The figures are estimates until the views are extracted again.

set port_clock_limit 30.0
set port_clock_branch 12.0
set port_clock_group 16
set port_clock_taps 3
set port_clock_step 18.0
set port_clock_chain BUFx12_ASAP7_75t_L
set port_clock_touched {}
set port_clock_balance BUFx4_ASAP7_75t_L
set port_clock_tap BUFx8_ASAP7_75t_L
# Estimated delay of a new tap buffer with its few registers, and of its input wire per um,
# at SS. A leaf buffer of eight registers nearby took 38 ps from its input to its registers on
# the global-route wires of run 078.
set port_clock_tap_delay 38.0
set port_clock_tap_wire 0.12

proc port_clock_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc port_clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival of a rising clock edge at a pin at SS, in ps, or "" where none arrives.
proc port_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ ss } [$path tag]]} {
      continue
    }
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    return ""
  }
  return [expr {$worst * 1e12}]
}

# Registers on port paths, as the tree stage finds them.
proc port_clock_registers {} {
  set found {}
  set data_ports {host_* lane_* axi_* scan_in* scan_out* mbist_start mbist_done mbist_fail}
  foreach pin [get_fanout -from [get_ports -filter "direction == input" $data_ports] -endpoints_only -flat] {
    lappend found [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" $data_ports] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend found [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $found]
}

# The clock gate behind a register's clock pin, or "" where none is.
proc port_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return ""
}

# Register clock arrivals at SS: a dict of clock root to arrivals, and one of register name to
# {root arrival}.
proc port_clock_arrivals {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set by_root [dict create]
  set by_register [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [port_clock_arrival [port_clock_pin_name $clock_pin]]
    if {$arrival eq ""} {
      continue
    }
    set root [clock_root $clock_pin]
    dict lappend by_root $root $arrival
    dict set by_register [$inst getName] [list $root $arrival]
  }
  return [list $by_root $by_register]
}

# Port registers over the limit, as a list of {offset register clock_pin}.
proc port_clock_offenders {registers by_root by_register limit} {
  set found {}
  foreach inst $registers {
    if {![dict exists $by_register [$inst getName]]} {
      continue
    }
    lassign [dict get $by_register [$inst getName]] root arrival
    set offset [expr {$arrival - [port_clock_mean [dict get $by_root $root]]}]
    if {abs($offset) > $limit} {
      lappend found [list $offset $inst [$inst findITerm CLK]]
    }
  }
  return $found
}

proc port_clock_summary {channel label registers by_root by_register} {
  set worst 0.0
  set worst_name ""
  set over 0
  foreach inst $registers {
    if {![dict exists $by_register [$inst getName]]} {
      continue
    }
    lassign [dict get $by_register [$inst getName]] root arrival
    set offset [expr {abs($arrival - [port_clock_mean [dict get $by_root $root]])}]
    if {$offset > $::port_clock_limit} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_name [$inst getName]
    }
  }
  puts $channel [format "%s: port registers %d, %d over %.0f ps from their clock's mean at SS, worst %.1f ps at %s" \
    $label [llength $registers] $over $::port_clock_limit $worst $worst_name]
  flush $channel
}

# Upper nets of a clock net within its gated subtree, nearest first: each entry is the net and
# its driver's output pin. The walk stops at a clock gate's output or a port.
proc port_clock_upper_nets {net} {
  set found {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
    set upper_driver [driver_of $net]
    if {$upper_driver eq "" || [is_port $upper_driver]} {
      break
    }
    lappend found [list $net $upper_driver]
    if {![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
  }
  return $found
}

proc port_clock_touch {net} {
  lappend ::port_clock_touched $net
}

# Buffers of the delay chain that feeds only this gate, nearest the gate first, each with its
# delay at SS in ps.
proc port_clock_chain {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set input [lindex [input_iterms $inst] 0]
    set out [port_clock_arrival [port_clock_pin_name $driver]]
    set in [port_clock_arrival [port_clock_pin_name $input]]
    if {$out eq "" || $in eq ""} {
      break
    }
    lappend found [list $inst [expr {$out - $in}]]
    set net [$input getNet]
  }
  return $found
}

# Step 1: moves each branch, and returns a dict of gate name to its estimated shift in ps.
proc port_clock_branches {channel by_register} {
  set block [ord::get_db_block]
  set gates [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![dict exists $by_register [$inst getName]]} {
      continue
    }
    lassign [dict get $by_register [$inst getName]] root arrival
    dict lappend roots $root $arrival
    set gate [port_clock_gate $clock_pin]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $arrival
    }
  }
  set shifts [dict create]
  set chain_master [[ord::get_db] findMaster $::port_clock_chain]
  set added 0
  dict for {gate_name arrivals} $gates {
    set gate [$block findInst $gate_name]
    set root [clock_root [$gate findITerm CLK]]
    set offset [expr {[port_clock_mean $arrivals] - [port_clock_mean [dict get $roots $root]]}]
    if {abs($offset) <= $::port_clock_branch} {
      continue
    }
    set shift 0.0
    if {$offset > 0} {
      # remove chain buffers, nearest the gate first, while that brings the branch nearer
      set removed 0
      foreach entry [port_clock_chain $gate] {
        lassign $entry buffer delay
        if {abs($offset - $shift - $delay) >= abs($offset - $shift)} {
          break
        }
        set input_net [[lindex [input_iterms $buffer] 0] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        set sink ""
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            set sink $iterm
          }
        }
        $sink disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        $sink connect $input_net
        port_clock_touch $input_net
        set shift [expr {$shift + $delay}]
        incr removed
      }
      set shift [expr {-$shift}]
      set action "$removed chain buffers removed"
    } else {
      # add chain buffers in front of the gate; their delay is read off the chains of the others
      set count [expr {round(-$offset / 26.0)}]
      if {$count < 1} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set upstream [$clock_pin getNet]
      port_clock_touch $upstream
      $clock_pin disconnect
      lassign [port_clock_center [$gate getBBox]] gx gy
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $chain_master port_clock_chain_$added]
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        set upstream [odb::dbNet_create $block port_clock_chain_$added]
        $upstream setSigType CLOCK
        [$buffer findITerm Y] connect $upstream
        port_clock_touch $upstream
        incr added
      }
      $clock_pin connect $upstream
      set shift [expr {26.0 * $count}]
      set action "$count chain buffers added"
    }
    dict set shifts $gate_name $shift
    puts $channel [format "clock balance: branch %s (%d registers) at %+.1f ps: %s, estimated %+.1f ps" \
      $gate_name [llength $arrivals] $offset $action [expr {$offset + $shift}]]
  }
  flush $channel
  return $shifts
}

# The repair. Returns the number of cells added or removed and registers moved.
proc repair_port_clocks {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_clock_registers]
  lassign [port_clock_arrivals] by_root by_register
  port_clock_summary $channel "port clocks before" $registers $by_root $by_register

  # step 1, and the arrivals that it leads to
  set shifts [port_clock_branches $channel $by_register]
  set shifted [dict create]
  set by_root [dict create]
  dict for {name entry} $by_register {
    lassign $entry root arrival
    set gate [port_clock_gate [[$block findInst $name] findITerm CLK]]
    if {$gate ne "" && [dict exists $shifts [$gate getName]]} {
      set arrival [expr {$arrival + [dict get $shifts [$gate getName]]}]
    }
    dict set shifted $name [list $root $arrival]
    dict lappend by_root $root $arrival
  }
  set by_register $shifted
  port_clock_summary $channel "port clocks after the branch moves, estimated" $registers $by_root $by_register
  set offenders [port_clock_offenders $registers $by_root $by_register $::port_clock_limit]

  # step 2: groups of one leaf net and one side, split along their longer spread
  set sides [dict create]
  foreach entry $offenders {
    lassign $entry offset inst clock_pin
    set key [list [[$clock_pin getNet] getName] [expr {$offset > 0 ? "late" : "early"}]]
    dict lappend sides $key $entry
  }
  set groups {}
  dict for {key entries} $sides {
    set points {}
    foreach entry $entries {
      lassign [port_clock_center [[lindex $entry 1] getBBox]] x y
      lappend points [list $entry $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set count [expr {int(ceil([llength $points] / double($::port_clock_group)))}]
    set size [expr {int(ceil([llength $points] / double($count)))}]
    for {set start 0} {$start < [llength $points]} {incr start $size} {
      lappend groups [list {*}$key [lmap point [lrange $points $start [expr {$start + $size - 1}]] {lindex $point 0}]]
    }
  }
  set balance_master [[ord::get_db] findMaster $::port_clock_balance]
  set tap_master [[ord::get_db] findMaster $::port_clock_tap]
  set taps [dict create]
  set added 0
  set moved 0
  set left 0
  foreach group $groups {
    lassign $group net_name side entries
    set net [$block findNet $net_name]
    set root [clock_root [lindex [lindex $entries 0] 2]]
    set target [port_clock_mean [dict get $by_root $root]]
    set xs {}
    set ys {}
    set offsets {}
    foreach entry $entries {
      lassign [port_clock_center [[lindex $entry 1] getBBox]] x y
      lappend xs $x
      lappend ys $y
      lappend offsets [lindex $entry 0]
    }
    set cx [expr {round([port_clock_mean $xs])}]
    set cy [expr {round([port_clock_mean $ys])}]
    set offset [port_clock_mean $offsets]
    if {$side eq "early"} {
      set count [expr {max(1, min(6, round(-$offset / $::port_clock_step)))}]
      set upstream $net
      port_clock_touch $net
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $balance_master port_clock_buffer_$added]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        set upstream [odb::dbNet_create $block port_clock_$added]
        $upstream setSigType CLOCK
        [$buffer findITerm Y] connect $upstream
        port_clock_touch $upstream
        incr added
      }
      set predicted [expr {$offset + $count * $::port_clock_step}]
      set source "$count balance buffers"
    } else {
      # The upper nets' arrivals are read before this pass's taps; a branch move shifts them
      # as it shifts the registers.
      set gate [port_clock_gate [lindex [lindex $entries 0] 2]]
      set shift [expr {$gate ne "" && [dict exists $shifts [$gate getName]] ? [dict get $shifts [$gate getName]] : 0.0}]
      set best ""
      foreach upper [port_clock_upper_nets $net] {
        lassign $upper upper_net upper_driver
        if {[dict exists $taps [$upper_net getName]] && [dict get $taps [$upper_net getName]] >= $::port_clock_taps} {
          continue
        }
        set arrival [port_clock_arrival [port_clock_pin_name $upper_driver]]
        if {$arrival eq ""} {
          continue
        }
        lassign [port_clock_center [[$upper_driver getInst] getBBox]] ux uy
        set distance [expr {(abs($ux - $cx) + abs($uy - $cy)) / double($dbu)}]
        set estimate [expr {$arrival + $shift + $::port_clock_tap_delay + $::port_clock_tap_wire * $distance - $target}]
        if {$best eq "" || abs($estimate) < abs([lindex $best 1])} {
          set best [list $upper_net $estimate]
        }
      }
      if {$best eq "" || abs([lindex $best 1]) >= abs($offset)} {
        puts $channel [format "port clocks: %d late registers on %s (%+.1f ps) left, no upper net with a free tap is nearer the mean" \
          [llength $entries] $net_name $offset]
        incr left [llength $entries]
        continue
      }
      lassign $best upper_net predicted
      dict incr taps [$upper_net getName]
      set buffer [odb::dbInst_create $block $tap_master port_clock_buffer_$added]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $upper_net
      port_clock_touch $upper_net
      port_clock_touch $net
      set upstream [odb::dbNet_create $block port_clock_$added]
      $upstream setSigType CLOCK
      [$buffer findITerm Y] connect $upstream
      port_clock_touch $upstream
      incr added
      set source "a tap on [$upper_net getName]"
    }
    foreach entry $entries {
      set clock_pin [lindex $entry 2]
      $clock_pin disconnect
      $clock_pin connect $upstream
      incr moved
    }
    puts $channel [format "port clocks: %d %s registers on %s at %+.1f ps moved to %s, estimated %+.1f ps" \
      [llength $entries] $side $net_name $offset $source $predicted]
  }
  puts $channel "port clocks: $moved registers moved, $added buffers added, $left left"
  flush $channel
  return [expr {$moved + $added + [llength $::port_clock_touched]}]
}
