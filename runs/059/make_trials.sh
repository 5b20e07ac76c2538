#!/bin/bash
# Writes the grid trials of record 059 into $1 from flow/pdn.tcl: the grid rebuilt on a tree
# database (T_IN, T_OUT) with the tag tables' M5-to-M8 stacks at 4 rows of cuts as in the flow
# (grid_T4.tcl), at 8 rows (grid_T8.tcl) and full (grid_T0.tcl).
set -e
out=$1
mkdir -p "$out"
{
  echo 'source flow/settings.tcl'
  echo 'set_thread_count $thread_count'
  echo 'read_db $::env(T_IN)'
  echo 'foreach n {VDD VSS} { foreach sw [[[ord::get_db_block] findNet $n] getSWires] { odb::dbSWire_destroy $sw } }'
  sed -n '/^# supplies/,/^check_power_grid -net VSS/p' flow/pdn.tcl
  echo 'write_db $::env(T_OUT)'
} > "$out/grid_T4.tcl"
grep -q 'regfiles {fakeregfile_64x64} 4\] {' "$out/grid_T4.tcl" || { echo "make_trials: no macro grid line"; exit 1; }
sed 's/ regfiles {fakeregfile_64x64} 4\] {/ regfiles {fakeregfile_64x64} 8] {/' "$out/grid_T4.tcl" > "$out/grid_T8.tcl"
sed -e 's/ regfiles {fakeregfile_64x64} 4\] {/ regfiles {fakeregfile_64x64} 0] {/' \
    -e 's/^  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows $rows$/  if {$rows} { add_pdn_connect -grid $grid -layers {M5 M8} -max_rows $rows } else { add_pdn_connect -grid $grid -layers {M5 M8} }/' \
    "$out/grid_T4.tcl" > "$out/grid_T0.tcl"
grep -q 'regfiles {fakeregfile_64x64} 8\]' "$out/grid_T8.tcl" || { echo "make_trials: rows not set"; exit 1; }
grep -q 'else { add_pdn_connect' "$out/grid_T0.tcl" || { echo "make_trials: full stacks not set"; exit 1; }
