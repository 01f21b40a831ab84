#!/usr/bin/env bash
# ============================================================================
# checks.sh : the landing checks, one line per step
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($(( $(date +%s) - start )) s), log $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# signoff prints SIGNOFF PARTIAL or OPEN on success; anything else fails
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -q -E '^SIGNOFF (PARTIAL|OPEN)'
}

# model and vectors
step model_checks    python3 -m unittest discover -s model
step vectors_current sh -c 'python3 tests/cases/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'

# function; coverage of both levels since the RTL freeze
step fourstate       make fourstate
step signoff_part    signoff_step build/ci/signoff_part signoff/csm_part.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_part -j $threads
step signoff_top     signoff_step build/ci/signoff_top  signoff/csm_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top -j $threads

# flow through placement of the partition, and its own checks
step place_part      make place LEVEL=csm_part THREADS=$threads
step floorplan_part  make check-floorplan LEVEL=csm_part THREADS=$threads
step flow_selftest   make flow-selftest THREADS=$threads
step scan_shift_part make scan-shift LEVEL=csm_part
step util_part       make utilization LEVEL=csm_part UTIL_STAGES=4_place
step synth_top       make synth LEVEL=csm_top THREADS=$threads

# constraints and taps of both levels
step early_part      make early LEVEL=csm_part
step early_top       make early LEVEL=csm_top

# the project's own checks fail on their bad cases
step checks_selftest make checks-selftest
step endpoint_selftest make endpoint-selftest
step figures_selftest make figures-selftest
step slew_selftest   make slew-selftest
step pin_table_selftest python3 flow/pin_table.py --selftest

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
