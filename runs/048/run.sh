#!/bin/bash
# DRT memory probe: run 042 global route, iteration 0 only, glibc arenas limited
cd /work/main
export MALLOC_ARENA_MAX=${ARENAS:-2}
BARV_BUILD_DIR=/var/cache/trials/mem047 BARV_GROUTE_ODB=/var/cache/trials/mem047/11_groute_042.odb \
BARV_DRT_END_ITER=0 openroad -exit -no_init -threads 8 flow/route.tcl > /var/cache/trials/mem047/route.log 2>&1
