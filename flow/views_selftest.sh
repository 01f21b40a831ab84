#!/bin/sh
# ============================================================================
# views_selftest.sh : view checks fail on damaged views
# ============================================================================
# usage: views_selftest.sh VIEW_FOLDER FINAL_DB [scratch folder]

set -u
cd "$(dirname "$0")/.."

views=$1
db=$2
scratch=${3:-build/views/selftest}
module=csm_partition
failed=0

for file in "$db" "$views/$module.v" "$views/$module.lef" "$views/${module}_SS.lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL views selftest: missing $file, run make views first"
    exit 1
  fi
done
rm -rf "$scratch"
mkdir -p "$scratch"

# Each case gets a folder of links to the good views, in which one file is
# replaced by a damaged copy.
case_folder() {
  folder=$scratch/$1
  mkdir -p "$folder"
  for file in "$views"/$module*; do
    ln -sf "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

views_check() {
  folder=$1
  shift
  python3 flow/views_check.py --module $module --views "$folder" --db "$db" \
    --tech-dir "${TECH_DIR:-build/tech}" --report "$folder/views.rpt" "$@"
}

# Runs one case: NAME pass|fail MESSAGE COMMAND... A bad case must fail with
# its own message, and the good case must pass with it.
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
    printf 'PASS %s: %s (%d s)\n' "$name" "$(grep -m1 -F -- "$message" "$log")" $(( $(date +%s) - start ))
  fi
}

# ============================================================================
# Cases
# ============================================================================

folder=$(case_folder good)
check views_good pass "12 of 12 views pass" views_check "$folder"

# LEF cut off in the middle of a pin
folder=$(case_folder lef_truncated)
rm "$folder/$module.lef"
head -c 20000 "$views/$module.lef" > "$folder/$module.lef"
check views_lef_truncated fail "FAILED $module.lef: read_lef: [WARNING ODB-0219] Error: ERROR (LEFPARS-1)" \
  views_check "$folder" --only $module.lef

# Liberty whose first pin group has lost its closing parenthesis
folder=$(case_folder liberty_group)
rm "$folder/${module}_SS.lib"
sed '0,/pin("\([^"]*\)") {/s//pin("\1" {/' "$views/${module}_SS.lib" > "$folder/${module}_SS.lib"
check views_liberty_group fail "FAILED ${module}_SS.lib: read_liberty: [ERROR STA-0164]" \
  views_check "$folder" --only ${module}_SS.lib

# A text file in place of the GDS
folder=$(case_folder gds_text)
rm "$folder/$module.gds"
echo "not a GDS stream" > "$folder/$module.gds"
check views_gds_text fail "FAILED $module.gds: klayout:" \
  views_check "$folder" --only $module.gds

# Netlist with a syntax error in the port list
folder=$(case_folder netlist_syntax)
rm "$folder/$module.v"
sed '1a\    ((' "$views/$module.v" > "$folder/$module.v"
check views_netlist_syntax fail "$module.v:2: ERROR: syntax error" \
  views_check "$folder" --only $module.v

# Physical netlist with a fill cell that no LEF holds
folder=$(case_folder physical_cell)
rm "$folder/$module.physical.v"
sed '0,/^ TAPCELL_ASAP7_75t_L /s// TAPCELL_MISSING /' "$views/$module.physical.v" > "$folder/$module.physical.v"
check views_physical_cell fail "FAILED $module.physical.v: yosys: ERROR: Module \`\\TAPCELL_MISSING'" \
  views_check "$folder" --only $module.physical.v

# SDC with an input delay on a port that the design lacks
folder=$(case_folder sdc_port)
rm "$folder/$module.func.sdc"
cp "$views/$module.func.sdc" "$folder/$module.func.sdc"
echo "set_input_delay 100 -clock [get_clocks core_clk] [get_ports no_such_port]" >> "$folder/$module.func.sdc"
check views_sdc_port fail "FAILED $module.func.sdc: read_sdc: Warning" \
  views_check "$folder" --only $module.func.sdc
grep -q "no_such_port" "$scratch/sdc_port/check/$module.func.sdc.log" || {
  echo "FAIL views_sdc_port: the log does not name no_such_port"
  failed=$((failed + 1))
}

# SPEF cut off in the middle of the nets
folder=$(case_folder spef_truncated)
rm "$folder/$module.TT.spef"
size=$(wc -c < "$views/$module.TT.spef")
head -c $((size / 2)) "$views/$module.TT.spef" > "$folder/$module.TT.spef"
check views_spef_truncated fail "FAILED $module.TT.spef: read_spef:" \
  views_check "$folder" --only $module.TT.spef

# A corner's Liberty that was never written
folder=$(case_folder liberty_missing)
rm "$folder/${module}_FF.lib"
check views_liberty_missing fail "FAILED ${module}_FF.lib: missing file $folder/${module}_FF.lib" \
  views_check "$folder" --only ${module}_FF.lib

# A reader that is not installed
folder=$(case_folder no_yosys)
python=$(python3 -c 'import sys; print(sys.executable)')
check views_no_yosys fail "FAILED $module.v: yosys is not on the PATH" \
  env PATH=/nonexistent "$python" flow/views_check.py --module $module --views "$folder" --db "$db" \
    --tech-dir "${TECH_DIR:-build/tech}" --report "$folder/views.rpt" --only $module.v

[ $failed -eq 0 ]
