#!/bin/bash
# Writes the trial scripts of record 052 into $1 from the flow of commit 20ccbd0, as they were run.
#   grid_old.tcl: the power grid of that commit rebuilt on a tree database (T_IN, T_OUT)
#   grid_A.tcl:   the same with four rows of cuts on the core's M5-M8 stacks and two over every macro
#   grid_B.tcl:   four rows in the core, full stacks over the macros
#   grid_C.tcl:   four rows in the core, two over the SRAMs, full stacks over the tag tables
#   place_gp.tcl, place_rest.tcl: the placement stage in two sessions, global placement with the
#     anchors of runs/052/anchors_add.tcl removed after it, then the rest of the stage
# The trials of record 052 named grid_A pdnT, grid_B V1 and grid_C V2.
set -e
out=$1
mkdir -p "$out"
git show 20ccbd0:flow/pdn.tcl > "$out/pdn.tcl"
git show 20ccbd0:flow/place.tcl > "$out/place.tcl"
{
  echo 'source flow/settings.tcl'
  echo 'set_thread_count $thread_count'
  echo 'read_db $::env(T_IN)'
  echo 'foreach n {VDD VSS} { foreach sw [[[ord::get_db_block] findNet $n] getSWires] { odb::dbSWire_destroy $sw } }'
  sed -n '/^# supplies/,/^check_power_grid -net VSS/p' "$out/pdn.tcl"
  echo 'write_db $::env(T_OUT)'
} > "$out/grid_old.tcl"
sed -e 's/^add_pdn_connect -grid macros -layers {M5 M8}$/add_pdn_connect -grid macros -layers {M5 M8} -max_rows 2/' \
    -e 's/^add_pdn_connect -grid core -layers {M5 M8}$/add_pdn_connect -grid core -layers {M5 M8} -max_rows 4/' \
    "$out/grid_old.tcl" > "$out/grid_A.tcl"
sed 's/^add_pdn_connect -grid macros -layers {M5 M8} -max_rows 2$/add_pdn_connect -grid macros -layers {M5 M8}/' \
    "$out/grid_A.tcl" > "$out/grid_B.tcl"
python3 - "$out" <<'PY'
import sys
d = sys.argv[1]
s = open(d + '/grid_A.tcl').read()
line = 'add_pdn_connect -grid macros -layers {M5 M8} -max_rows 2\n'
old = s[s.index('define_pdn_grid -name macros'):s.index(line) + len(line)]
rams = old.replace('-name macros', '-name rams').replace('-cells $macro_masters', '-cells {fakeram7_256x32 fakeram7_64x256}').replace('-grid macros', '-grid rams')
regs = old.replace('-name macros', '-name regfiles').replace('-cells $macro_masters', '-cells {fakeregfile_64x64}').replace('-grid macros', '-grid regfiles').replace(' -max_rows 2', '')
open(d + '/grid_C.tcl', 'w').write(s.replace(old, rams + regs))
PY
P="$out/place.tcl"
{ sed -n 1,64p "$P"; echo 'source runs/052/anchors_remove.tcl'; echo 'write_db $build_dir/6g.odb'; } > "$out/place_gp.tcl"
{ sed -n 1,3p "$P"; echo 'read_db $build_dir/6g.odb'; sed -n 5,11p "$P"; sed -n 47,62p "$P"; sed -n '66,$p' "$P"; } > "$out/place_rest.tcl"
grep -q '^global_placement ' "$out/place_gp.tcl" || { echo "make_trials: no global placement in place_gp.tcl"; exit 1; }
