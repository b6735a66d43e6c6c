#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  floorplan check on broken copies of a placed database
# ----------------------------------------------------------------------------

set -uo pipefail

placed=$1
work=$2
openroad_py=(openroad -no_splash -python -threads 2)
mkdir -p "$work"

# Case and the violation that the check must report for it
cases=(
  "old_outline:starting utilization"
  "cell_in_halo:lies in an SRAM halo"
  "banks_apart:does not abut"
  "capture_west:reference capture registers west of the wall"
)

status=0
"${openroad_py[@]}" flow/check_floorplan.py "$placed" > "$work/good.rpt" 2>&1
if grep -q '^PASS' "$work/good.rpt"; then
  echo "floorplan case good          PASS as expected"
else
  echo "floorplan case good          did not pass (see $work/good.rpt)"
  status=1
fi

for entry in "${cases[@]}"; do
  case_name=${entry%%:*}
  message=${entry#*:}
  if ! "${openroad_py[@]}" tests/floorplan/break.py "$case_name" "$placed" "$work/$case_name.odb" \
      > "$work/$case_name.log" 2>&1; then
    echo "floorplan case $case_name  could not be built (see $work/$case_name.log)"
    status=1
    continue
  fi
  "${openroad_py[@]}" flow/check_floorplan.py "$work/$case_name.odb" > "$work/$case_name.rpt" 2>&1
  if grep -q '^FAIL' "$work/$case_name.rpt" && grep -q "^VIOLATION .*$message" "$work/$case_name.rpt"; then
    printf 'floorplan case %-13s FAIL as expected: %s\n' "$case_name" "$message"
  else
    printf 'floorplan case %-13s not caught (see %s)\n' "$case_name" "$work/$case_name.rpt"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "FLOORPLAN CASES PASS"
else
  echo "FLOORPLAN CASES FAIL"
fi
exit $status
