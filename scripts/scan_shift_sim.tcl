# BARV_CHECK_NETLIST=netlist.v BARV_CHECK_CHAINS=scan_chains.txt BARV_CHECK_DIR=folder tclsh scripts/scan_shift_sim.tcl
set netlist [file normalize $::env(BARV_CHECK_NETLIST)]
set chain_file $::env(BARV_CHECK_CHAINS)
set work [file normalize $::env(BARV_CHECK_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set pattern_length 600
file mkdir $work

proc fail {message} {
  puts "scan_shift_sim: $message"
  puts "CHECK scan_shift_sim - 0 FAIL"
  exit 1
}

# chains as the stitching stage describes them
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) length (\d+) .* out_parity (\d)} $line -> chain length parity]} {
    lappend chains [list $chain $length $parity]
  }
}
close $channel
if {[llength $chains] != 12} {
  fail "[llength $chains] chains described in $chain_file"
}

# cell models
# Yosys turns the kit's Liberty into behavioural modules. It leaves out the clock gates, whose
# model is written below from the cell's function: a latch open while CLK is low.
set libraries {}
foreach tag {L R SL} {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
if {![file exists $work/cells.v]} {
  exec yosys -q -p "read_liberty -ignore_miss_func [join $libraries { }]; write_verilog -noattr $work/cells.v" 2>@1
}

set channel [open $netlist]
set text [read $channel]
close $channel
set models [open $work/models.v w]
foreach master [lsort -unique [regexp -all -inline {ICGx\w+_ASAP7_75t_\w+} $text]] {
  puts $models "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  reg enable;"
  puts $models "  always @* if (!CLK) enable = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable;"
  puts $models "endmodule"
}

# The macros only feed functional data inputs, which scan enable bypasses, so they are stubs
# with their LEF pins and a constant output.
foreach master [lsort -unique [regexp -all -inline {fake(?:ram|regfile)\w+} $text]] {
  set pins [dict create]
  set channel [open $platform/lef/$master.lef]
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {DIRECTION\s+(\w+)} $line -> direction]} {
      if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend pins $base [list $direction $bit]
      } elseif {$pin ni {VDD VSS}} {
        dict lappend pins $pin [list $direction -1]
      }
      set pin ""
    }
  }
  close $channel
  set ports {}
  set body {}
  dict for {name bits} $pins {
    set direction [expr {[lindex $bits 0 0] eq "OUTPUT" ? "output" : "input"}]
    set top [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 1}]]
    set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
    lappend ports "$direction $range$name"
    if {$direction eq "output"} {
      lappend body "  assign $name = 0;"
    }
  }
  puts $models "module $master ([join $ports {, }]);"
  puts $models [join $body \n]
  puts $models "endmodule"
}
close $models

# testbench
# Every chain shifts the same pseudo-random stream, taken at a different phase. After a chain
# of length L the bit that entered L clocks earlier must come out, inverted when L is odd.
set bench [open $work/scan_shift_tb.sv w]
puts $bench "module scan_shift_tb;"
puts $bench "  reg core_clk = 0;"
puts $bench "  reg \[11:0\] scan_in = 0;"
puts $bench "  wire \[11:0\] scan_out;"
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set stream_length [expr {$longest + $pattern_length + 12 * 37}]
puts $bench "  reg \[$stream_length - 1:0\] stream;"
puts $bench "  integer cycle;"
puts $bench "  integer errors = 0;"
puts $bench "  barv dut (.core_clk(core_clk), .cfg_clk(core_clk), .core_rst_n(1'b1), .cfg_rst_n(1'b1),"
puts $bench "    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .test_mode(1'b1), .mbist_mode(1'b0), .mbist_start(1'b0));"
puts $bench "  always #5 core_clk = ~core_clk;"
puts $bench "  initial begin"
puts $bench "    for (cycle = 0; cycle < $stream_length; cycle = cycle + 1)"
puts $bench "      stream\[cycle\] = ((cycle * 7919 + cycle / 13) % 29) < 14;"
puts $bench "    for (cycle = 0; cycle < $longest + $pattern_length; cycle = cycle + 1) begin"
puts $bench "      @(negedge core_clk);"
foreach chain $chains {
  lassign $chain index length parity
  set phase [expr {$index * 37}]
  puts $bench "      if (cycle >= $length && cycle < $length + $pattern_length && scan_out\[$index\] !== (stream\[cycle - $length + $phase\] ^ 1'b$parity)) begin"
  puts $bench "        if (errors < 20) \$display(\"chain $index cycle %0d: scan_out %b\", cycle, scan_out\[$index\]);"
  puts $bench "        errors = errors + 1;"
  puts $bench "      end"
  puts $bench "      scan_in\[$index\] = stream\[cycle + $phase\];"
}
puts $bench "    end"
puts $bench "    \$display(\"CHECK scan_shift_sim %0d 0 %s\", errors, errors == 0 ? \"PASS\" : \"FAIL\");"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench "endmodule"
close $bench

# build and run
set log $work/verilator.log
if {[catch {exec verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir $work/obj $work/scan_shift_tb.sv $netlist $work/models.v $work/cells.v > $log 2>@1}]} {
  fail "verilator could not build the bench, see $log"
}
if {[catch {exec $work/obj/Vscan_shift_tb} output]} {
  puts $output
  fail "the bench stopped"
}
puts $output
if {![regexp {CHECK scan_shift_sim \d+ 0 PASS} $output]} {
  exit 1
}
