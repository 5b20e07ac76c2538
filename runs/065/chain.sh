#!/bin/bash
# trial: detailed route bounded at iteration 0 on the first route of the tree database, then the
# finish and view stages and sign-off's power and ir groups, outside make
set -e
cd /work/main
dir=build/t079
export BARV_BUILD_DIR=$dir
date
BARV_GROUTE_ODB=$dir/8_first_route.odb BARV_DRT_END_ITER=0 openroad -exit -no_init -threads 8 flow/route.tcl > $dir/route.log 2>&1
date
BARV_ROUTE_ODB=$dir/11_route.odb openroad -exit -no_init -threads 8 flow/finish.tcl > $dir/finish.log 2>&1
date
for corner in SS FF; do
  BARV_VIEW_STEM=$dir/12_finish BARV_VIEW_CORNER=$corner openroad -exit -no_init -threads 8 flow/views.tcl > $dir/views_$corner.log 2>&1
done
date
signoff run signoff/barv.toml -D stem=../t079/12_finish -j 4 --only power,ir --out build/signoff/t079 > $dir/signoff.log 2>&1 || true
date
