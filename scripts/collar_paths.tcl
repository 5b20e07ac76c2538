# BARV_CHECK_ODB=final.odb BARV_CHECK_SPEF=final.ss.spef openroad -exit -no_init -threads 4 scripts/collar_paths.tcl
# Without BARV_CHECK_SPEF the wires are estimated from the placement of the database.
source flow/settings.tcl
set limit 1
set pin_types {
  address {addr_in waddr_in raddr_in}
  "write data" {wd_in wdata_in}
  "write or chip enable" {we_in ce_in wen_in ren_in}
  "read data" {rd_out rdata_out}
}

# The wrapper ties the register file's write mask high, so it has no path.
set pins_without_path {clk wclk rclk wmask_in}

proc fail {message} {
  puts "collar_paths: $message"
  puts "CHECK collar_mux_levels - $::limit FAIL"
  exit 1
}

read_libraries SS
read_db $::env(BARV_CHECK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(BARV_CHECK_SPEF)]} {
  read_spef $::env(BARV_CHECK_SPEF)
  set wires "parasitics from $::env(BARV_CHECK_SPEF)"
} else {
  source $rc_file
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "parasitics estimated from the placement"
}
puts "collar_paths: SS Liberty, func mode, $wires"

# test logic
# Flattening keeps the names of the collar's registers but not of its gates, and synthesis may
# spread one mux over two gates or merge it into functional ones. So a mux level is found by its
# function: a gate on the path is one level when the test select alone, with the BIST select
# registers set for an input pin or test_mode set for a read data pin, makes its output
# independent of the path. Every other input is left unknown.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $registers]} {
  fail "no register in the design"
}

proc is_test_register {name} {
  return [expr {[string match *u_mbist* $name] || [string match *u_collar* $name]}]
}

proc boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [dict exists $::registers [$inst getName]] || [string match {ICG*} [$master getName]]}]
}

proc inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {net} {
  set iterm [driver $net]
  return [expr {$iterm ne "" && [string match {TIE*} [[[$iterm getInst] getMaster] getName]]}]
}

# Liberty functions as Tcl expressions over the array v.
set functions {}
proc function {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::functions $key]} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      fail "no Liberty cell for [$master getName]"
    }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    set text [expr {$port eq "NULL" ? "" : [$port function]}]
    if {$text eq "" || ![regexp {^[A-Za-z0-9_ ()*+!]+$} $text]} {
      fail "function of $key cannot be read: '$text'"
    }
    set text [string map {* & + |} $text]
    dict set ::functions $key [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)}]
  }
  return [dict get $::functions $key]
}

# Output of a gate with the pins in known set as given and every other input tried at 0 and 1.
# Returns the set of values the output takes.
proc outcomes {iterm known} {
  set body [function $iterm]
  set free {}
  foreach input [[$iterm getInst] getITerms] {
    set name [[$input getMTerm] getName]
    if {[$input isInputSignal] && ![dict exists $known $name]} {
      lappend free $name
    }
  }
  if {[llength $free] > 10} {
    return {0 1}
  }
  set seen {}
  for {set code 0} {$code < (1 << [llength $free])} {incr code} {
    array unset v
    dict for {name value} $known {
      set v($name) $value
    }
    set bit 0
    foreach name $free {
      set v($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    set value [expr $body]
    if {$value ni $seen} {
      lappend seen $value
      if {[llength $seen] == 2} {
        break
      }
    }
  }
  return $seen
}

# sources
# BIST runs set the controllers' select registers and mbist_mode. Scan sets test_mode. The
# functional mode clears all three, and a path that they block there (the scan bypass from the
# write data) is no functional path.
set test_sources {}
set scenario_values {bist {} scan {} func {}}
foreach {name bist scan} {test_mode 0 1 mbist_mode 1 0} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the port $name"
  }
  set net [$bterm getNet]
  lappend test_sources $net
  dict set scenario_values bist [$net getName] $bist
  dict set scenario_values scan [$net getName] $scan
  dict set scenario_values func [$net getName] 0
}
set test_registers 0
set select_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $registers $name] || ![is_test_register $name]} {
    continue
  }
  incr test_registers
  foreach iterm [outputs $inst] {
    lappend test_sources [$iterm getNet]
    if {[string match *u_mbist*_select* $name]} {
      set inverted [string match *N [[$iterm getMTerm] getName]]
      dict set scenario_values bist [[$iterm getNet] getName] [expr {$inverted ? 0 : 1}]
      dict set scenario_values scan [[$iterm getNet] getName] [expr {$inverted ? 1 : 0}]
      dict set scenario_values func [[$iterm getNet] getName] [expr {$inverted ? 1 : 0}]
      incr select_registers
    }
  }
}
if {!$select_registers} {
  fail "no BIST select register found"
}

