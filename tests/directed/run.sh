#!/bin/bash
# builds the directed bench with Verilator into build/directed and runs the named cases (all by default)
set -u
cd "$(dirname "$0")/../.."

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OBJ=build/directed/obj
LOGS=build/directed/logs
CASES=${*:-gap_600 gap_threshold early_by_eight core_reset_ring_read test_open_windows test_paused_echo clears_on_own_edge}
mkdir -p $LOGS

RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module directed_tb --Mdir $OBJ -o directed \
  $RTL sim/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/axil_master.sv tests/directed/directed_tb.sv > build/directed/build.log 2>&1 \
  || { grep -m5 "%Error" build/directed/build.log; echo "build FAIL"; exit 1; }

failed=0
for name in $CASES; do
  $OBJ/directed +case=$name +verilator+seed+1 > $LOGS/$name.log 2>&1
  if grep -q "^CASE $name PASS" $LOGS/$name.log; then
    echo "$name PASS"
  else
    echo "$name FAIL"
    failed=1
  fi
done
exit $failed
