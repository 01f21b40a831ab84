#!/bin/sh
# ============================================================================
# margins_selftest.sh : the margin report fails on its bad inputs
# ============================================================================
# usage: margins_selftest.sh [scratch folder]

set -u
cd "$(dirname "$0")/.."

scratch=${1:-build/reports/selftest/margins}
build=${BUILD_DIR:-build}
level=${LEVEL:-csm_part}
stages=$build/$level
signoff=$build/signoff/$level/report.json
reports="1_synth.stat.txt 4_place.rpt 5_1_cts.rpt 5_1_shift.rpt 5_2_route.rpt 5_3_eco.rpt 6_final.rpt"
out=$scratch/out
failed=0

rm -rf "$scratch"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------

# linked NAME [LEFT OUT]: a folder of links to the level's reports
linked() {
  folder=$scratch/$1
  mkdir -p "$folder"
  source=$(cd "$stages" 2>/dev/null && pwd) || source=$stages
  for report in $reports; do
    [ "$report" = "${2:-}" ] || ln -s "$source/$report" "$folder/$report"
  done
  echo "$folder"
}

# check NAME pass|fail MESSAGE STAGES SIGNOFF PLAN [FLOW]: a bad case must
# fail with its message and remove the report that a good run left.
check() {
  name=$1
  want=$2
  message=$3
  log=$scratch/$name.log
  if [ "$want" = fail ] && [ -f "$scratch/good.rpt" ]; then
    cp "$scratch/good.rpt" "$out/$level.margins.rpt"
  fi
  if python3 flow/margins.py "$level" --stages "$4" --signoff "$5" --plan "$6" --flow "${7:-flow}" --out "$out" > "$log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  if [ $outcome != "$want" ]; then
    echo "FAIL $name: should $want but did $outcome, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$message" "$log"; then
    echo "FAIL $name: no \"$message\" in $log"
    failed=$((failed + 1))
  elif [ "$want" = fail ] && [ -e "$out/$level.margins.rpt" ]; then
    echo "FAIL $name: failed but left $out/$level.margins.rpt"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 -F -- "$message" "$log")"
  fi
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Every other case starts from these reports, so they must pass first.
check good pass "margins $level: written to" "$stages" "$signoff" doc/plan.rst
if [ $failed -ne 0 ]; then
  echo "FAIL margins self-test: the reports in $stages and $signoff do not pass, so no case can run"
  sed 's/^/  /' "$scratch/good.log"
  exit 1
fi
cp "$out/$level.margins.rpt" "$scratch/good.rpt"

# The clock tree's hold line is gone. The copy keeps the age of the original,
# because the report also notes reports older than the stage before.
folder=$(linked no_slack_line)
rm "$folder/5_1_cts.rpt"
grep -v -E '^hold WNS at FF +-?[0-9]' "$stages/5_1_cts.rpt" > "$folder/5_1_cts.rpt"
touch -r "$stages/5_1_cts.rpt" "$folder/5_1_cts.rpt"
if [ $(($(wc -l < "$stages/5_1_cts.rpt") - $(wc -l < "$folder/5_1_cts.rpt"))) -ne 1 ]; then
  echo "FAIL no_slack_line: the case did not remove exactly one line from $stages/5_1_cts.rpt"
  failed=$((failed + 1))
else
  check no_slack_line fail "5_1_cts.rpt: no line 'hold WNS at FF N ps (margin N)'" \
    "$folder" "$signoff" doc/plan.rst
fi

# The shift-mode stage's line of the cross class is gone, so that class
# cannot be judged.
folder=$(linked no_class_line)
rm "$folder/5_1_shift.rpt"
grep -v -E '^cross hold WNS at SS, FF, ps ' "$stages/5_1_shift.rpt" > "$folder/5_1_shift.rpt"
touch -r "$stages/5_1_shift.rpt" "$folder/5_1_shift.rpt"
if [ $(($(wc -l < "$stages/5_1_shift.rpt") - $(wc -l < "$folder/5_1_shift.rpt"))) -ne 1 ]; then
  echo "FAIL no_class_line: the case did not remove exactly one line from $stages/5_1_shift.rpt"
  failed=$((failed + 1))
else
  check no_class_line fail "5_1_shift.rpt: no line 'cross hold WNS at SS, FF, ps SS FF'" \
    "$folder" "$signoff" doc/plan.rst
fi

# The plan's clock-tree setup margin is 25 ps, the script's 27 ps.
check plan_mismatch fail "sets the setup margin of $level to 27 ps, but tests/cases/margins_plan_mismatch.rst gives 25" \
  "$stages" "$signoff" tests/cases/margins_plan_mismatch.rst

# The ECO stages' shared script lost its setup margin line.
mkdir -p "$scratch/no_script_margin"
cp flow/*.tcl "$scratch/no_script_margin/"
grep -v -E '^set setup_margin ' flow/eco_route.tcl > "$scratch/no_script_margin/eco_route.tcl"
check no_script_margin fail "no setup margin line, which the plan's row 'detailed route (ECO stage)' needs" \
  "$stages" "$signoff" doc/plan.rst "$scratch/no_script_margin"

# The ECO stage's report is missing.
folder=$(linked missing_report 5_3_eco.rpt)
check missing_report fail "5_3_eco.rpt: missing" "$folder" "$signoff" doc/plan.rst

# Sign-off without its shift-mode hold at FF, as when that session timed
# no path
mkdir -p "$scratch/no_signoff_figure"
python3 - "$signoff" "$scratch/no_signoff_figure/report.json" <<'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
del data["figures"]["hold_slack_shift_FF_ns"]
json.dump(data, open(sys.argv[2], "w"), indent=1)
EOF
check no_signoff_figure fail "no figure 'hold_slack_shift_FF_ns'" \
  "$stages" "$scratch/no_signoff_figure/report.json" doc/plan.rst

[ $failed -eq 0 ]
