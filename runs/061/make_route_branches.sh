#!/bin/bash
# Writes $1/route_branches.tcl: the first-route trial of runs/052/route_paths.tcl followed by the
# global-route stage's clock arrival per branch at SS (flow/global_route.tcl), written to
# branches.rpt in BARV_TRIAL_OUT. Record 061.
set -e
out=$1
mkdir -p "$out"
{
  cat runs/052/route_paths.tcl
  sed -n '/^# Mean register clock arrival per branch/,/^  flush \$channel$/p' flow/global_route.tcl
  echo '}'
  echo 'set channel [open $out/branches.rpt w]'
  echo 'report_branches $channel "first route"'
  echo 'close $channel'
} > "$out/route_branches.tcl"
grep -q '^proc report_branches' "$out/route_branches.tcl" || { echo "make_route_branches: no branch report"; exit 1; }
