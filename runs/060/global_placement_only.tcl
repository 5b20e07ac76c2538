# Global placement alone, without timing or routability, on a scan-swapped database (IN), written
# to OUT. Record 060 compares where it leaves the front ends.
#   IN=6_scan.odb OUT=gp.odb openroad -exit -no_init -threads 4 runs/060/global_placement_only.tcl
source flow/settings.tcl
set_thread_count 4
read_db $::env(IN)
if {[info exists ::env(BLOCKAGE)]} {
  create_blockage -region $::env(BLOCKAGE) -max_density $::env(BLOCKAGE_DENSITY)
}
global_placement -density $place_density
write_db $::env(OUT)
