#!/usr/bin/env bash
# Usage: tb/top/run_ci.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/tbtop
mkdir -p "$BUILD"

# SCENARIOS
# The runs share one Verilator model and go in parallel once it is built.
declare -A pids
for scenario in clean errors flip; do
  "$ROOT/tb/top/run.sh" $scenario > "$BUILD/ci_$scenario.log" 2>&1 &
  pids[$scenario]=$!
done

# PLANTED FAULT
# One bit of one expected cell is flipped, and the run must report that cell.
"$ROOT/tb/top/run.sh" flip 1 > "$BUILD/ci_plant.log" 2>&1 &
plant_pid=$!

failures=0
for scenario in clean errors flip; do
  if wait ${pids[$scenario]}; then
    echo "PASS: top-level scenario $scenario"
  else
    echo "FAIL: top-level scenario $scenario (see $BUILD/ci_$scenario.log)"
    grep "^FAIL" "$BUILD/ci_$scenario.log" | head -5
    failures=$((failures + 1))
  fi
done

wait $plant_pid
plant_status=$?
planted=$(grep -m1 "^planted fault" "$BUILD/flip-plant1/sim.log" 2> /dev/null | sed 's/.*at \(output [0-7]\), \(index [0-9]*\)/\1 \2/')
if [ $plant_status -eq 0 ]; then
  echo "FAIL: planted fault passed unnoticed"
  failures=$((failures + 1))
elif [ -z "$planted" ] || ! grep -q "^FAIL: .* $planted mode" "$BUILD/flip-plant1/sim.log"; then
  echo "FAIL: planted fault run did not report the planted cell (see $BUILD/ci_plant.log)"
  failures=$((failures + 1))
else
  echo "PASS: planted fault caught at $planted"
fi

[ $failures -eq 0 ] || { echo "FAIL: $failures top-level check(s)"; exit 1; }
echo "PASS: top-level testbench"
