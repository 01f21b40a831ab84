#!/bin/sh
# ============================================================================
# figures_selftest.sh : figure scripts fail on their bad inputs
# ============================================================================
# usage: figures_selftest.sh [scratch folder]

set -u
cd "$(dirname "$0")/.."

scratch=${1:-build/checks/figures}
build=${BUILD_DIR:-build}
tech=${TECH_DIR:-build/tech}
cases=tests/cases/figures
failed=0

rm -rf "$scratch"
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------

run() {
  script=$1
  shift
  env LEVEL=csm_part BUILD_DIR="$build" TECH_DIR="$tech" "$@" openroad -no_init -exit "flow/$script.tcl"
}

# expect NAME MESSAGE SCRIPT SETTING...: the script must fail and print MESSAGE.
expect() {
  name=$1
  message=$2
  shift 2
  log=$scratch/$name.log
  start=$(date +%s)
  if run "$@" > "$log" 2>&1; then
    echo "FAIL $name: passed on a bad input, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$log"; then
    echo "FAIL $name: failed without \"$message\", log in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: failed with \"$(grep -m1 -- "$message" "$log")\" after $(( $(date +%s) - start )) s"
  fi
}

# clean NAME MESSAGE SCRIPT SETTING...: the script must write its report and
# must not print MESSAGE, whether or not it passes.
clean() {
  name=$1
  message=$2
  shift 2
  log=$scratch/$name.log
  run "$@" > "$log" 2>&1
  if grep -q -- "$message" "$log"; then
    echo "FAIL $name: \"$message\" on a good input, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -E '^(PASS|FAIL) ' "$scratch/$name.rpt" 2>/dev/null; then
    echo "FAIL $name: no verdict in $scratch/$name.rpt, log in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: no \"$message\", report written"
  fi
}

# passes NAME SCRIPT SETTING...: the script must pass.
passes() {
  name=$1
  shift
  log=$scratch/$name.log
  if run "$@" > "$log" 2>&1; then
    echo "PASS $name: $(grep -m1 -E '^PASS ' "$log")"
  else
    echo "FAIL $name: failed on a good input, log in $log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# RC correlation
# ----------------------------------------------------------------------------

# The fixture's parasitics are extracted here by OpenRCX, and the tampered
# copy made from them, since no SPEF file is kept in the repository.
spef=$scratch/rc_part.spef
if ! env TECH_DIR="$tech" SPEF="$spef" openroad -no_init -exit $cases/extract_fixture.tcl > $scratch/extract.log 2>&1 \
   || ! python3 $cases/tamper_spef.py "$spef" $scratch/rc_part_tampered.spef >> $scratch/extract.log 2>&1; then
  echo "FAIL rc_fixture: no SPEF of the fixture, log in $scratch/extract.log"
  failed=$((failed + 1))
fi

expect rc_missing_spef "no file" rc_correlation \
  DB=$cases/rc_part.def SPEF=$cases/missing.spef REPORT=$scratch/rc_missing_spef.rpt TABLE=$scratch/rc_missing_spef.csv

expect rc_tampered "capacitors sum to" rc_correlation \
  DB=$cases/rc_part.def SPEF=$scratch/rc_part_tampered.spef REPORT=$scratch/rc_tampered.rpt TABLE=$scratch/rc_tampered.csv

clean rc_clean "capacitors sum to" rc_correlation \
  DB=$cases/rc_part.def SPEF=$spef REPORT=$scratch/rc_clean.rpt TABLE=$scratch/rc_clean.csv

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

expect slvt_missing "no file" slvt_share \
  DB=$cases/missing.v REPORT=$scratch/slvt_missing.rpt

expect slvt_heavy "over the limit" slvt_share \
  DB=$cases/slvt_heavy.v REPORT=$scratch/slvt_heavy.rpt

passes slvt_clean slvt_share \
  DB=$cases/slvt_clean.v REPORT=$scratch/slvt_clean.rpt

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

expect util_missing "no file" utilization \
  DB=$cases/missing.odb BAND="44 48" REPORT=$scratch/util_missing.rpt

expect util_band "must be two percentages" utilization \
  DB=$cases/missing.odb BAND="46" REPORT=$scratch/util_band.rpt

[ $failed -eq 0 ]
