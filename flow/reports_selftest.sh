#!/bin/sh
# ============================================================================
# reports_selftest.sh : report scripts fail on their bad inputs
# ============================================================================
# usage: reports_selftest.sh endpoints|flat|clocks|all [scratch folder]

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
    check flat_good pass "flat_timing func SS setup: passed" flat flat_good "$spef"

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


# ============================================================================
# Clock wire delay by kind
# ============================================================================

# Rows of nine sessions, the partition pins SPREAD ps apart on the final
# database at FF
clock_rows() {
  dir=$scratch/$1
  mkdir -p "$dir"
  for stage in tree global final; do
    for corner in SS FF TT; do
      late=250.0
      if [ $stage = final ] && [ $corner = FF ]; then late=$((250 + $2)).0; fi
      printf 'wire\tleaf\t40\t6.0\t11.0\nwire\tpartition_trunk\t7\t31.0\t48.0\n' > "$dir/${stage}_$corner.rows"
      printf 'pin\tu_part0/core_clk\t1\t250.0\t250.0\npin\tu_part1/core_clk\t1\t%s\t%s\n' $late $late >> "$dir/${stage}_$corner.rows"
      printf 'port\ttx_enable[0]/CLK\t1\t301.5\t301.5\n' >> "$dir/${stage}_$corner.rows"
    done
  done
}

kinds() {
  python3 flow/clock_kinds.py --dir "$scratch/$1" --out "$scratch/$1.rpt"
}

if [ "$group" = clocks ] || [ "$group" = all ]; then
  clock_rows clocks_good 4
  check clocks_good pass "partition pin spread on the final database: met" kinds clocks_good

  # One partition pin 30 ps late at FF
  clock_rows clocks_spread 30
  check clocks_spread fail "partition pins 30.0 ps apart at FF" kinds clocks_spread

  # A session left a line that is not a row
  clock_rows clocks_unparsed 4
  echo "clock_kinds: interrupted" >> "$scratch/clocks_unparsed/global_SS.rows"
  check clocks_unparsed fail "global_SS.rows:6: unparsed line" kinds clocks_unparsed

  # A session failed and left no rows
  clock_rows clocks_missing 4
  rm "$scratch/clocks_missing/final_TT.rows"
  check clocks_missing fail "missing $scratch/clocks_missing/final_TT.rows" kinds clocks_missing
fi

[ $failed -eq 0 ]
