# trial: static drop of a grid with psm, M9 straps as sources, TT, default activity, macro powers of the limits
source flow/settings.tcl
read_db $::env(ODB)
read_libraries TT
read_sdc $sdc_file
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
source $rc_file
estimate_parasitics -placement
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {$m eq "fakeram7_256x32"} { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
  if {$m eq "fakeram7_64x256"} { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
  if {$m eq "fakeregfile_64x64"} { set_pdnsim_inst_power -inst [$inst getName] -power 0.6e-3 }
}
report_power
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(OUT)/$net.volt.csv
}
