# probe, outside make: clock arrival at SS per leaf net against the mean of core_clk, latest and
# earliest leaves with their driver, spread and the arrival at the leaf buffer input
# ODB=build/barv/11_groute.odb PAR=gr openroad -exit -no_init -threads 4 runs/066/leaf_arrivals.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS FF}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::env(PAR) eq "gr"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
sta::worst_slack_cmd max
proc arr {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} { set p [$paths next]; if {![regexp {^\S+ ss } [$p tag]]} continue; set a [$p arrival]; if {$worst eq "" || $a > $worst} {set worst $a} }
  $paths finish
  return [expr {$worst eq "" ? -1 : $worst*1e12}]
}
set all {}
set leaves [dict create]
foreach inst [$block getInsts] {
  set cp [$inst findITerm CLK]
  if {$cp eq "NULL" || [$cp getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set a [arr [get_pins "[$inst getName]/CLK"]]
  if {[clock_root $cp] ne "core_clk"} continue
  lappend all $a
  dict lappend leaves [[$cp getNet] getName] [list $a [$inst getName] {*}[$inst getLocation]]
}
set m [expr {[tcl::mathop::+ {*}$all]/double([llength $all])}]
puts "core_clk mean $m n [llength $all]"
set rows {}
dict for {n regs} $leaves {
  set as [lmap r $regs {lindex $r 0}]
  set mx [tcl::mathfunc::max {*}$as]; set mn [tcl::mathfunc::min {*}$as]
  set xs [lmap r $regs {lindex $r 2}]; set ys [lmap r $regs {lindex $r 3}]
  set net [$block findNet $n]
  set d [driver_of $net]
  set dn [expr {$d eq "" ? "-" : [[$d getInst] getName]}]
  set dm [expr {$d eq "" ? "-" : [[[$d getInst] getMaster] getName]}]
  set dl [expr {$d eq "" ? {0 0} : [[$d getInst] getLocation]}]
  set din -1
  if {$d ne "" && ![is_port $d]} { set din [arr [get_pins "[[$d getInst] getName]/A"]] }
  lappend rows [list [expr {$mx-$m}] $n [llength $regs] $dm [format "%.1f" [expr {$mn-$m}]] [format "drv %.1f,%.1f" [expr {[lindex $dl 0]/double($dbu)}] [expr {[lindex $dl 1]/double($dbu)}]] [format "bbox %.1f x %.1f" [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs])/double($dbu)}] [expr {([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/double($dbu)}]] [format "in %.1f" [expr {$din - $m}]]]
}
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 40] { puts [format "late %.1f %s" [lindex $r 0] [lrange $r 1 end]] }
foreach r [lrange [lsort -real -increasing -index 4 $rows] 0 15] { puts [format "early %s" $r] }
