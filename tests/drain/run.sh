#!/bin/bash
# Drain after two group writes, with a walk looked up after both held on credit (bench run drain_later_lookup).
# Release 1.0's RTL fails it: see the README's open items.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/drain}
mkdir -p "$out"

# TOOLS AND INPUTS
for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "drain: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_2P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/scan/clock_gate.v)
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "drain: model $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
read -r -a sources <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD AND RUN
if ! timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --Mdir "$out/obj" -o bench \
     --top-module mre_tb -Irtl -Imodel -Itb "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "drain: the bench did not build ($out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=drain_later_lookup +period_ns="$period" > "$out/run.log" 2>&1
status=$?
grep "BENCH FAIL\|ERROR" "$out/run.log" | head -5
if [ $status -eq 0 ] && [ "$(grep -v "^- " "$out/run.log" | tail -1)" = "BENCH PASS" ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
