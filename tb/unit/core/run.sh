#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/core/tb}
TESTS=${TESTS:-"basic flip loss decreset reacquire renumber outside outside@245 outsidecount outsidefar outsidelate@400 symreset symreset_early symreset_late basic@224 rxtest rxshort txmode idlecode
             copy packed copyboard copysym copysoft decidle stale@245 staledrop@245 offsetmove@245 threshold@245
             threshold@400 latedec ringfar ringfar@245 ringhigh ringread ringread@245"}
mkdir -p "$OUT"

for tool in verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

RTL="$ROOT/rtl/fabric_pkg.sv $ROOT/rtl/core/core_ram.sv $ROOT/rtl/core/core_deskew_write.sv
     $ROOT/rtl/core/core_calendar.sv $ROOT/rtl/core/core_copy.sv $ROOT/rtl/core/core_host.sv
     $ROOT/rtl/core/fabric_core.sv"

status=0

# LINT
for slot_bits in 12 5; do
  if verilator --lint-only -Wall -GSLOT_BITS=$slot_bits "$ROOT/tb/unit/core/lint.vlt" $RTL \
       --top-module fabric_core > "$OUT/lint_$slot_bits.log" 2>&1; then
    echo "PASS lint SLOT_BITS=$slot_bits"
  else
    echo "FAIL lint SLOT_BITS=$slot_bits"
    cat "$OUT/lint_$slot_bits.log"
    status=1
  fi
done

# BUILD
for delay in 400 224 245; do
  if ! iverilog -g2012 -P tb_core.READ_DELAY=$delay -o "$OUT/tb_$delay.vvp" -s tb_core \
         "$ROOT/rtl/fabric_pkg.sv" "$ROOT/tb/unit/core/tb_core.sv" "$ROOT/rtl/clocking/dec_phase.sv" \
         $(echo "$RTL" | tr ' ' '\n' | grep -v fabric_pkg) > "$OUT/build_$delay.log" 2>&1; then
    echo "FAIL build READ_DELAY=$delay"
    cat "$OUT/build_$delay.log"
    exit 1
  fi
done

# RAM MODEL
if iverilog -g2012 -o "$OUT/tb_ram.vvp" -s tb_ram "$ROOT/tb/unit/core/tb_ram.sv" "$ROOT/rtl/core/core_ram.sv" \
     > "$OUT/ram.log" 2>&1 && timeout 60 vvp -n "$OUT/tb_ram.vvp" >> "$OUT/ram.log" 2>&1 \
     && grep -q "^PASS ram" "$OUT/ram.log"; then
  echo "PASS ram"
else
  echo "FAIL ram, see $OUT/ram.log"
  status=1
fi

# SIMULATION
run_test() {
  local name=${1%@*}
  local delay=400
  [[ $1 == *@* ]] && delay=${1#*@}
  local log="$OUT/${name}_$delay.log"
  timeout 1800 vvp -n "$OUT/tb_$delay.vvp" +test="$name" ${EXTRA:-} > "$log" 2>&1
  local rc=$?
  if [[ $rc -eq 0 ]] && grep -q "^PASS " "$log" && ! grep -q "ERROR\|FAIL" "$log"; then
    echo "PASS $1 ($(grep -o '[0-9]* checks' "$log" | tail -n 1))"
    return 0
  fi
  echo "FAIL $1 (exit $rc), see $log"
  grep "ERROR\|FAIL" "$log" | head -n 10
  return 1
}

pids=()
names=()
for test in $TESTS; do
  if [[ ${#pids[@]} -ge ${JOBS:-2} ]]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
  run_test "$test" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

if [[ $status -eq 0 ]]; then echo "PASS all"; else echo "FAIL"; fi
exit $status
