#!/bin/bash
# Writes the partial-blockage placement trials of record 060 into $1 from flow/place.tcl of
# commit e079d9c, with a partial blockage added ahead of global placement and removed after it:
#   place_F85.tcl: each host region under a blockage at 85%
#   place_col.tcl: a 15 um column beside each page table's pin keep-out, from the core's south
#                  edge to the top of the host regions, at 75%
set -e
out=$1
mkdir -p "$out"
git show e079d9c:flow/place.tcl > "$out/place.tcl"
python3 - "$out" <<'PY'
import sys
d = sys.argv[1]
s = open(d + '/place.tcl').read()
anchor = '# global placement\n'
gp = 'global_placement -timing_driven -routability_driven -density $place_density\n'
assert anchor in s and gp in s
head = '''set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set front_end_blockages {}
'''
regions = '''foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    create_blockage -region $area -max_density 85
    lappend front_end_blockages [lindex [$block getBlockages] end]
  }
}
'''
column = '''set top 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set top [expr {max($top, double([$box yMax]) / $dbu)}]
  }
}
set bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {![regexp {^u_host\\d+\\.u_page_table\\.u_macro$} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {double([$box xMax]) / $dbu + $halo_pin}]
    set x1 [expr {$x0 + 15.0}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $halo_pin}]
    set x0 [expr {$x1 - 15.0}]
  }
  create_blockage -region [list $x0 $bottom $x1 $top] -max_density 75
  lappend front_end_blockages [lindex [$block getBlockages] end]
}
'''
tail = '''foreach blockage $front_end_blockages {
  odb::dbBlockage_destroy $blockage
}
'''
for name, body in (('F85', regions), ('col', column)):
    t = s.replace(anchor, head + body + anchor).replace(gp, gp + tail)
    open(d + '/place_%s.tcl' % name, 'w').write(t)
PY
grep -q 'max_density 85' "$out/place_F85.tcl" && grep -q 'max_density 75' "$out/place_col.tcl" || { echo "make_blockage_trials: no blockage"; exit 1; }
