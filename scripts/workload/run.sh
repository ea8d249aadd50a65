#!/bin/bash
# Usage: scripts/workload/run.sh [FLAT_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/../.."

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# a flattened netlist, as the sign-off gate-level bench writes it, replaces the RTL and starts from random values
if [ $# -gt 0 ]; then
  DESIGN=$(realpath "$1")
  OUT=build/workload/netlist
  START=+verilator+rand+reset+2
else
  DESIGN=$(python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))" < design.json)
  OUT=build/workload/rtl
  START=
fi
rm -rf $OUT
mkdir -p $OUT

SECONDS=0
verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module lohr_ddp_tb --Mdir $OUT/obj -o bench \
  $DESIGN sim/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/axil_master.sv tb/lohr_ddp_tb.sv > $OUT/build.log 2>&1 \
  || { grep -m5 "%Error" $OUT/build.log; echo "workload: build FAIL"; exit 1; }
echo "build: $SECONDS s"

SECONDS=0
status=0
$OUT/obj/bench +verilator+seed+1 $START +test=workload +period_ns=10 > $OUT/workload.log 2>&1 || status=$?
echo "simulation: $SECONDS s"

python3 scripts/workload/figures.py $OUT/workload.log
if [ $status -ne 0 ]; then
  echo "workload: FAIL, the bench exited with $status"
  exit 1
fi
