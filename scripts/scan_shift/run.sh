#!/usr/bin/env bash
# Usage: scripts/scan_shift/run.sh [DATABASE.odb | NETLIST.v]
set -euo pipefail
trap 'echo "scan shift: FAIL, stopped at line $LINENO"' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
input=$(realpath "${1:-$root/build/flow/4_place.odb}")
report=${SCAN_REPORT:-$root/build/flow/reports/scan_chains.txt}
work=${SCAN_WORK:-$root/build/checks/scan_shift}
threads=${SCAN_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || { echo "scan shift: FAIL, $tool not found"; exit 1; }
done
for file in "$input" "$report"; do
  [ -f "$file" ] || { echo "scan shift: FAIL, $file not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/models"
SECONDS=0

# netlist
case $input in
  *.odb)
    netlist=$work/lohr_ddp.v
    SCAN_DB=$input SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit -threads $threads \
      "$here/write_netlist.tcl" >"$work/netlist.log" 2>&1
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    echo "scan shift: FAIL, $input is neither a database nor a netlist"
    exit 1
    ;;
esac
echo "netlist: $netlist"

# cell models from the kit's Liberty, made at run time
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  delete sg13g2_dllrq_1; write_verilog -noattr $work/models/sg13g2_stdcell.v"

# The SRAM outputs feed only functional D inputs, so a model that reads zero
# is enough for shift.
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
yosys -q -l "$work/models.log" -p "read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib;
  setattr -mod -unset blackbox =$sram; setundef -undriven -zero; write_verilog -noattr $work/models/$sram.v"

# chain lengths
mapfile -t lengths < <(sed -n 's/^chain \([0-9]\+\): \([0-9]\+\) flops.*/+chain\1=\2/p' "$report")
if [ ${#lengths[@]} -ne 4 ]; then
  echo "scan shift: FAIL, $report gives ${#lengths[@]} chain lengths, not 4"
  exit 1
fi
echo "lengths: ${lengths[*]}"

# build
verilator --binary --timing -j $threads --threads 1 -O3 --x-assign 0 --x-initial 0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$work/models/sg13g2_stdcell.v" "$work/models/$sram.v" "$here/cells.v" "$netlist" "$here/scan_shift_tb.sv" \
  >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "scan shift: FAIL, build"; exit 1; }
echo "build: $SECONDS s"

# shift
SECONDS=0
status=0
"$work/obj/scan_shift" "${lengths[@]}" 2>&1 | tee "$work/shift.log" || status=$?
echo "shift: $SECONDS s"
passes=$(grep -c '^chain [0-9]*: .*, PASS$' "$work/shift.log" || true)
if [ $status -ne 0 ] || [ "$passes" -ne 4 ] || ! grep -q '^scan shift: PASS' "$work/shift.log"; then
  echo "scan shift: FAIL"
  exit 1
fi
