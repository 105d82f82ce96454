#!/usr/bin/env bash
# Usage: tb/top/run_ci.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbtop}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD
mkdir -p "$BUILD"
command -v pgrep > /dev/null || { echo "FAIL: pgrep not found"; exit 1; }

# INTERRUPTION
. "$ROOT/scripts/interrupt.sh"

# SCENARIOS
# Longest first, TOP_JOBS at a time (8 unless set) on the shared Verilator
# model. "flip 1" is
# the planted fault: one bit of one expected cell is flipped, and the run
# must report that cell. Each lane diagnostics and calendar edit scenario
# has a planted copy with one expected value made wrong, which must fail on
# its own check.
# The random soak adds two drawn seeds and a planted copy of the first,
# whose last ALARM read expects the commit bit clear.
"$ROOT/tb/top/run_soak.sh" prepare "$BUILD/soak" > "$BUILD/soak_prepare.log" 2>&1 \
  || { cat "$BUILD/soak_prepare.log"; echo "FAIL: soak seeds not drawn"; exit 1; }
jobs=(soak_1 soak_4 soak_1_planted test_entry test_entry_planted rx_short rx_short_planted tap_readback tap_readback_planted prbs_self
      prbs_self_planted clean mode_hold mode_hold_planted eye_scan eye_scan_planted beyond ref_loss flip "flip 1"
      loss_phase errors pair_multicast dec_reset flip_sym_reset loopback loopback_planted latency slip slip_planted
      pair_unsync
      cal_resets cal_resets_planted cal_ref_loss cal_ref_loss_planted cal_copy cal_copy_planted cal_burst
      cal_burst_planted cal_refusals cal_refusals_planted cal_edit cal_edit_planted cal_board cal_board_planted
      tap_upset tap_upset_planted pair_dec_kept pair_dec_kept_planted)
declare -A planted=(
  [soak_1_planted]="host: read 000003 gave 00000020 status [0-9a-f]*, expected 00000000"
  [eye_scan_planted]="lane check [0-9]* (link 3 lane 0) counted 0 errors"
  [loopback_planted]="pin check [0-9]* (output pair 4, echo of input pair 5) never locked"
  [mode_hold_planted]="tap watch [0-9]*: input pair 4 reached tap"
  [prbs_self_planted]="lane check [0-9]* (link 6 lane 1) counted 1 errors, 2 to 2 expected"
  [rx_short_planted]="stop 2 output [26]: the fill began at symbol 12[23], an idle cell"
  [slip_planted]="lane check 0 (link 4 lane 0) counted [0-9]* errors"
  [tap_readback_planted]="host: 50002d reads [0-9a-f]*, tap [0-9]* where the DELAYF of input pair 5 holds"
  [test_entry_planted]="counter 30032a reads"
  [cal_copy_planted]="host: burst read from 200000 word 43 "
  [cal_edit_planted]="output 6 index [0-9]* mode"
  [cal_burst_planted]="host: read 000007 gave 00000000 status [0-9a-f]*, expected 00000010"
  [cal_refusals_planted]="host: read 000007 gave 00000009 status [0-9a-f]*, expected 00000008"
  [cal_resets_planted]="host: read 000012 gave 00000002 status [0-9a-f]*, expected 00000000"
  [cal_ref_loss_planted]="host: read 000007 gave 108083[0-9a-f]* status [0-9a-f]*, expected 108084"
  [cal_board_planted]="host: read 000012 gave 00000004 status [0-9a-f]*, expected 00000000"
  [tap_upset_planted]="host: 500035 reads [0-9a-f]*, tap [0-9]* where the DELAYF of input pair 6 holds"
  [pair_dec_kept_planted]="host: counter 300225 reads [0-9]* status [0-9a-f]*, model gives"
)

running=0
limit=${TOP_JOBS:-8}
for job in "${jobs[@]}"; do
  if [ $running -ge $limit ]; then
    wait -n
    running=$((running - 1))
  fi
  log=$BUILD/ci_${job// /-plant}.log
  case=$job
  [ -f "$BUILD/soak/$job.json" ] && case=$BUILD/soak/$job.json
  ( start=$(date +%s); "$ROOT/tb/top/run.sh" $case > "$log" 2>&1; echo $? > "$log.status"
    echo $(( $(date +%s) - start )) > "$log.seconds" ) &
  running=$((running + 1))
done
wait

failures=0
for job in "${jobs[@]}"; do
  [ "$job" = "flip 1" ] && continue
  log=$BUILD/ci_$job.log
  seconds=$(cat "$log.seconds" 2> /dev/null)
  if [ -n "${planted[$job]:-}" ]; then
    if [ "$(cat "$log.status" 2> /dev/null)" != 0 ] && grep -q "^FAIL: .*${planted[$job]}" "$BUILD/$job/sim.log" 2> /dev/null; then
      echo "PASS: planted input $job caught, ${seconds} s"
    else
      echo "FAIL: planted input $job not reported by its check (see $log)"
      failures=$((failures + 1))
    fi
    continue
  fi
  if [ "$(cat "$log.status" 2> /dev/null)" = 0 ]; then
    echo "PASS: top-level scenario $job, ${seconds} s"
  else
    echo "FAIL: top-level scenario $job (see $log)"
    grep "^FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
done

# PLANTED FAULT
plant_status=$(cat "$BUILD/ci_flip-plant1.log.status" 2> /dev/null)
planted_cell=$(grep -m1 "^planted fault" "$BUILD/flip-plant1/sim.log" 2> /dev/null | sed 's/.*at \(output [0-7]\), \(index [0-9]*\)/\1 \2/')
if [ "$plant_status" = 0 ]; then
  echo "FAIL: planted fault passed unnoticed"
  failures=$((failures + 1))
elif [ -z "$planted_cell" ] || ! grep -q "^FAIL: .* $planted_cell mode" "$BUILD/flip-plant1/sim.log"; then
  echo "FAIL: planted fault run did not report the planted cell (see $BUILD/ci_flip-plant1.log)"
  failures=$((failures + 1))
else
  echo "PASS: planted fault caught at $planted_cell"
fi

[ $failures -eq 0 ] || { echo "FAIL: $failures top-level check(s)"; exit 1; }
echo "PASS: top-level testbench"
