# BARV_CHECK_NETLIST=final.v BARV_CHECK_ODB=final.odb BARV_CHECK_SPEF=final.ss.spef BARV_CHECK_DIR=folder tclsh scripts/idle_ratio.tcl
# Without BARV_CHECK_SPEF the wires are estimated from the placement of the database.
set netlist [file normalize $::env(BARV_CHECK_NETLIST)]
set database [file normalize $::env(BARV_CHECK_ODB)]
set parasitics "estimate_parasitics -placement"
set wires "parasitics estimated from the placement of $database"
if {[info exists ::env(BARV_CHECK_SPEF)]} {
  set parasitics "read_spef [file normalize $::env(BARV_CHECK_SPEF)]"
  set wires "parasitics from [file normalize $::env(BARV_CHECK_SPEF)]"
}
set work [file normalize $::env(BARV_CHECK_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set period_ns 0.9434
set limit 15.0
set corner TT
file mkdir $work

proc fail {message} {
  puts "idle_ratio: $message"
  puts "CHECK idle_ratio - $::limit FAIL"
  exit 1
}

# cell models
# As in the scan simulation: Liberty functions from Yosys, and a latch model for the clock gates.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
if {![file exists $work/cells.v]} {
  exec yosys -q -p "read_liberty -ignore_miss_func [join $libraries { }]; write_verilog -noattr $work/cells.v" 2>@1
}
set channel [open $netlist]
set text [read $channel]
close $channel
set models [open $work/clock_gates.v w]
foreach master [lsort -unique [regexp -all -inline {ICGx\w+_ASAP7_75t_\w+} $text]] {
  puts $models "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  reg enable;"
  puts $models "  always @* if (!CLK) enable = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable;"
  puts $models "endmodule"
}
close $models

# The bench runs unchanged under a wrapper that writes the activity of the netlist between two
# times, and stops there.
set wrapper [open $work/power_top.sv w]
puts $wrapper "`timescale 1ns/1ps"
puts $wrapper "module power_top;"
puts $wrapper "  barv_tb bench ();"
puts $wrapper "  real from_ns;"
puts $wrapper "  real to_ns;"
puts $wrapper "  initial begin"
puts $wrapper "    if (\$value\$plusargs(\"window_from_ns=%f\", from_ns) && \$value\$plusargs(\"window_to_ns=%f\", to_ns)) begin"
puts $wrapper "      #(from_ns);"
puts $wrapper "      \$dumpfile(\"$work/activity.saif\");"
puts $wrapper "      \$dumpvars(0, bench.dut);"
puts $wrapper "      #(to_ns - from_ns);"
puts $wrapper "      \$finish;"
puts $wrapper "    end"
puts $wrapper "  end"
puts $wrapper "endmodule"
close $wrapper

set macro_models [lsearch -all -inline -not [glob tb/models/*.v] *ICG*]
set log $work/verilator.log
if {[catch {exec verilator --binary --timing --trace-saif --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module power_top -Mdir $work/obj -Itb $work/power_top.sv tb/barv_ref_pkg.sv tb/barv_tb.sv \
    $netlist $work/clock_gates.v $work/cells.v {*}$macro_models > $log 2>@1}]} {
  fail "verilator could not build the bench, see $log"
}

# activity of each window
# The first run finds the window from the bench's own figures, the second records it.
set power {}
foreach test {idle workload} {
  catch {exec $work/obj/Vpower_top +test=$test +period_ns=$period_ns} output
  if {![regexp "FIGURE ${test}_start_ns (\\d+)" $output -> from] || ![regexp "FIGURE ${test}_end_ns (\\d+)" $output -> to]} {
    fail "the $test run gave no window"
  }
  if {![regexp {BENCH PASS} $output]} {
    fail "the $test run failed on the netlist"
  }
  file delete $work/activity.saif
  catch {exec $work/obj/Vpower_top +test=$test +period_ns=$period_ns +window_from_ns=$from +window_to_ns=$to}
  if {![file exists $work/activity.saif]} {
    fail "the $test run wrote no activity"
  }
  # The SAIF counts toggles from the start of recording but gives the whole run as its duration,
  # which would dilute every activity by the time before the window, so the duration is set to
  # the window. Verilator also writes the bench's package as a second top instance, which the
  # reader refuses, so only the wrapper's tree is kept.
  set channel [open $work/activity.saif]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^ \(INSTANCE (\S+)} $line -> name]} {
      set skipping [expr {$name ne "power_top"}]
    }
    if {!$skipping} {
      lappend kept $line
    }
    if {$skipping && $line eq " )"} {
      set skipping 0
    }
  }
  set text [join $kept \n]
  if {![regsub {\(DURATION \d+\)} $text "(DURATION [expr {($to - $from) * 1000}])" text]} {
    fail "the $test activity has no duration"
  }
  set channel [open $work/$test.saif w]
  puts -nonewline $channel $text
  close $channel

  set script [open $work/power_$test.tcl w]
  puts $script "source flow/settings.tcl"
  puts $script "read_libraries $corner"
  puts $script "read_db $database"
  puts $script "set ::clock_tree_built 1"
  puts $script "read_sdc \$sdc_file"
  puts $script "source \$rc_file"
  puts $script "set_wire_rc -clock -layer M5"
  puts $script $parasitics
  puts $script "read_saif -scope power_top/bench/dut $work/$test.saif"
  puts $script "report_activity_annotation"
  puts $script "report_power -format json -digits 6 > $work/power_$test.json"
  close $script
  if {[catch {exec openroad -exit -no_init -threads 4 $work/power_$test.tcl > $work/power_$test.log 2>@1}]} {
    fail "power of the $test run could not be computed, see $work/power_$test.log"
  }
  set channel [open $work/power_$test.log]
  set log [read $channel]
  close $channel
  if {![regexp -line {^saif\s+(\d+)} $log -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $log -> unannotated]} {
    fail "no activity annotation in $work/power_$test.log"
  }
  set pins [expr {$annotated + $unannotated}]
  if {$annotated == 0} {
    fail "the $test activity annotated no pin"
  }
  puts [format "idle_ratio: %s activity from the simulation on %d of %d pins (%.1f%%), the rest propagated" \
    $test $annotated $pins [expr {100.0 * $annotated / $pins}]]
  set channel [open $work/power_$test.json]
  set report [read $channel]
  close $channel
  set cells 0.0
  foreach group {Clock Sequential Combinational} {
    if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"total\"\\s*:\\s*(\[-0-9.eE+\]+)" $report -> value]} {
      fail "no $group power in $work/power_$test.json"
    }
    dict set power $test $group $value
    set cells [expr {$cells + $value}]
  }
  puts [format "idle_ratio: %s window %d to %d ns, standard cells %.4g W" $test $from $to $cells]
  dict set power $test cells $cells
}

# split by group
# The groups are those of report_power: clock network cells, registers, and all other standard cells.
puts "idle_ratio: power at $corner with the typical macro views, $wires"
puts [format "idle_ratio: %-15s %10s %14s %9s" group "idle (mW)" "workload (mW)" "idle (%)"]
foreach {group name} {Clock "clock network" Sequential sequential Combinational combinational cells "standard cells"} {
  set idle [dict get $power idle $group]
  set workload [dict get $power workload $group]
  set share -
  if {$workload > 0} {
    set share [format %.2f [expr {100.0 * $idle / $workload}]]
  }
  puts [format "idle_ratio: %-15s %10.4f %14.4f %9s" $name [expr {1e3 * $idle}] [expr {1e3 * $workload}] $share]
}

if {[dict get $power workload cells] <= 0} {
  fail "the workload gave no standard-cell power"
}
set ratio [expr {100.0 * [dict get $power idle cells] / [dict get $power workload cells]}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK idle_ratio %.2f %.1f %s" $ratio $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
