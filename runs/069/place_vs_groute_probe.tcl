# probe, outside make: each net's wire resistance and capacitance as the placement estimate and
# the global-route estimate give them on one global-routed database, with the net's bounding
# box, to find where the slack that placement and the tree stage report is lost at global route
# ODB=... OUT=... openroad -exit -no_init -threads 4 runs/069/place_vs_groute_probe.tcl
source flow/settings.tcl
source flow/backend.tcl
set_thread_count 4
read_corners {SS}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_pins
set_parasitics_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments
set scene [lindex [get_scenes] 0]

proc record_rc {array_name} {
  upvar 1 $array_name values
  global scene
  foreach net [get_nets *] {
    set values([get_full_name $net]) [list [rsz::sum_parasitic_network_resist $net] \
      [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
  }
}

estimate_parasitics -placement
report_corner_slack stdout "placement estimate"
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 -format full_clock_expanded
record_rc placed

estimate_parasitics -global_routing
report_corner_slack stdout "global-route estimate"
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 -format full_clock_expanded
record_rc routed

set out [open $::env(OUT) w]
puts $out "net,type,pins,width_um,height_um,place_res,place_cap,route_res,route_cap,pin_cap"
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set name [get_full_name $net]
  set box [$db_net getTermBBox]
  lassign $placed($name) place_res place_cap pin_cap
  lassign $routed($name) route_res route_cap
  puts $out [join [list $name $type [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}] \
    [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]] \
    $place_res $place_cap $route_res $route_cap $pin_cap] ,]
}
close $out
