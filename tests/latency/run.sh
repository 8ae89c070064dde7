#!/bin/bash
# Latency checks of the testbench on the RTL, and on each committed bad case, which must fail them.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/latency}

passed=0
failed=0

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/scan/clock_gate.v
)

# Only these messages of the bench count as a latency failure: the first
# record and entry spacing of the latency run, and the reset release counts
# of the reset runs.
latency_message='BENCH FAIL .*(latency: .*(first record at E[0-9]+|first copies of entries [0-9]+ and [0-9]+)|(core|cfg)_reset: .* rose at (core|cfg)_clk edge [0-9]+)'

# TOOLS AND INPUTS
for tool in verilator make python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "latency: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "latency: model $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! settings=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
'); then
  echo "latency: design.json is not readable"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl_files=$(sed -n 1p <<< "$settings")
bench_files=$(sed -n 2p <<< "$settings")
bench_top=$(sed -n 3p <<< "$settings")
timescale=$(sed -n 4p <<< "$settings")
period=$(sed -n 5p <<< "$settings")

# Builds the bench on the RTL under $2 and runs the test $3. Prints the verdict: pass, latency, other or error.
simulate() {
  local name=$1
  local root=$2
  local test=$3
  local files=()
  local file
  local status
  local last
  mkdir -p "$out/$name"
  for file in $rtl_files; do
    files+=("$root/$file")
  done

  # Options as in the sign-off bench build, where no warning is fatal
  if ! timeout 900 verilator --binary --timing -j 4 --timescale "$timescale" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/$name/obj" -o bench --top-module "$bench_top" \
       -I"$root/rtl" -Imodel -Itb "${models[@]}" "${files[@]}" $bench_files > "$out/$name/build.log" 2>&1; then
    grep -E "%Error|error:" "$out/$name/build.log" | head -10 >&2
    echo error
    return
  fi

  timeout 120 "$out/$name/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > "$out/$name/run.log" 2>&1
  status=$?
  grep "BENCH FAIL" "$out/$name/run.log" | head -5 >&2
  last=$(grep -v "^- " "$out/$name/run.log" | tail -1)
  if [ $status -ne 0 ]; then
    echo "$name: bench ended with status $status" >&2
    echo error
  elif grep -Eq "$latency_message" "$out/$name/run.log"; then
    echo latency
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name/run.log"; then
    echo pass
  elif grep -q "BENCH FAIL" "$out/$name/run.log"; then
    echo other
  else
    echo error
  fi
}

# DESIGN
start=$(date +%s)
verdict=$(simulate design . latency)
echo "=== design: $verdict ($(($(date +%s) - start)) s)"
if [ "$verdict" = pass ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# BAD CASES
# Each case patches a copy of the RTL, and passes only when the bench reports a latency failure
# in the latency run, or in the run that the case's file 'test' names.
for case_dir in tests/cases/latency_*/; do
  name=$(basename "$case_dir")
  copy=$out/$name/tree
  start=$(date +%s)
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  verdict=error
  test=latency
  if [ -f "$case_dir/test" ]; then
    test=$(cat "$case_dir/test")
  fi
  if patch -s -p1 -d "$copy" < "$case_dir"/*.patch; then
    verdict=$(simulate "$name" "$copy" "$test")
  fi
  echo "=== $name: $verdict (expected latency, $(($(date +%s) - start)) s)"
  if [ "$verdict" = latency ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
