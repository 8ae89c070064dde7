#!/bin/bash
# Landing checks: sign-off's function group, the four-state check, the latency cases, the flow through placement, the early constraint check, the size check, the floorplan check and the scan shift simulation.
set -u
# Job control gives every background step its own process group, so that an
# interrupt can stop each step with all its tools.
set -m
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

# PLACED DATABASE
export BUILD_DIR=build/mre
placed=$(pwd -P)/$BUILD_DIR/4_place.odb

# CORES
# The flow's scripts and the scan and latency benches use four threads each,
# and sign-off is held to the same. Three lanes run side by side before and
# after placement, so CI stays near twelve cores.
cores=4

# Stops every running step with all its tools.
stop() {
  local job
  for job in $(jobs -p); do
    kill -TERM -- -"$job" 2> /dev/null
  done
  echo "interrupted"
  exit 130
}
trap stop INT TERM

# Runs a step with its output in build/ci/NAME.log and records its status and seconds.
run() {
  local name=$1
  shift
  local start=$SECONDS
  local status
  echo "=== $name: $*"
  "$@" < /dev/null > "$logs/$name.log" 2>&1
  status=$?
  echo "$status $((SECONDS - start))" > "$logs/$name.result"
  if [ $status -eq 0 ]; then
    echo "=== $name: pass"
  else
    echo "=== $name: FAIL"
  fi
}

# Marks a step that could not run as failed.
not_run() {
  local name=$1
  local reason=$2
  echo "not run: $reason" > "$logs/$name.log"
  echo "not-run 0" > "$logs/$name.result"
  echo "=== $name: FAIL (not run: $reason)"
}

# Each make of a check would first refresh the hash stamps of every stage up
# to placement, and makes running side by side would race on those files. The
# flow step has just built the database, so the checks take it as it is.
placed_make() {
  make -f flow/Makefile -o "$placed" "$@"
}

started=$SECONDS

# FLOW AND THE CHECKS WITHOUT IT
run flow make place &
flow_job=$!
run function signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants -j $cores --out "$logs/function" &
(
  run xcheck tests/xcheck/run.sh "$logs/xcheck"
  run latency tests/latency/run.sh "$logs/latency"
) &

# CHECKS ON THE PLACED DATABASE
wait $flow_job
flow_status=missing
if [ -f "$logs/flow.result" ]; then
  read -r flow_status _ < "$logs/flow.result"
fi
if [ "$flow_status" = 0 ] && [ -f "$placed" ]; then
  run early signoff run signoff/mre.toml --early "$placed" -j $cores --out "$logs/early" &
  run scan placed_make scan_sim &
  # The size and floorplan checks take seconds, so the scan case follows them
  # in one lane and the three lanes stay within the cores.
  (
    run size tests/size/run.sh "$BUILD_DIR/synth_cells.txt"
    run floorplan placed_make check_floorplan
    run floorplan_case placed_make check_floorplan_case
    run scan_case placed_make scan_sim_case
    run scan_mixed_case placed_make scan_mixed_case
  ) &
else
  for name in early size floorplan floorplan_case scan scan_case scan_mixed_case; do
    not_run $name "the flow step made no placed database"
  done
fi
wait

# OPEN ITEMS
# A step that fails while signoff/pending has a row for it (key ci:NAME) is
# reported as open with the row's reason, as sign-off reports its own
# pending rows, and does not fail the landing checks. A listed step that
# passes fails them, because its row must go.
pending_reason() {
  awk -v key="ci:$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending 2> /dev/null
}

# SUMMARY
passed=0
open=0
failed=0
failures=()
open_items=()
echo
for name in function xcheck latency flow early size floorplan floorplan_case scan scan_case scan_mixed_case; do
  status=missing
  seconds=0
  if [ -f "$logs/$name.result" ]; then
    read -r status seconds < "$logs/$name.result"
  fi
  if reason=$(pending_reason "$name"); then
    listed=1
  else
    listed=0
  fi
  if [ "$status" = 0 ] && [ $listed = 0 ]; then
    passed=$((passed + 1))
    verdict=pass
  elif [ "$status" = 0 ]; then
    failed=$((failed + 1))
    failures+=("$name")
    verdict="FAIL (passes, but signoff/pending lists it)"
  elif [ $listed = 1 ]; then
    open=$((open + 1))
    open_items+=("$name")
    verdict=OPEN
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAIL
  fi
  printf '%-15s %-4s %5d s  %s\n' "$name" "$verdict" "$seconds" "$logs/$name.log"
done
echo "wall time $((SECONDS - started)) s"

for name in "${open_items[@]}" "${failures[@]}"; do
  echo
  if reason=$(pending_reason "$name"); then
    echo "=== $name: listed in signoff/pending: $reason"
  fi
  echo "=== $name: last lines of $logs/$name.log"
  tail -n 20 "$logs/$name.log" 2> /dev/null || echo "no log"
done
if [ $open -gt 0 ]; then
  echo
  echo "open: ${open_items[*]}"
fi
if [ $failed -gt 0 ]; then
  echo
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
