#!/usr/bin/env bash
# =============================================================================
# selftest_port_skew.sh - port skew check against a delayed port register
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/port_skew/selftest
good=${DB:-$root/build/scu_link/5_cts.odb}
mkdir -p "$out"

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
  LEVEL=scu_link DB=$1 SKEW_BOUND=$2 timeout 900 openroad -exit -no_init "$root/scripts/port_skew.tcl" > "$3" 2>&1
}

# -----------------------------------------------------------------------------
# Good database
# -----------------------------------------------------------------------------

# The case must show the bound at work whether or not the database meets
# the default one, so both runs take a bound 0.05 ns above the largest
# spread that the good database measures.
run_check "$good" 0.15 "$out/measure.log"
spread=$(sed -n 's/^[A-Z]* [a-z0-9_]* port registers: .* slow spread \([0-9.]*\) ns.*/\1/p' "$out/measure.log" | sort -g | tail -1)
if [ -z "$spread" ]; then
  record fail "good database: no spread measured, $(grep -m1 '^FAIL' "$out/measure.log")"
  echo "$passed passed, $failed failed"
  exit 1
fi
bound=$(printf "%.3f" "$(echo "$spread + 0.05" | bc -l)")

run_check "$good" "$bound" "$out/good.log"
status=$?
if [ $status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed' "$out/good.log"; then
  record pass "good database at a bound of $bound ns: $(grep '^PASS core port registers' "$out/good.log" | cut -c1-150)"
else
  record fail "good database at a bound of $bound ns: exit $status, $(grep -m1 '^FAIL' "$out/good.log" | cut -c1-200)"
fi

# -----------------------------------------------------------------------------
# Port register with a delayed clock
# -----------------------------------------------------------------------------

bad=$out/clock_delayed.odb
rm -f "$bad"
GOOD_DB=$good BAD_DB=$bad timeout 900 openroad -exit -no_init "$root/tests/cases/checks/clock_delayed.tcl" \
  > "$out/clock_delayed.make.log" 2>&1
if [ ! -f "$bad" ]; then
  record fail "clock_delayed: no spoiled database, see $out/clock_delayed.make.log"
else
  run_check "$bad" "$bound" "$out/clock_delayed.log"
  status=$?
  if [ $status -ne 0 ] && grep -q '^FAIL core port registers:' "$out/clock_delayed.log" \
       && ! grep -q '^FAIL phy' "$out/clock_delayed.log"; then
    record pass "clock_delayed: $(grep '^FAIL core port registers:' "$out/clock_delayed.log" | cut -c1-150)"
  else
    record fail "clock_delayed: exit $status without FAIL core port registers alone, see $out/clock_delayed.log"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
