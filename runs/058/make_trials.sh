#!/bin/bash
# Writes the tag-table grid trials of record 058 into $1: grid C of record 052 with the tag tables'
# M5-to-M8 stacks capped at 8 (grid_T8.tcl) and 4 (grid_T4.tcl) rows of cuts.
set -e
out=$1
bash runs/052/make_trials.sh "$out" > /dev/null
for rows in 8 4; do
  sed "s/^add_pdn_connect -grid regfiles -layers {M5 M8}\$/add_pdn_connect -grid regfiles -layers {M5 M8} -max_rows $rows/" \
    "$out/grid_C.tcl" > "$out/grid_T$rows.tcl"
  grep -q -- "-grid regfiles -layers {M5 M8} -max_rows $rows" "$out/grid_T$rows.tcl" || { echo "make_trials: no tag-table stack line"; exit 1; }
done
