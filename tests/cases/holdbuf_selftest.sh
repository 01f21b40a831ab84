#!/bin/sh
# ============================================================================
# holdbuf_selftest.sh : hold breakdown fails on missing or damaged inputs
# ============================================================================
# usage: holdbuf_selftest.sh [scratch folder]

set -u
cd "$(dirname "$0")/../.."

scratch=${1:-build/reports/holdbuf/selftest}
tech=${TECH_DIR:-build/tech}
cases=tests/cases
failed=0

# Stand-in run folders: empty files where the databases go, so that each
# case stops at its own fault before any session reads them.
fake_run() {
  folder=$scratch/$1
  rm -rf "$folder"
  mkdir -p "$folder/build" "$folder/signoff/timing/func/FF" "$folder/signoff/timing/shift/FF"
  for database in 4_place 5_1_cts 5_1_shift 5_2_route 5_3_eco; do
    : > "$folder/build/$database.odb"
  done
  cp tests/cases/endpoints/good.hold.rpt "$folder/build/5_2_endpoints.hold.rpt"
  cp tests/cases/endpoints/good.FF.tsv "$folder/signoff/timing/func/FF/sta.tsv"
  cp tests/cases/endpoints/good.FF.tsv "$folder/signoff/timing/shift/FF/sta.tsv"
}

breakdown() {
  folder=$scratch/$1
  shift
  python3 flow/hold_breakdown.py --level csm_part --build "$folder/build" --signoff "$folder/signoff" \
    --tech "$tech" --out "$folder/out" "$@"
}

# Runs one case: NAME MESSAGE COMMAND... It must fail with its message.
check() {
  name=$1
  message=$2
  shift 2
  log=$scratch/$name.log
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: passed on a bad input, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$message" "$log"; then
    echo "FAIL $name: failed without \"$message\", log in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 -F -- "$message" "$log") ($(( $(date +%s) - start )) s)"
  fi
}

mkdir -p "$scratch"
test -f "$tech/setup.tcl" || { echo "FAIL holdbuf: no $tech/setup.tcl, run make tech or give TECH_DIR"; exit 1; }

# ============================================================================
# Cases
# ============================================================================

# The clock-tree database is missing
fake_run missing
rm "$scratch/missing/build/5_1_cts.odb"
check holdbuf_missing "missing input $scratch/missing/build/5_1_cts.odb" \
  breakdown missing --upto cts

# The placed database is no database
fake_run damaged
echo "not a database" > "$scratch/damaged/build/4_place.odb"
check holdbuf_damaged "session cells_place ended with status" \
  breakdown damaged --upto cts

# A row of the global-route report lost its verdict
fake_run unparsed
check holdbuf_unparsed "holdbuf_unparsed.hold.rpt:7: cannot read" \
  breakdown unparsed --upto route --route-report $cases/holdbuf_unparsed.hold.rpt

# Sign-off's facts end without their end line
fake_run truncated
cp $cases/holdbuf_truncated.FF.tsv "$scratch/truncated/signoff/timing/func/FF/sta.tsv"
check holdbuf_truncated "no end line, the sign-off run did not finish it" \
  breakdown truncated --upto signoff

[ $failed -eq 0 ]
