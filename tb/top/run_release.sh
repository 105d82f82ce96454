#!/usr/bin/env bash
# Usage: tb/top/run_release.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbtop}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD
mkdir -p "$BUILD"

# CI SET
"$ROOT/tb/top/run_ci.sh"
failures=$?
[ $failures -eq 0 ] || failures=1

# RELEASE SCENARIOS
# Longest first, four at a time. flip_echo fails until REG_FLIP shows the
# arm echoed from clk_sym.
jobs=(domain_resets sym_reset_phase loss upstream latency_left flip_echo)

running=0
for job in "${jobs[@]}"; do
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
  ( "$ROOT/tb/top/run.sh" $job > "$BUILD/release_$job.log" 2>&1; echo $? > "$BUILD/release_$job.log.status" ) &
  running=$((running + 1))
done
wait

for job in "${jobs[@]}"; do
  log=$BUILD/release_$job.log
  if [ "$(cat "$log.status" 2> /dev/null)" = 0 ]; then
    echo "PASS: top-level scenario $job"
  else
    echo "FAIL: top-level scenario $job (see $log)"
    grep "^FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
done

[ $failures -eq 0 ] || { echo "FAIL: top-level release run"; exit 1; }
echo "PASS: top-level release run"