# Test nets are computed from the sources alone, and they never carry a functional path.
# Influenced nets have a source anywhere in their fan-in.
set test_nets {}
set influenced {}
set queue $test_sources
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  dict set influenced [$net getName] 1
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [boundary [$sink getInst]]} {
      continue
    }
    foreach output [outputs [$sink getInst]] {
      if {![dict exists $influenced [[$output getNet] getName]]} {
        dict set influenced [[$output getNet] getName] 1
        lappend queue [$output getNet]
      }
    }
  }
}
set queue $test_sources
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $test_nets [$net getName]]} {
    continue
  }
  dict set test_nets [$net getName] 1
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [boundary [$sink getInst]]} {
      continue
    }
    set derived 1
    foreach iterm [inputs [$sink getInst]] {
      set other [$iterm getNet]
      if {![dict exists $test_nets [$other getName]] && ![is_tie $other]} {
        set derived 0
        break
      }
    }
    if {$derived} {
      foreach output [outputs [$sink getInst]] {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "collar_paths: $test_registers BIST and collar registers, $select_registers select register outputs, [dict size $test_nets] test nets"

proc test_net {net} {
  return [expr {[dict exists $::test_nets [$net getName]] || [is_tie $net]}]
}

# Constant value of a net in a scenario, or X.
set values {bist {} scan {} func {}}
proc value {net scenario} {
  set name [$net getName]
  if {[dict exists $::scenario_values $scenario $name]} {
    return [dict get $::scenario_values $scenario $name]
  }
  if {[dict exists $::values $scenario $name]} {
    return [dict get $::values $scenario $name]
  }
  set result X
  set iterm [driver $net]
  if {$iterm ne "" && ([dict exists $::influenced $name] || [is_tie $net]) && ![boundary [$iterm getInst]]} {
    set known {}
    foreach input [inputs [$iterm getInst]] {
      set input_value [value [$input getNet] $scenario]
      if {$input_value ne "X"} {
        dict set known [[$input getMTerm] getName] $input_value
      }
    }
    set seen [outcomes $iterm $known]
    if {[llength $seen] == 1} {
      set result [lindex $seen 0]
    }
  }
  dict set ::values $scenario $name $result
  return $result
}

# One when the scenario's select makes the gate's output independent of the entry pin, whatever
# its other unknown inputs are.
proc blocks {entry output scenario} {
  set body [function $output]
  set entry_name [[$entry getMTerm] getName]
  set known {}
  set free {}
  foreach input [[$entry getInst] getITerms] {
    if {![$input isInputSignal] || $input eq $entry} {
      continue
    }
    set name [[$input getMTerm] getName]
    set input_value [expr {[$input getNet] eq "NULL" ? "X" : [value [$input getNet] $scenario]}]
    if {$input_value eq "X"} {
      lappend free $name
    } else {
      dict set known $name $input_value
    }
  }
  if {[llength $free] > 10} {
    return 0
  }
  for {set code 0} {$code < (1 << [llength $free])} {incr code} {
    array unset v
    dict for {name value} $known {
      set v($name) $value
    }
    set bit 0
    foreach name $free {
      set v($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    set v($entry_name) 0
    set low [expr $body]
    set v($entry_name) 1
    if {[expr $body] != $low} {
      return 0
    }
  }
  return 1
}

# collar levels on every functional path
set before {}
set after {}

# Most input mux levels on any path from a functional register or macro to the net, or -1 where
# no functional path reaches it.
proc levels_before {net} {
  set key [$net getName]
  if {[dict exists $::before $key]} {
    return [dict get $::before $key]
  }
  dict set ::before $key -1
  set result -1
  set output [driver $net]
  if {$output eq ""} {
    set result [expr {[llength [$net getBTerms]] ? 0 : -1}]
  } elseif {[boundary [$output getInst]]} {
    set result [expr {[is_test_register [[$output getInst] getName]] ? -1 : 0}]
  } else {
    foreach entry [inputs [$output getInst]] {
      if {[test_net [$entry getNet]] || [blocks $entry $output func]} {
        continue
      }
      set levels [levels_before [$entry getNet]]
      if {$levels >= 0} {
        set result [expr {max($result, $levels + [blocks $entry $output bist])}]
      }
    }
  }
  dict set ::before $key $result
  return $result
}

# Most read bypass levels on any path from the net to a functional register, macro or output,
# or -1.
proc levels_after {net} {
  set key [$net getName]
  if {[dict exists $::after $key]} {
    return [dict get $::after $key]
  }
  dict set ::after $key -1
  set result [expr {[llength [$net getBTerms]] ? 0 : -1}]
  foreach entry [$net getITerms] {
    if {![$entry isInputSignal]} {
      continue
    }
    set inst [$entry getInst]
    if {[boundary $inst]} {
      if {![is_test_register [$inst getName]]} {
        set result [expr {max($result, 0)}]
      }
      continue
    }
    foreach output [outputs $inst] {
      if {[blocks $entry $output func]} {
        continue
      }
      set levels [levels_after [$output getNet]]
      if {$levels >= 0} {
        set result [expr {max($result, $levels + [blocks $entry $output scan])}]
      }
    }
  }
  dict set ::after $key $result
  return $result
}

# Mux levels and cells on one timed path, from the launching register or macro to the endpoint.
proc path_levels {path_end scenario} {
  set path [$path_end path]
  set pins [$path pins]
  if {[get_full_name [lindex $pins end]] ne [get_full_name [$path pin]]} {
    set pins [lreverse $pins]
  }
  set start 0
  for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -1} {
    set iterm [sta::sta_to_db_pin [lindex $pins $index]]
    if {$iterm eq "" || $iterm eq "NULL" || [boundary [$iterm getInst]]} {
      set start $index
      break
    }
  }
  set levels 0
  set cells 0
  for {set index [expr {$start + 1}]} {$index < [llength $pins] - 1} {incr index} {
    set entry [sta::sta_to_db_pin [lindex $pins $index]]
    set output [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
    if {![$entry isInputSignal] || [$output getInst] ne [$entry getInst]} {
      continue
    }
    incr cells
    incr levels [blocks $entry $output $scenario]
  }
  return [list $levels $cells [get_full_name [lindex $pins $start]] [get_full_name [lindex $pins end]]]
}

# functional paths only
# Paths launched by the BIST controllers or caught by the collar comparators are test paths.
set test_cells {}
foreach cell [all_registers -cells] {
  if {[is_test_register [get_full_name $cell]]} {
    lappend test_cells $cell
  }
}
set_false_path -from $test_cells
set_false_path -to $test_cells

# each macro master and pin type
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend masters [[$inst getMaster] getName] $inst
  }
}
if {![dict size $masters]} {
  fail "no macro in the design"
}

# Levels are given on the worst timed path, and as the most and the fewest over every functional
# path of a pin. A pin whose only driver or load is test logic (a bit the wrapper leaves unused)
# has no functional path and is counted as unused.
set worst_levels -1
puts [format "collar_paths: %-18s %-20s %5s %6s %10s %5s %6s %4s %6s  %s" \
  master "pin type" pins unused "slack (ps)" cells levels most fewest "worst path"]
foreach master [lsort [dict keys $masters]] {
  set instances [dict get $masters $master]
  set by_type {}
  set names_by_type {}
  foreach mterm [[[lindex $instances 0] getMaster] getMTerms] {
    set name [regsub {\[\d+\]$} [$mterm getName] {}]
    if {[$mterm getSigType] in {POWER GROUND} || $name in $pins_without_path} {
      continue
    }
    set type ""
    dict for {candidate names} $pin_types {
      if {$name in $names} {
        set type $candidate
      }
    }
    if {$type eq ""} {
      fail "pin [$mterm getName] of $master has no pin type"
    }
    dict lappend by_type $type [$mterm getName]
    if {![dict exists $names_by_type $type] || $name ni [dict get $names_by_type $type]} {
      dict lappend names_by_type $type $name
    }
  }

  dict for {type names} $pin_types {
    if {![dict exists $by_type $type]} {
      fail "$master has no $type pin"
    }
    set kind [expr {$type eq "read data" ? "scan" : "bist"}]
    set sta_pins {}
    set every -1
    set fewest ""
    set pin_count 0
    set unused 0
    foreach inst $instances {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni [dict get $by_type $type]} {
          continue
        }
        incr pin_count
        set net [$iterm getNet]
        set levels -1
        if {$net ne "NULL"} {
          set levels [expr {$kind eq "scan" ? [levels_after $net] : [levels_before $net]}]
        }
        if {$levels < 0} {
          incr unused
          continue
        }
        set every [expr {max($every, $levels)}]
        set fewest [expr {$fewest eq "" ? $levels : min($fewest, $levels)}]
      }
      foreach name [dict get $names_by_type $type] {
        lappend sta_pins {*}[get_pins [$inst getName]/$name*]
      }
    }
    if {[llength $sta_pins] != $pin_count} {
      fail "[llength $sta_pins] of the $pin_count $type pins of $master found in the timing graph"
    }
    if {$every < 0} {
      fail "no functional path through the $type pins of $master"
    }

    if {$kind eq "scan"} {
      set path_ends [find_timing_paths -through $sta_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -to $sta_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $path_ends]} {
      fail "no timed path through the $type pins of $master"
    }
    set path_end [lindex $path_ends 0]
    lassign [path_levels $path_end $kind] levels cells from to
    puts [format "collar_paths: %-18s %-20s %5d %6d %10.1f %5d %6d %4d %6d  %s -> %s" \
      $master $type $pin_count $unused [expr {1e12 * [$path_end slack]}] $cells $levels $every $fewest $from $to]
    set worst_levels [expr {max($worst_levels, $every, $levels)}]
  }
}

set verdict [expr {$worst_levels <= $limit ? "PASS" : "FAIL"}]
puts "CHECK collar_mux_levels $worst_levels $limit $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
