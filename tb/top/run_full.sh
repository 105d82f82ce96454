#!/usr/bin/env bash
# Usage: tb/top/run_full.sh [NAME...]
# NAME picks tests/cases/top_full_<name>.json, all of clean, flip and loss when none is given.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbfull}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
JOBS=${FULL_JOBS:-2}
LIMIT=${FULL_TIMEOUT:-14400}
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(clean flip loss)
mkdir -p "$BUILD"

for tool in python3 verilator timeout pgrep; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for name in "${names[@]}"; do
  [ -f "$ROOT/tests/cases/top_full_$name.json" ] || { echo "FAIL: no scenario top_full_$name.json"; exit 1; }
done

# INTERRUPTION
. "$ROOT/scripts/interrupt.sh"

# BUILD
# Production sizes: 4,096 slots, full eye training and the full lock wait.
SOURCES=$(sed "s|^|$ROOT/|" "$ROOT/rtl/files.f")
MODEL=$BUILD/obj/Vtb_top
if [ -x "$MODEL" ] && [ -z "$(find "$ROOT/tb/top/tb_top.sv" "$ROOT/rtl/files.f" $SOURCES "$ROOT"/sim/prims/*.v \
                                -newer "$MODEL")" ]; then
  echo "model up to date"
else
  interruptible verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${TB_BUILD_JOBS:-2}" \
    --Mdir "$BUILD/obj" --top-module tb_top \
    -GSLOT_BITS=12 -GTRAIN_SYMBOLS=1024 -GTAP_STEP=1 -GLOCK_HOLD=32768 -GMAX_CELLS=17536 -GMAX_EXPECT=16448 \
    "$ROOT/tb/top/tb_top.sv" $SOURCES "$ROOT"/sim/prims/*.v > "$BUILD/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$BUILD/build.log"; echo "FAIL: verilator build (see $BUILD/build.log)"; exit 1; }
fi

# RUNS
run_one() {
  local name=$1
  local out=$BUILD/$name
  local start
  mkdir -p "$out"
  rm -f "$out/sim.log" "$out/result"
  start=$(date +%s)
  if ! python3 "$ROOT/tb/top/gen_scenario.py" "$ROOT/tests/cases/top_full_$name.json" --out "$out" > "$out/gen.log" 2>&1; then
    echo "FAIL: scenario generator (see $out/gen.log)" > "$out/result"
    return
  fi
  echo "generator $(( $(date +%s) - start )) s" > "$out/wall.txt"
  start=$(date +%s)
  timeout "$LIMIT" "$MODEL" +scenario="$out" +plant=0 +progress > "$out/sim.log" 2>&1
  local status=$?
  echo "simulation $(( $(date +%s) - start )) s" >> "$out/wall.txt"
  if [ $status -ne 0 ]; then
    echo "FAIL: simulation exited with status $status (see $out/sim.log)" > "$out/result"
  elif grep -q "^FAIL" "$out/sim.log" || ! grep -q "^PASS" "$out/sim.log"; then
    echo "FAIL: top_full_$name (see $out/sim.log)" > "$out/result"
  else
    echo "PASS: top_full_$name" > "$out/result"
  fi
}

running=0
for name in "${names[@]}"; do
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "$name" &
  running=$((running + 1))
done
wait

# SUMMARY
failures=0
for name in "${names[@]}"; do
  out=$BUILD/$name
  echo "== top_full_$name"
  grep -E "^(FAIL|host: .*(loaded|written|port time)|output [0-7]:|exact cells|cells |stop )" "$out/sim.log" 2> /dev/null \
    | head -60
  grep -E "^(copy at|edit of|port time)" "$out/summary.txt" 2> /dev/null
  cat "$out/wall.txt" 2> /dev/null
  cat "$out/result" 2> /dev/null || echo "FAIL: top_full_$name did not finish"
  grep -q "^PASS" "$out/result" 2> /dev/null || failures=$((failures + 1))
done
[ $failures -eq 0 ] || { echo "FAIL: $failures of ${#names[@]} full-length runs"; exit 1; }
echo "PASS: full-length runs"
