#!/usr/bin/env bash
# Usage: tb/top/run_release.sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbtop}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD
mkdir -p "$BUILD"
command -v pgrep > /dev/null || { echo "FAIL: pgrep not found"; exit 1; }

# INTERRUPTION
. "$ROOT/scripts/interrupt.sh"

# CI SET
interruptible "$ROOT/tb/top/run_ci.sh"
failures=$?
[ $failures -eq 0 ] || failures=1

# RELEASE SCENARIOS
# Longest first, four at a time. The planted inputs are scenario copies with
# one expected value or window made wrong, and each must fail on its own
# check.
jobs=(cal_page_release cal_page_release_planted stale_offset_drop stale_offset stale_offset_sym stale_offset_planted
      restart_step restart_step_planted landings_planted held_planted eye_scan_release eye_scan_release_planted prbs_self_release prbs_self_release_planted pair_clear
      pair_clear_planted counters release_access pair_loss pair_loss_planted capture_release pair_resets
      pair_resets_planted counters_planted release_access_planted alarms alarms_planted capture capture_planted
      domain_resets pair_discards pair_discards_planted pair_multicast_planted loss upstream sym_reset_phase
      pair_unsync_planted latency_left flip_echo tap_hold_outage tap_hold_outage_planted renumber renumber_4
      acquire_odd acquire_even capture_board renumber_split renumber_split_6 renumber_split_early
      renumber_lower_17 renumber_lower_20)
declare -A planted=(
  [eye_scan_release_planted]="lane check [0-9]* (link 3 lane 0) counted 0 errors"
  [prbs_self_release_planted]="lane check [0-9]* (link 6 lane 1) counted 1 errors, 2 to 2 expected"
  [alarms_planted]="alarm check"
  [cal_page_release_planted]="burst read from 108000 word 10921 "
  [capture_planted]="capture 1 of link 2 word 63"
  [counters_planted]="counter 300[0-7]05 reads"
  [release_access_planted]="aim [0-9]*: domain [34] "
  [pair_clear_planted]="counter 30052[0-7] reads"
  [pair_discards_planted]="counter 300029 reads"
  [pair_loss_planted]="counter 30032d reads"
  [pair_multicast_planted]="counter 300[02]2[3b] reads"
  [pair_resets_planted]="counter 300[25]2[25] reads"
  [pair_unsync_planted]="counter 300[0-5]2[a-f] reads"
  [tap_hold_outage_planted]="host: 500035 reads [0-9a-f]*, tap [0-9]* where the DELAYF of input pair 6 holds"
  [stale_offset_planted]="host: 000032 reads [0-9a-f]*, bits 9 to 0 are [0-9]*, 0 to 10 expected"
  [landings_planted]="event 2 (stop of link 2) landed at read 393 cycle [0-9]*, the case says read 393 cycle 72 (slack 2)"
  [held_planted]="output 6 index 439: outcome of disturbance 1 under resolutions"
  [restart_step_planted]="output [0-7]: phase stepped by -\\?[0-9.]* ns over the restart of [0-9]* to [0-9]* ns .*, 10.000 ns allowed"
)

# EYE RETURN
jobs+=(eye_return eye_return_late eye_return_right eye_return_clean eye_return_clean_planted)
planted[eye_return_clean_planted]="host: 500034 chose tap [0-9]*, [0-9]* taps from the first"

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
  if [ -n "${planted[$job]:-}" ]; then
    if [ "$(cat "$log.status" 2> /dev/null)" != 0 ] && grep -q "^FAIL: .*${planted[$job]}" "$BUILD/$job/sim.log" 2> /dev/null; then
      echo "PASS: planted input $job caught ($(grep -c "^FAIL: .*${planted[$job]}" "$BUILD/$job/sim.log") failing checks)"
    else
      echo "FAIL: planted input $job not reported by its check (see $log)"
      failures=$((failures + 1))
    fi
    continue
  fi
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
