#!/bin/bash
# ----------------------------------------------------------------------------
# run_model_latency.sh  model unit latency check on the bench
# ----------------------------------------------------------------------------
# Usage: tb/run_model_latency.sh [output folder] [test plusargs]
#        (default: a new temporary folder, +test=workload)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "MODEL LATENCY CHECK FAIL"
  exit 1
}

# ============================================================================
# Files
# ============================================================================

command -v verilator > /dev/null || fail "missing tool: verilator"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "cannot read design.json"
bench_files="tests/scan/icg_model.v sim/fakeram_256x128.sv tb/monarch_imd_tb.sv tb/model_latency_check.sv"
for file in $rtl_files $bench_files; do
  [ -f "$file" ] || fail "missing file: $file"
done

out=${1:-$(mktemp -d "${TMPDIR:-/tmp}/model_latency.XXXXXX")}
test_args=${2:-+test=workload}
mkdir -p "$out"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# ============================================================================
# Build
# ============================================================================

# The checker is bound into decision_ctrl, so the bench of the sign-off runs
# stays free of references into the design.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 2 --Mdir "$out/obj" \
  --top-module monarch_imd_tb -o bench -Irtl \
  $rtl_files $bench_files > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; fail "verilator failed, see $out/build.log"; }

# ============================================================================
# Runs
# ============================================================================

# The same run with a budget below the real latency must fail on it.
timeout 120 "$out/obj/bench" +verilator+seed+1 $test_args +period_ns=$period > "$out/good.log" 2>&1
good_status=$?
timeout 120 "$out/obj/bench" +verilator+seed+1 $test_args +model_budget=20 +period_ns=$period \
  > "$out/short_budget.log" 2>&1
short_status=$?

grep '^model latency:\|^FIGURE model_latency\|^MODEL LATENCY\|^BENCH' "$out/good.log"
echo "exit status $good_status"
echo
echo "with +model_budget=20:"
grep -m 1 'model latency: cost' "$out/short_budget.log"
echo "exit status $short_status"
echo

status=0
if [ "$good_status" -ne 0 ] || ! grep -q '^MODEL LATENCY PASS$' "$out/good.log" ||
   ! grep -q '^BENCH PASS$' "$out/good.log" || grep -q '%Error\|BENCH FAIL' "$out/good.log"; then
  echo "FAIL  the run with the specified budget did not pass, see $out/good.log"
  status=1
fi
if [ "$short_status" -eq 0 ] || ! grep -q 'after its last residual row, budget 20' "$out/short_budget.log"; then
  echo "FAIL  the run with a 20-cycle budget did not fail on the latency, see $out/short_budget.log"
  status=1
fi
[ $status -eq 0 ] || fail "see above"
echo "MODEL LATENCY CHECK PASS"
