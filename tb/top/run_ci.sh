#!/usr/bin/env bash
# Usage: tb/top/run_ci.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbtop}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD
mkdir -p "$BUILD"

# SCENARIOS
# Longest first, four at a time on the shared Verilator model. "flip 1" is
# the planted fault: one bit of one expected cell is flipped, and the run
# must report that cell.
jobs=(clean beyond ref_loss flip "flip 1" loss_phase errors pair_multicast dec_reset flip_sym_reset
      latency pair_unsync)

running=0
for job in "${jobs[@]}"; do
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
  log=$BUILD/ci_${job// /-plant}.log
  ( "$ROOT/tb/top/run.sh" $job > "$log" 2>&1; echo $? > "$log.status" ) &
  running=$((running + 1))
done
wait

failures=0
for job in "${jobs[@]}"; do
  [ "$job" = "flip 1" ] && continue
  log=$BUILD/ci_$job.log
  if [ "$(cat "$log.status" 2> /dev/null)" = 0 ]; then
    echo "PASS: top-level scenario $job"
  else
    echo "FAIL: top-level scenario $job (see $log)"
    grep "^FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
done

# PLANTED FAULT
plant_status=$(cat "$BUILD/ci_flip-plant1.log.status" 2> /dev/null)
planted=$(grep -m1 "^planted fault" "$BUILD/flip-plant1/sim.log" 2> /dev/null | sed 's/.*at \(output [0-7]\), \(index [0-9]*\)/\1 \2/')
if [ "$plant_status" = 0 ]; then
  echo "FAIL: planted fault passed unnoticed"
  failures=$((failures + 1))
elif [ -z "$planted" ] || ! grep -q "^FAIL: .* $planted mode" "$BUILD/flip-plant1/sim.log"; then
  echo "FAIL: planted fault run did not report the planted cell (see $BUILD/ci_flip-plant1.log)"
  failures=$((failures + 1))
else
  echo "PASS: planted fault caught at $planted"
fi

[ $failures -eq 0 ] || { echo "FAIL: $failures top-level check(s)"; exit 1; }
echo "PASS: top-level testbench"
