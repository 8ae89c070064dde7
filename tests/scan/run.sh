#!/bin/bash
# Scan shift simulation of a netlist against its chain record, in Verilator.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-}
chains=${2:-}
out=${3:-build/scan}

fail() {
  echo "scan: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# TOOLS AND INPUTS
if [ -z "$netlist" ] || [ -z "$chains" ]; then
  fail "usage: tests/scan/run.sh NETLIST CHAINS [OUTDIR]"
fi
for tool in verilator yosys make awk timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$netlist" "$chains" "$liberty" "${memories[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot create $out"

# CHAIN RECORD
# Every chain 0 to 7 needs its header, on core_clk except chain 7 on cfg_clk, and as many position lines as its length.
lengths=$(awk '
  function bad(message) {
    print message
    error = 1
    exit 1
  }
  /^chain / {
    if (NF != 10 || $3 != "clock" || $5 != "in" || $7 != "out" || $9 != "length") bad("unparsed: " $0)
    chain = $2
    if (chain in size) bad("chain " chain " is recorded twice")
    clock = chain == 7 ? "cfg_clk" : "core_clk"
    if ($4 != clock) bad("chain " chain " is on " $4 ", not " clock)
    if ($6 != "scan_in[" chain "]" || $8 != "scan_out[" chain "]") bad("chain " chain " has ports " $6 " and " $8)
    size[chain] = $10
    count[chain] = 0
    next
  }
  /^[0-9]+ [^ ]+$/ {
    if (chain == "" || $1 != count[chain]) bad("out of order: " $0)
    count[chain]++
    next
  }
  { bad("unparsed: " $0) }
  END {
    if (error) exit 1
    for (c = 0; c < 8; c++) {
      if (!(c in size)) bad("chain " c " is missing")
      if (count[c] != size[c]) bad("chain " c " has length " size[c] " and " count[c] " flops")
      arguments = arguments sprintf("+length%d=%d ", c, size[c])
    }
    if (length(size) != 8) bad("the record holds " length(size) " chains")
    print arguments
  }' chain="" "$chains")
[ $? -eq 0 ] || fail "chain record $chains: $lengths"

# CELL MODELS
# The flops and gates come from the kit's Liberty, and the clock gate, which that leaves out, from our own model.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 ||
  fail "cell models from $liberty failed, see $out/cells.log"

# BUILD
start=$(date +%s)
timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 -O3 --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module mre_scan_tb --Mdir "$out/obj" -o mre_scan_tb \
  tests/scan/mre_scan_tb.sv tests/scan/clock_gate.v "$out/cells.v" "${memories[@]}" "$netlist" \
  > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"
built=$(date +%s)

# SHIFT
# Random initial state, so a flop that the pattern never reaches shows as noise rather than as a lucky zero.
timeout 600 "$out/obj/mre_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 $lengths > "$out/run.log" 2>&1
finished=$(date +%s)
echo "scan: build $((built - start)) s, shift $((finished - built)) s"

# VERDICT
passed=$(grep -c "^SCAN PASS chain" "$out/run.log")
failed=$(grep -c "^SCAN FAIL chain" "$out/run.log")
grep "^SCAN \(PASS\|FAIL\|ERROR\)" "$out/run.log"
if ! grep -q "^SCAN DONE" "$out/run.log" || [ $((passed + failed)) -ne 8 ]; then
  tail -5 "$out/run.log"
  fail "no verdict for every chain, see $out/run.log"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
