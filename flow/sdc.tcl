source flow/settings.tcl
source flow/backend.tcl

# The SDC takes its mode from SIGNOFF_MODE ahead of sdc_mode, so a value left in the environment
# is cleared here to avoid writing one mode under the name of another.
set stem $::env(BARV_VIEW_STEM)
set mode $::env(BARV_VIEW_MODE)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::sdc_mode $mode

# The port delays refer to the register nearest the mean clock arrival, so the extracted wires of
# both corners are read before the SDC picks that register.
read_corners {SS FF}
read_db $stem.odb
foreach corner {ss ff} {
  read_spef -corner $corner $stem.$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $stem.$mode.sdc
