#!/bin/bash
# Writes the grid trials of record 063 into $1. Each script rebuilds the grid on a tree database
# (T_IN, T_OUT) with the supplies section of a pdn stage; run it from the repository's root,
# then runs/047/ir.tcl (ODB, OUT) on T_OUT.
#   base   the grid of commit 86c8643 (10 pairs, core M5 at 5.4 um, stacks 2 and 4 rows)
#   p20    20 pairs
#   s4     SRAM stacks at 4 rows
#   m5w    core M5 straps twice as wide
#   s4p14, s4p16, s4p14m   s4 with 14 or 16 pairs, and s4p14 with core M5 at 2.7 um
#   A14, C14, E14, F14     with the pair spacing check of this record: 14 pairs, SRAM stacks at
#          4 rows and tag-table stacks at 8 rows (A14), the same with core M5 at 5.4 um (C14),
#          A14 with full tag-table stacks (E14), A14 with tag-table straps at 1.08 um (F14, taken)
#   H20, H18   the pdn stages of commits 7f28e5a and c3e0ecd (core straps stopped
#          1.8 um from the macros), unchanged, for run 076's tree database
set -e
out=$1
mkdir -p "$out"
old=$(mktemp)
git show 86c8643:flow/pdn.tcl > "$old"

# the pair loop of this record, from the commit that adds it
fixed=$(mktemp)
python3 - "$old" "$fixed" <<'PY'
import subprocess, sys
old = open(sys.argv[1]).read()
new = subprocess.run(["git", "show", "HEAD:flow/pdn.tcl"], capture_output=True, text=True, check=True).stdout
a = old.index("for {set pair 0}"); b = old.index("  puts [format \"pdn: M8 pair")
c = new.index("set previous -100.0"); d = new.index("  puts [format \"pdn: M8 pair")
open(sys.argv[2], "w").write(old[:a] + new[c:d] + old[b:])
PY
grep -q "set previous -100.0" "$fixed" || { echo "make_trials: no pair check in HEAD's pdn stage"; exit 1; }

# name, source, pairs, core M5 pitch, core M5 width factor, SRAM rows, tag-table rows, tag-table pitch
write() {
  {
    echo 'source flow/settings.tcl'
    echo "set m8_pairs $3"
    echo "set m5_pitch $4"
    echo "set m5_core_width [expr {$5 * 0.12}]"
    echo 'set_thread_count $thread_count'
    echo 'read_db $::env(T_IN)'
    echo 'foreach n {VDD VSS} { foreach sw [[[ord::get_db_block] findNet $n] getSWires] { odb::dbSWire_destroy $sw } }'
    sed -n '/^# supplies/,/^check_power_grid -net VSS/p' "$2" \
      | sed -e 's/^add_pdn_stripe -grid core -layer M5 -width $m5_width/add_pdn_stripe -grid core -layer M5 -width $m5_core_width/' \
            -e "s/srams {fakeram7_256x32 fakeram7_64x256} 2 regfiles {fakeregfile_64x64} 4\] {/srams {fakeram7_256x32 fakeram7_64x256} $6 regfiles {fakeregfile_64x64} $7] {/" \
            -e "s/-pitch 2.16 -offset 0.540/-pitch [expr {\$grid eq \"regfiles\" ? $8 : 2.16}] -offset 0.540/" \
            -e 's/^  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows $rows$/  if {$rows < 24} { add_pdn_connect -grid $grid -layers {M5 M8} -max_rows $rows } else { add_pdn_connect -grid $grid -layers {M5 M8} }/'
    echo 'write_db $::env(T_OUT)'
  } > "$out/grid_$1.tcl"
  grep -q "regfiles {fakeregfile_64x64} $7\] {" "$out/grid_$1.tcl" || { echo "make_trials: $1: macro rows not set"; exit 1; }
  grep -q 'width $m5_core_width' "$out/grid_$1.tcl" || { echo "make_trials: $1: core M5 not set"; exit 1; }
}
write base  "$old"   10 5.4 1 2 4 2.16
write p20   "$old"   20 5.4 1 2 4 2.16
write s4    "$old"   10 5.4 1 4 4 2.16
write m5w   "$old"   10 5.4 2 2 4 2.16
write s4p14 "$old"   14 5.4 1 4 4 2.16
write s4p16 "$old"   16 5.4 1 4 4 2.16
write s4p14m "$old"  14 2.7 1 4 4 2.16
write A14   "$fixed" 14 2.7 1 4 8 2.16
write C14   "$fixed" 14 5.4 1 4 8 2.16
write E14   "$fixed" 14 2.7 1 4 24 2.16
write F14   "$fixed" 14 2.7 1 4 8 1.08

# whole pdn stages, as committed
stage() {
  {
    echo 'source flow/settings.tcl'
    echo 'set_thread_count $thread_count'
    echo 'read_db $::env(T_IN)'
    echo 'foreach n {VDD VSS} { foreach sw [[[ord::get_db_block] findNet $n] getSWires] { odb::dbSWire_destroy $sw } }'
    git show "$2:flow/pdn.tcl" | sed -n '/^# supplies/,/^check_power_grid -net VSS/p'
    echo 'write_db $::env(T_OUT)'
  } > "$out/grid_$1.tcl"
  grep -q '^pdngen' "$out/grid_$1.tcl" || { echo "make_trials: $1: no pdngen in $2"; exit 1; }
}
stage H20 7f28e5a
stage H18 c3e0ecd
grep -q -- '-halo \[list $halo_blank 1.8 $halo_blank 1.8\]' "$out/grid_H18.tcl" || { echo "make_trials: H18: no 1.8 um halo in c3e0ecd"; exit 1; }
rm -f "$old" "$fixed"
