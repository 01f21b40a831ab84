#!/bin/sh
# ============================================================================
# reports_selftest.sh : report scripts fail on their bad inputs
# ============================================================================
# usage: reports_selftest.sh endpoints|flat|all [scratch folder]

set -u
cd "$(dirname "$0")/.."

group=${1:-all}
scratch=${2:-build/reports/selftest}
cases=tests/cases/endpoints
failed=0
mkdir -p "$scratch"

# Runs one case: NAME pass|fail MESSAGE COMMAND... A bad case must fail with
# its own message, and a good case must pass with it.
check() {
  name=$1
  want=$2
  message=$3
  shift 3
  log=$scratch/$name.log
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then outcome=pass; else outcome=fail; fi
  if [ $outcome != "$want" ]; then
    echo "FAIL $name: should $want but did $outcome, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$message" "$log"; then
    echo "FAIL $name: no \"$message\" in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m1 -F -- "$message" "$log") ($(( $(date +%s) - start )) s)"
  fi
}

# ============================================================================
# Endpoint check
# ============================================================================

endpoints() {
  python3 flow/endpoint_check.py csm_part --route flow/route.tcl \
    --setup-report "$cases/$1" --hold-report "$cases/$2" \
    --setup-tsv "$cases/$3" --hold-tsv "$cases/$4" --report "$scratch/$5.rpt"
}

if [ "$group" = endpoints ] || [ "$group" = all ]; then
  check endpoints_good pass "endpoint_check csm_part: passed" \
    endpoints good.setup.rpt good.hold.rpt good.SS.tsv good.FF.tsv endpoints_good

  # One endpoint that met the margin has a negative slack in sign-off
  check endpoints_tampered fail "met the margin at global route (22.23 ps) and fails sign-off" \
    endpoints good.setup.rpt good.hold.rpt tampered.SS.tsv good.FF.tsv endpoints_tampered

  # An endpoint row lost its verdict
  check endpoints_unparsed fail "unparsed.setup.rpt:7: cannot read" \
    endpoints unparsed.setup.rpt good.hold.rpt good.SS.tsv good.FF.tsv endpoints_unparsed

  # Sign-off stopped before it wrote the last line
  check endpoints_truncated fail "no end line" \
    endpoints good.setup.rpt good.hold.rpt good.SS.tsv truncated.FF.tsv endpoints_truncated
fi

# ============================================================================
# Flat timing
# ============================================================================

# The partition alone, func mode at SS: NAME SPEF [NETLIST [SDC]]
flat() {
  env MODE=func CORNER=SS SKEW=1 TOP=csm_partition TECH_DIR="${TECH_DIR:-build/tech}" \
    OUT_DIR="$scratch/$1" TOP_SPEF="$2" TOP_NETLIST="${3:-$FLAT_NETLIST}" \
    SDC="${4:-constraints/csm_part.func.sdc}" \
    sta -no_init -no_splash -exit flow/flat_timing.tcl
}

if [ "$group" = flat ] || [ "$group" = all ]; then
  netlist=${FLAT_NETLIST:-}
  spef=${FLAT_SPEF:-}
  if [ ! -f "$netlist" ] || [ ! -f "$spef" ]; then
    echo "FAIL flat: the cases need a routed partition, \"$netlist\" and \"$spef\""
    failed=$((failed + 1))
  else
    check flat_good pass "flat_timing func SS: passed" flat flat_good "$spef"

    check flat_missing_spef fail "missing input $scratch/absent.spef" \
      flat flat_missing_spef "$scratch/absent.spef"

    # The top's parasitics in place of the partition's
    sed '1,20s/^\*DESIGN .*/*DESIGN "csm_top"/' "$spef" > "$scratch/wrong_design.spef"
    check flat_wrong_spef fail "holds the parasitics of csm_top, not of csm_partition" \
      flat flat_wrong_spef "$scratch/wrong_design.spef"

    # A SPEF of the right design that lacks the second half of its nets, as
    # one written for another layout would
    total=$(grep -c '^\*D_NET' "$spef")
    awk -v keep=$((total / 2)) '/^\*D_NET/ { seen++ } seen <= keep' "$spef" > "$scratch/partial.spef"
    check flat_partial_spef fail "pins without parasitics" \
      flat flat_partial_spef "$scratch/partial.spef"

    # One inverter of a cell that no library holds
    sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_UNKNOWN /' "$netlist" > "$scratch/unlinked.v"
    check flat_unlinked fail "module INVx1_UNKNOWN not found" \
      flat flat_unlinked "$spef" "$scratch/unlinked.v"

    # 100 ps of setup uncertainty, more than the partition's slack
    printf 'source constraints/csm_part.func.sdc\nset_clock_uncertainty -setup 100 [get_clocks core_clk]\n' \
      > "$scratch/tight.sdc"
    check flat_negative_slack fail "setup WNS -" \
      flat flat_negative_slack "$spef" "$netlist" "$scratch/tight.sdc"

    rm -f "$scratch/wrong_design.spef" "$scratch/partial.spef" "$scratch/unlinked.v"
  fi
fi

[ $failed -eq 0 ]
