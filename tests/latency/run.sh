#!/bin/bash
# Read-to-output latency on the RTL
set -u
cd "$(dirname "$0")/../.."

limit=${1:-12}
out=build/checks/latency
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${LATENCY_THREADS:-4}
mkdir -p "$out"

# Build the testbench once for every limit
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
echo "latency: building with Verilator (-j $threads, PHASES=${PHASES:-8})"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -GPHASES="${PHASES:-8}" --top-module latency_tb -Mdir "$out/obj" -o latency_sim \
  tb/kit_cells.sv \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $sources tests/latency/latency_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "latency: FAIL (Verilator build)"; exit 1; }

# Replay the workload and judge the result
log=$out/sim_limit$limit.log
"$out/obj/latency_sim" +limit="$limit" > "$log" 2>&1
status=$?
grep "^latency:" "$log"
if [ $status -eq 0 ] && grep -q "^latency: PASS" "$log"; then
  exit 0
fi
tail -3 "$log" | grep -v "^latency:"
echo "latency: FAIL"
exit 1
