#!/usr/bin/env bash
# =============================================================================
# selftest_floorplan.sh - floorplan check against spoiled databases
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks
levels=${LEVELS:-scu_link scu}

passed=0
failed=0

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

run_check() {
  LEVEL=$1 DB=$2 timeout 900 openroad -exit -no_init "$root/scripts/check_floorplan.tcl" > "$3" 2>&1
}

# Each case spoils one item of a good database
spoilers=(
  "macro_turned:macros"
  "pin_moved:pin sides"
  "free_track_removed:free tracks"
  "blockage_removed:keep-out"
  "outline_narrowed:outline"
  "scan_enable_cut:scan chains"
)

for level in $levels; do
  good_variable=DB_${level^^}
  good=${!good_variable:-$root/build/$level/4_place.odb}
  out=$root/build/checks/$level
  mkdir -p "$out"

  # Good database
  if [ ! -f "$good" ]; then
    record fail "$level good database: no file $good"
    continue
  fi
  run_check "$level" "$good" "$out/good.log"
  status=$?
  if [ $status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed' "$out/good.log"; then
    record pass "$level good database: $(grep '^[0-9]* passed' "$out/good.log")"
  else
    failing=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$out/good.log" | paste -sd, -)
    record fail "$level good database: exit $status, failing ${failing:-nothing}, see $out/good.log"
  fi

  # Spoiled copies
  for spoiler in "${spoilers[@]}"; do
    case_name=${spoiler%%:*}
    item=${spoiler#*:}
    bad=$out/$case_name.odb
    rm -f "$bad"
    if ! GOOD_DB=$good BAD_DB=$bad timeout 900 openroad -exit -no_init "$cases/$case_name.tcl" \
           > "$out/$case_name.make.log" 2>&1 || [ ! -f "$bad" ]; then
      record fail "$level $case_name: no spoiled database, see $out/$case_name.make.log"
      continue
    fi

    run_check "$level" "$bad" "$out/$case_name.log"
    status=$?
    if ! grep -q "^PASS $item:" "$out/good.log"; then
      record fail "$level $case_name: $item does not pass on the good database, so the case proves nothing"
    elif [ $status -ne 0 ] && grep -q "^FAIL $item:" "$out/$case_name.log"; then
      record pass "$level $case_name: $(grep "^FAIL $item:" "$out/$case_name.log" | cut -c1-150)"
    else
      record fail "$level $case_name: exit $status without FAIL $item, see $out/$case_name.log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
