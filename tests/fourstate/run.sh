#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  four-state Icarus run of the top level
# ----------------------------------------------------------------------------
# Usage: tests/fourstate/run.sh [output folder]   (default: a new temporary one)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "FOURSTATE FAIL"
  exit 1
}

# ============================================================================
# Tools and files
# ============================================================================

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

# Icarus 12 leaves the delayed nets of the ICG cell's $setuphold undriven,
# so every gated clock would be X. Version 13 connects them.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found: $(iverilog -V 2>&1 | head -n 1)"

cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$cell_model" ] || fail "missing ICG cell model: $cell_model"

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "cannot read design.json"
for file in $rtl_files sim/fakeram_256x128.sv tests/fourstate/fourstate_tb.sv; do
  [ -f "$file" ] || fail "missing file: $file"
done

out=${1:-$(mktemp -d "${TMPDIR:-/tmp}/fourstate.XXXXXX")}
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================

# The cell model is read in place, and its specify blocks are ignored
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  $rtl_files sim/fakeram_256x128.sv "$cell_model" tests/fourstate/fourstate_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog failed, see $out/build.log"; }

# ============================================================================
# Run
# ============================================================================

start=$(date +%s%N)
timeout 900 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))

grep -E "^(ERROR|fourstate:|cycle .*: register)" "$out/run.log"
echo "vvp exit $status, $((elapsed_ms / 1000)).$(printf %03d $((elapsed_ms % 1000))) s, log $out/run.log"

[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FOURSTATE FAIL" "$out/run.log" && fail "the bench reported errors"
grep -qE "^(ERROR|FATAL)" "$out/run.log" && fail "an assertion failed"
verdict=$(grep -v 'finish called' "$out/run.log" | tail -n 1)
[ "$verdict" = "FOURSTATE PASS" ] || fail "no verdict at the end of the run"
echo "FOURSTATE PASS"
