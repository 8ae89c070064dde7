#!/bin/bash
# Landing checks: sign-off's function group, the four-state check, the latency case, the flow through placement, the early constraint check, the floorplan check and the scan shift simulation.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

step function signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step xcheck tests/xcheck/run.sh build/ci/xcheck
step latency tests/latency/run.sh build/ci/latency
step flow make place
step early signoff run signoff/mre.toml --early build/mre/4_place.odb --out build/ci/early
step floorplan make check_floorplan
step floorplan_case make check_floorplan_case
step scan make scan_sim
step scan_case make scan_sim_case

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
