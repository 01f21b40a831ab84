#!/bin/sh
# ============================================================================
# selftest.sh : every flow check fails on its bad case
# ============================================================================

set -u

build=${BUILD_DIR:-build}
tech=${TECH_DIR:-build/tech}
threads=${THREADS:-8}
part=$build/csm_part
scratch=$part/selftest
cases=tests/cases
failed=0
total=0

for file in "$part/4_place.odb" "$part/3_pdn.odb" "$part/1_synth.v" "$tech/setup.tcl"; do
  if [ ! -f "$file" ]; then
    echo "selftest: missing $file, run make place LEVEL=csm_part first" >&2
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------

# expect NAME MESSAGE COMMAND...: the command must fail and print MESSAGE.
expect() {
  name=$1
  message=$2
  shift 2
  log=$scratch/$name.log
  total=$((total + 1))
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: passed on a bad input, log in $log"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$log"; then
    echo "FAIL $name: failed without \"$message\", log in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: failed with \"$message\" after $(( $(date +%s) - start )) s"
  fi
}

openroad_run() {
  env LEVEL=csm_part TECH_DIR="$tech" THREADS="$threads" BUILD_DIR="$build" "$@"
}

# check_placed MODE SDC DATABASE
check_placed() {
  openroad_run OUT_DIR="$part" MODE="$1" SDC="$2" DB="$3" REPORT="$scratch/check_$1.rpt" \
    openroad -no_init -exit flow/check_place.tcl
}

# damaged CASE: the case script writes a damaged copy of the placed database,
# which is then checked.
damaged() {
  openroad_run OUT_DIR="$part" CASE_DB="$scratch/$1.odb" openroad -no_init -exit "$cases/check_$1.tcl" &&
    check_placed func constraints/csm_part.func.sdc "$scratch/$1.odb"
}

# placement SETTINGS: a copy of the power grid database keeps the real
# placement out of reach.
placement() {
  mkdir -p "$scratch/place"
  cp "$part/3_pdn.odb" "$scratch/place/3_pdn.odb" &&
    openroad_run OUT_DIR="$scratch/place" SETTINGS="$1" openroad -no_init -exit flow/place.tcl
}

# floorplan SETTINGS
floorplan() {
  openroad_run OUT_DIR="$scratch/floorplan" NETLIST="$part/1_synth.v" SETTINGS="$1" \
    openroad -no_init -exit flow/floorplan.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

expect sdc_misspelt_port "match nothing" \
  check_placed func "$cases/check_sdc_misspelt_port.sdc" "$part/4_place.odb"
expect sdc_unconstrained "unconstrained endpoints" \
  check_placed func "$cases/check_sdc_unconstrained.sdc" "$part/4_place.odb"
expect sdc_unclocked "unclocked register" \
  check_placed shift "$cases/check_sdc_unclocked.sdc" "$part/4_place.odb"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# place_macro refuses a macro outside the core or on another, so those two
# cases move one in a copy of the placed database.
expect macro_off_core "lies outside the core" damaged macro_off_core
expect macro_overlap  "overlaps"              damaged macro_overlap
expect macro_off_grid "off the macro grid"    floorplan "$cases/check_macro_off_grid.cfg.tcl"
expect macro_unplaced "is not placed"         floorplan "$cases/check_macro_unplaced.cfg.tcl"

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

expect held_unmatched "no flop matches u_spine_stage" placement "$cases/check_held_unmatched.cfg.tcl"
expect held_no_net    "no net core_reset_n"           placement "$cases/check_held_no_net.cfg.tcl"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

expect supply_loose_pin  "on no supply net"  damaged supply_loose_pin
expect supply_cut_straps "pins off the grid" damaged supply_cut_straps

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

expect floorplan_west_bank_r0 "FAIL settings fakeram_256x64" \
  ${MAKE:-make} --no-print-directory check-floorplan LEVEL=csm_part BUILD="$build" \
    CHECK_SETTINGS="$cases/check_floorplan_west_bank_r0.cfg.tcl"

# ----------------------------------------------------------------------------
# Shift-mode hold stage
# ----------------------------------------------------------------------------

# shift_hold_libs: a technology folder whose sequential libraries already
# lack the clock gates' scan-enable condition, which the stage must find.
shift_hold_libs() {
  mkdir -p "$scratch/tech_noicg/lib" "$scratch/shift"
  for lib in "$tech"/lib/*SEQ*; do
    sed '/when : "(ENA) + (!ENA \* SE)";/d' "$lib" > "$scratch/tech_noicg/lib/$(basename "$lib")"
  done
  old=$(cd "$tech" && pwd)
  new=$(cd "$scratch/tech_noicg" && pwd)
  sed "s|$old/lib/\([^ ]*SEQ[^ ]*\)|$new/lib/\1|g" "$tech/setup.tcl" > "$scratch/tech_noicg/setup.tcl"
  env LEVEL=csm_part TECH_DIR="$scratch/tech_noicg" THREADS="$threads" BUILD_DIR="$build" \
    OUT_DIR="$scratch/shift" openroad -no_init -exit flow/shift_hold.tcl
}

expect shift_hold_libs "no clock-gate arc with the scan-enable condition" shift_hold_libs

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# Final views come from the routed database only when its report reads no
# marker; a report without the line fails too.
expect route_markers  "3 router markers left" flow/route_clean.sh "$cases/check_route_markers.rpt"
expect route_unparsed "no 'DRC violations' line" flow/route_clean.sh "$cases/check_route_unparsed.rpt"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [ $failed -ne 0 ]; then
  echo "selftest: $failed of $total bad cases were not caught"
  exit 1
fi
echo "selftest: all $total bad cases were caught"
