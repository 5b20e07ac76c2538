source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/4_tap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins. M6 and M8 both run east to west, so the upper mesh
# is reached from the M5 straps, and M7 carries only the via stacks of that connection.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
# M8 pairs
# The outer pairs lie 2 um inside the south and north core edges and the rest divide the span
# evenly, so that the strips above the lane pairs and below the page tables, whose M5 straps
# the macros cut off, reach both rails on M8. At a 20 um pitch from the south edge the north
# strip had no VSS strap, and sign-off run 016 read the peak VSS drop (111 mV) there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / [$block getDbUnitsPerMicron]}]
set m8_first [expr {2.0 + $m8_width / 2}]
set m8_last [expr {$core_height - 2.0 - 2.5 * $m8_width}]
set m8_pitch [expr {($m8_last - $m8_first) / ($m8_pairs - 1)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch -offset $m8_first
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

add_pdn_connect -grid core -layers {M5 M8}

# Default via arrays between M8 and M9 break the cut spacing of the kit's rule deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# Each macro gets its own M5 straps across the horizontal M4 supply pins, joined to the core M6.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_blank $halo_blank $halo_blank $halo_blank] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_pdn.odb
