# design
set design barv
set build_dir build/barv
if {[info exists ::env(BARV_BUILD_DIR)]} {
  set build_dir $::env(BARV_BUILD_DIR)
}
set sdc_file constraints/barv.sdc
# Runs repeat exactly only at one thread count, so it is pinned. BARV_THREADS is for trials.
set thread_count 8
if {[info exists ::env(BARV_THREADS)]} {
  set thread_count $::env(BARV_THREADS)
}

# Reads the RTL list of design.json, or BARV_RTL when a stage is tried on another netlist.
proc design_files {key} {
  if {$key eq "files" && [info exists ::env(BARV_RTL)]} {
    return $::env(BARV_RTL)
  }
  set channel [open design.json]
  set text [read $channel]
  close $channel
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    return {}
  }
  return [regexp -all -inline {[^",\s]+} $body]
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl

# LVT is the primary flavour and the only one that synthesis maps to. SLVT is offered to setup
# repair alone, since the specification caps it at 28% of the cells and it leaks most.
set vt_flavors {LVT SLVT}
set synth_flavors {LVT}
set repair_only_cells {*_ASAP7_75t_SL}

proc cell_lefs {} {
  set lefs {}
  foreach vt $::vt_flavors {
    set tag [string map {VT {}} $vt]
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

proc corner_libs {corner {flavors ""}} {
  if {$flavors eq ""} {
    set flavors $::vt_flavors
  }
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt $flavors {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Liberty for one corner, the macros' typical views included. Only the OpenROAD stages call this.
proc read_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs $corner] $::macro_libs] {
    read_liberty $lib
  }
}

# macros
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# synthesis
set clock_period 943.4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Plain flops map to DFFHQNx1 alone, so that the scan swap finds one master to replace with SDFHx1.
set flop_dont_use {DFFHQNx2* DFFHQNx3* DFFLQ*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set keep_modules {barv_clock_gate barv_reset_sync}

# floorplan
# The outline is (standard-cell area + macro area) / 0.53 at 1.6:1, with the long edges south and north.
set core_utilization 0.53
set aspect_ratio 1.6
set core_margin 2.16
set row_height 0.270
set site_width 0.054

# macro placement
set halo_blank 2.0
set halo_pin 5.0
set port_band 10.0

# The tag tables stand in the middle band, which starts 73 um above the core's south edge,
# clear of the page-table pairs.
set middle_band_floor 73.0

# pins
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m8_width 1.6
set m8_pairs 14
set m9_width 1.6
set m9_pitch 20.0

# scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_stitched 0

# placement
# The placer reads about half of each host region and of the room outside the regions as
# filled, so 0.70 leaves both room to spread. Scan, repair and the clock tree add to the 53%
# of the floorplan. Past 65% legalization starts to cost slack, so that is the ceiling for the
# placed design.
set place_density 0.70
set max_utilization 0.65

# global routing
set signal_layers M2-M7
set clock_layers M4-M7
# One capacity reduction per layer from placement to detailed routing (physical plan,
# "Routing resources"). The rails and straps are obstructions that the router counts itself.
set route_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

proc set_route_adjustments {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
