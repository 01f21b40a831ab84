#!/bin/sh
# ============================================================================
# run.sh : test-mode run of the top bench on final netlists
# ============================================================================
# usage: run.sh csm_part|csm_top [output folder]

set -u
cd "$(dirname "$0")/../.."

level=${1:-}
out=${2:-build/checks/testmode/$level}
part_netlist=${PART_NETLIST:-build/csm_part/6_final.v}
top_netlist=${TOP_NETLIST:-build/csm_top/6_final.v}
limit=${TESTMODE_TIMEOUT:-10800}
cells=${TESTMODE_CELLS:-tests/testmode/seq_cells.sv}
test_name=reset_core

fail() {
  echo "testmode: FAIL, $*"
  exit 1
}

# Elapsed time and peak memory from a report of GNU time -v.
resources() {
  awk -F': ' '/Elapsed \(wall clock\)/ { elapsed = $2 }
              /Maximum resident set size/ { printf "%s, %.2f GB peak", elapsed, $2 / 1048576 }' "$1"
}

# ============================================================================
# Inputs
# ============================================================================

case $level in
  csm_part | csm_top) ;;
  *) fail "give the level, csm_part or csm_top, not '$level'" ;;
esac

for tool in verilator iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 needed, found $(verilator --version)"
test -x /usr/bin/time || fail "/usr/bin/time not found"

test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_sequential=$(ls "$kit"/asap7sc7p5t_SEQ_*.v 2> /dev/null | head -n 1)
test -n "$kit_sequential" || fail "no sequential cell models under $kit"
kit_combinational=$(ls "$kit"/asap7sc7p5t_*.v | grep -v '_SEQ_')

netlists=$part_netlist
test $level = csm_top && netlists="$part_netlist $top_netlist"
for file in $netlists; do
  test -f "$file" || fail "missing netlist $file"
done

# The partition's netlist replaces its RTL, and the rest of the top stays RTL
# at the partition level.
if [ $level = csm_part ]; then
  design=$(python3 -c '
import json
files = json.load(open("designs/csm_top.json"))["files"]
print(" ".join(path for path in files if path != "rtl/csm_partition.sv"))
') || fail "cannot read designs/csm_top.json"
else
  design=rtl/csm_pkg.sv
fi
for file in $design; do
  test -f "$file" || fail "missing $file"
done

period=$(python3 -c 'import json; print(json.load(open("designs/csm_top.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in designs/csm_top.json"

mkdir -p "$out"
rm -rf "$out/obj" "$out/cells_obj"
rm -f "$out"/*.log "$out"/*.time "$out"/*.txt "$out"/*.vvp "$out/flavours.v"

# ============================================================================
# Cell models
# ============================================================================

# own sequential models against the kit's, which Icarus runs as they are
iverilog -g2012 -o "$out/cells_kit.vvp" -s cells_tb tests/testmode/cells_tb.sv "$kit_sequential" \
  > "$out/cells_kit.log" 2>&1 || fail "the kit's cells do not compile, log $out/cells_kit.log"
vvp -n "$out/cells_kit.vvp" > "$out/cells_kit.txt" 2>&1 || fail "kit cell run failed, log $out/cells_kit.txt"
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module cells_tb \
  --Mdir "$out/cells_obj" -o cells_tb tests/testmode/cells_tb.sv "$cells" \
  > "$out/cells_own.log" 2>&1 || fail "own cells do not build, log $out/cells_own.log"
"$out/cells_obj/cells_tb" > "$out/cells_own.txt" 2>&1 || fail "own cell run failed, log $out/cells_own.txt"
python3 tests/testmode/cell_models.py compare "$out/cells_kit.txt" "$out/cells_own.txt" || exit 1

python3 tests/testmode/cell_models.py wrappers --kit "$kit" --sequential "$cells" \
  --out "$out/flavours.v" $netlists || exit 1

# ============================================================================
# Build
# ============================================================================

echo "testmode: building csm_top_tb on $netlists"
/usr/bin/time -v -o "$out/build.time" \
  verilator --binary --timing -j 1 --top-module csm_top_tb -Itb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
    --Mdir "$out/obj" -o csm_top_tb \
    $kit_combinational "$kit/empty.v" "$cells" "$out/flavours.v" \
    macros/*.sv $design $netlists tb/csm_top_tb.sv tests/testmode/testmode_monitor.sv \
    > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/csm_top_tb" ]; then
  grep '%Error' "$out/build.log" | head -n 10
  fail "the simulation does not build (status $status), log $out/build.log"
fi
echo "testmode: build $(resources "$out/build.time")"

# ============================================================================
# Run
# ============================================================================

/usr/bin/time -v -o "$out/run.time" \
  timeout "$limit" "$out/obj/csm_top_tb" +test=$test_name +period_ns=$period > "$out/sim.log" 2>&1
status=$?
grep -E "^(test |$test_name: |BENCH |ERROR: |testmode: |%Error)" "$out/sim.log" | head -n 30
echo "testmode: run $(resources "$out/run.time")"

[ $status -ne 124 ] || fail "no end within $limit s, log $out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status, log $out/sim.log"
if grep -q -E '^(BENCH FAIL|ERROR: |%Error)' "$out/sim.log"; then
  fail "test $test_name failed, log $out/sim.log"
fi
grep -q -x 'BENCH PASS' "$out/sim.log" || fail "no BENCH PASS line, log $out/sim.log"
grep -q -E "^$test_name: [0-9]+ requests" "$out/sim.log" || fail "no summary of test $test_name, log $out/sim.log"

# The test-mode part must have run, with traffic and without scan shifting.
python3 - "$out/sim.log" <<'EOF' || fail "the test-mode part did not run as expected, log $out/sim.log"
import re, sys
lines = [line for line in open(sys.argv[1]) if line.startswith("testmode: ")]
pattern = r"testmode: (\d+) scan_clk cycles in test mode, (\d+) with scan_en, (\d+) requests, (\d+) beats in, (\d+) weight beats$"
match = re.match(pattern, lines[-1].strip()) if lines else None
if not match:
    print("testmode: no line from the test-mode monitor")
    sys.exit(1)
cycles, shifting, requests, beats_in, beats_out = map(int, match.groups())
sys.exit(0 if cycles > 0 and shifting == 0 and requests > 0 and beats_in > 0 and beats_out > 0 else 1)
EOF

echo "testmode: PASS, $level, test $test_name on $netlists"
