#!/bin/bash
# Four-state reset check in Icarus Verilog, on the RTL and on each committed bad case, which must fail it.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/xcheck}

passed=0
failed=0

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

# TOOLS AND INPUTS
for tool in iverilog vvp python3 patch; do
  if ! command -v $tool > /dev/null; then
    echo "xcheck: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: kit model $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Compiles the RTL under $2 with the bench and runs it. Prints the verdict: pass, fail or error.
simulate() {
  local name=$1
  local root=$2
  local files=()
  local file
  mkdir -p "$out/$name"
  for file in $rtl_files; do
    files+=("$root/$file")
  done

  # The kit's timing annotations are not supported by Icarus and are dropped with a warning.
  if ! iverilog -g2012 -DFUNCTIONAL -s mre_xcheck_tb -o "$out/$name/xcheck.vvp" \
       "${files[@]}" tests/xcheck/mre_xcheck_tb.sv "${models[@]}" > "$out/$name/compile.log" 2>&1; then
    grep -v "sorry:" "$out/$name/compile.log" | head -20 >&2
    echo error
    return
  fi
  vvp -n "$out/$name/xcheck.vvp" > "$out/$name/run.log" 2>&1
  grep "XCHECK FAIL" "$out/$name/run.log" | head -5 >&2
  case "$(grep "^XCHECK" "$out/$name/run.log" | tail -1)" in
    "XCHECK PASS") echo pass ;;
    "XCHECK FAIL") echo fail ;;
    *) echo error ;;
  esac
}

# DESIGN
verdict=$(simulate design .)
echo "=== design: $verdict"
if [ "$verdict" = pass ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# BAD CASES
# Each case patches a copy of the RTL, and passes only when the check reports the fault.
for case_dir in tests/cases/xcheck_*/; do
  name=$(basename "$case_dir")
  copy=$out/$name/tree
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  verdict=error
  if patch -s -p1 -d "$copy" < "$case_dir"/*.patch; then
    verdict=$(simulate "$name" "$copy")
  fi
  echo "=== $name: $verdict (expected fail)"
  if [ "$verdict" = fail ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
