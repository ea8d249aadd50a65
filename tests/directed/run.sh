#!/bin/bash
# builds the directed bench with Verilator into build/directed and runs the named cases (all by default)
set -u
cd "$(dirname "$0")/../.."

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=build/directed
CASES=${*:-gap_600 gap_threshold early_by_eight core_reset_ring_read test_open_windows test_paused_echo clears_on_own_edge cfg_reset_first_access ring_test_core_reset cfg_reset_cut_control_write cfg_reset_cut_ring_write}
LIST="import json, sys; print(' '.join(json.load(sys.stdin)['files']))"

# RTL_COMMIT=HASH builds the bench on that commit's RTL instead of the worktree's
if [ -n "${RTL_COMMIT:-}" ]; then
  OUT=build/directed/$RTL_COMMIT
  RTL=""
  for file in $(git show $RTL_COMMIT:design.json | python3 -c "$LIST"); do
    mkdir -p $OUT/$(dirname $file)
    git show $RTL_COMMIT:$file > $OUT/$file || exit 1
    RTL="$RTL $OUT/$file"
  done
else
  RTL=$(python3 -c "$LIST" < design.json)
fi

OBJ=$OUT/obj
LOGS=$OUT/logs
mkdir -p $LOGS

verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module directed_tb --Mdir $OBJ -o directed \
  $RTL sim/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/axil_master.sv tests/directed/directed_tb.sv > $OUT/build.log 2>&1 \
  || { grep -m5 "%Error" $OUT/build.log; echo "build FAIL"; exit 1; }

# the two gap cases take most of the time, so the cases run side by side
PARALLEL=${DIRECTED_JOBS:-4}
for name in $CASES; do
  while [ $(jobs -rp | wc -l) -ge $PARALLEL ]; do
    wait -n
  done
  $OBJ/directed +case=$name +verilator+seed+1 > $LOGS/$name.log 2>&1 &
done
wait

failed=0
for name in $CASES; do
  if grep -q "^CASE $name PASS" $LOGS/$name.log; then
    echo "$name PASS"
  else
    echo "$name FAIL"
    failed=1
  fi
done
exit $failed
