#!/usr/bin/env bash
# Usage: tb/top/run_coverage.sh [SCENARIO...]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/coverage}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD TB_COVERAGE=1 TB_BUILD_JOBS=${TB_BUILD_JOBS:-3}
JOBS=${JOBS:-6}
mkdir -p "$BUILD"

# Two runs on one folder would share scenario folders and the snapshot.
exec 8> "$BUILD/coverage.lock"
flock -n 8 || { echo "FAIL: another coverage run holds $BUILD"; exit 1; }

for tool in python3 verilator verilator_coverage flock pgrep; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# INTERRUPTION
. "$ROOT/scripts/interrupt.sh"

# CHECKER ON BAD INPUT
# Every one of these must fail, or the check at the end could not fail either.
CASES=$ROOT/tests/cases
bad=("coverage_unparsable.dat"
     "coverage_below.dat"
     "coverage_below.dat --threshold 50 --exclusions $CASES/coverage_exclusions_covered.txt"
     "coverage_below.dat --threshold 50 --exclusions $CASES/coverage_exclusions_unreasoned.txt"
     "coverage_below.dat --threshold 50 --exclusions $CASES/coverage_exclusions_stale.txt")
for case in "${bad[@]}"; do
  read -ra words <<< "$case"
  if python3 "$ROOT/scripts/coverage.py" "$CASES/${words[0]}" --root "$ROOT" "${words[@]:1}" \
       > "$BUILD/bad_case.log" 2>&1; then
    echo "FAIL: coverage check passed on $case"
    exit 1
  fi
  grep -q "^FAIL" "$BUILD/bad_case.log" || { cat "$BUILD/bad_case.log"; echo "FAIL: coverage check crashed on $case"; exit 1; }
done
python3 "$ROOT/scripts/coverage.py" "$CASES/coverage_below.dat" --root "$ROOT" --threshold 50 > "$BUILD/bad_case.log" 2>&1 \
  || { cat "$BUILD/bad_case.log"; echo "FAIL: coverage check fails on its control case"; exit 1; }
echo "PASS: coverage check fails on ${#bad[@]} bad inputs and passes its control case"

# SNAPSHOT
# Every run works on one copy of the sources, so that edits made during the
# run cannot mix two versions of the RTL in one merge. The copy is newer than
# the model, which is therefore built again once.
TREE=$BUILD/tree
rm -rf "$TREE"
mkdir -p "$TREE/tb" "$TREE/tests" "$TREE/scripts"
cp -r "$ROOT/rtl" "$ROOT/sim" "$ROOT/model" "$TREE/"
cp -r "$ROOT/tb/top" "$TREE/tb/"
cp -r "$ROOT/tests/cases" "$TREE/tests/"
cp "$ROOT/scripts/coverage.py" "$ROOT/scripts/interrupt.sh" "$TREE/scripts/"

# SCENARIOS
# The CI and release lists without their planted faults, then the coverage
# scenarios. A planted fault changes only expected values, so it adds no
# coverage of its own.
scenarios=("$@")
if [ ${#scenarios[@]} -eq 0 ]; then
  for list in run_ci.sh run_release.sh; do
    jobs=()
    declare -A planted=()
    eval "$(awk '/^jobs=\(/ { found = 1 } found { print } found && /\)/ { exit }' "$TREE/tb/top/$list")" \
      && eval "$(awk '/^declare -A planted=\(/ { found = 1 } found { print } found && /^\)/ { exit }' "$TREE/tb/top/$list")" \
      && [ ${#jobs[@]} -gt 0 ] || { echo "FAIL: no scenario list read from tb/top/$list"; exit 1; }
    for job in "${jobs[@]}"; do
      [[ $job = *" "* || -n ${planted[$job]:-} ]] || scenarios+=("$job")
    done
    unset planted
  done
  for case in "$TREE"/tests/cases/top_cov_*.json; do
    [ -f "$case" ] && scenarios+=("$(basename "$case" .json | sed 's/^top_//')")
  done
fi

# SOAK SEEDS
# The CI soak seeds are drawn as run_ci.sh draws them, because a name such
# as soak_1 would otherwise find the committed case top_soak_1.
"$TREE/tb/top/run_soak.sh" prepare "$BUILD/soak" > "$BUILD/soak_prepare.log" 2>&1 \
  || { cat "$BUILD/soak_prepare.log"; echo "FAIL: soak seeds not drawn"; exit 1; }

# RUNS
start=$(date +%s)
rm -f "$BUILD"/cov_*.log "$BUILD"/cov_*.log.status
running=0
for name in "${scenarios[@]}"; do
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
  case=$name
  [ -f "$BUILD/soak/$name.json" ] && case=$BUILD/soak/$name.json
  ( "$TREE/tb/top/run.sh" "$case" > "$BUILD/cov_$name.log" 2>&1; echo $? > "$BUILD/cov_$name.log.status" ) &
  running=$((running + 1))
done
wait
echo "scenarios took $(( $(date +%s) - start )) s"

# Only passing runs count, and a passing run must have written its file.
failures=0
files=()
for name in "${scenarios[@]}"; do
  log=$BUILD/cov_$name.log
  data=$BUILD/$name/coverage.dat
  if [ "$(cat "$log.status" 2> /dev/null)" != 0 ]; then
    echo "FAIL: top-level scenario $name (see $log)"
    grep "^FAIL" "$log" | head -5
    failures=$((failures + 1))
  elif [ ! -s "$data" ]; then
    echo "FAIL: top-level scenario $name wrote no coverage"
    failures=$((failures + 1))
  else
    echo "PASS: top-level scenario $name"
    files+=("$data")
  fi
done
[ ${#files[@]} -gt 0 ] || { echo "FAIL: no coverage to merge"; exit 1; }

# MERGE AND CHECK
interruptible verilator_coverage --write "$BUILD/merged.dat" "${files[@]}" \
  > "$BUILD/merge.log" 2>&1 || { cat "$BUILD/merge.log"; echo "FAIL: verilator_coverage merge"; exit 1; }
python3 "$TREE/scripts/coverage.py" "$BUILD/merged.dat" --root "$TREE" \
  --exclusions "$TREE/tests/cases/coverage_exclusions.txt" | tee "$BUILD/coverage.txt"
check=${PIPESTATUS[0]}

finish() {
  echo "coverage run took $(( $(date +%s) - start )) s"
  [ $failures -eq 0 ] || { echo "FAIL: $failures run(s) failed, their coverage is not counted"; exit 1; }
  exit "$check"
}
[ "${COVERAGE_UNITS:-0}" = 1 ] || finish

# UNIT TESTBENCHES
# COVERAGE_UNITS=1 adds the unit testbenches that run under Verilator, with
# the same sweeps as their own scripts, and reports the merge of both sets
# apart. The core testbench runs under Icarus and is left out.
UNIT=$BUILD/unit
rm -rf "$UNIT"
mkdir -p "$UNIT"
cp -r "$ROOT/tb/unit" "$TREE/tb/"
VFLAGS="--binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $TB_BUILD_JOBS"

# Waits for a free slot, then starts one unit simulation and records its status.
launch() {
  local name=$1
  shift
  if [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; then wait -n; fi
  ( "$@" +verilator+coverage+file+"$UNIT/$name.dat" > "$UNIT/$name.log" 2>&1; echo $? > "$UNIT/$name.status" ) &
}

unit_runs=()

# Every unit testbench is built on the whole file list, so that it follows
# changes to the list, and elaborates only what its top module needs.
RTL=$(sed "s|^|$TREE/|" "$TREE/rtl/files.f")
PRIMS=$(ls "$TREE"/sim/prims/*.v)

# decoder
interruptible python3 "$TREE/tb/unit/fec/make_cells.py" --out "$UNIT/fec_vectors" --seed 1 --random-cells 20000 > "$UNIT/fec_vectors.log" 2>&1 \
  && interruptible verilator $VFLAGS -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module tb_fec_dec -GMAX_RECORDS=24576 \
       -Mdir "$UNIT/obj_fec" -o tb_fec_dec $PRIMS $RTL "$TREE/tb/unit/fec/tb_fec_dec.sv" > "$UNIT/fec_build.log" 2>&1 \
  && launch fec "$UNIT/obj_fec/tb_fec_dec" +vectors="$UNIT/fec_vectors"
unit_runs+=(fec)

# management
interruptible verilator $VFLAGS --top-module tb_mgmt_top -I"$TREE/tb/unit/mgmt" --Mdir "$UNIT/obj_mgmt" -o tb_mgmt_top $PRIMS \
    $RTL "$TREE/tb/unit/mgmt/tb_mgmt_top.sv" > "$UNIT/mgmt_build.log" 2>&1 \
  && launch mgmt "$UNIT/obj_mgmt/tb_mgmt_top"
unit_runs+=(mgmt)

# receiver
interruptible env -C "$TREE/model" python3 -m cellfabric.vectors --out "$UNIT/vectors" > "$UNIT/vectors.log" 2>&1 \
  && interruptible verilator $VFLAGS --top-module tb_link_rx -Mdir "$UNIT/obj_rx" $PRIMS $RTL "$TREE/tb/unit/rx/tb_8b10b_pkg.sv" \
       "$TREE/tb/unit/rx/tb_link_rx.sv" > "$UNIT/rx_build.log" 2>&1 \
  && for setting in "0.0 4 1" "1.3 -3 2" "2.5 2 3" "3.9 -4 4" "5.0 0 5" "6.2 3 6" "8.8 -1 7" "9.7 4 8"; do
       read -r phase skew seed <<< "$setting"
       launch "rx_$seed" "$UNIT/obj_rx/Vtb_link_rx" +vectors="$UNIT/vectors" +sym_phase=$phase +edge_phase=1.1 \
         +skew=$skew +delay0=0.$seed +delay1=1.$seed +seed=$seed
     done
unit_runs+=(rx_1 rx_2 rx_3 rx_4 rx_5 rx_6 rx_7 rx_8)

# transmitter
interruptible python3 "$TREE/tb/unit/tx/gen_cells.py" --out "$UNIT/cells" > "$UNIT/cells.log" 2>&1 \
  && interruptible verilator $VFLAGS --top-module link_tx_tb --Mdir "$UNIT/obj_tx" $PRIMS $RTL "$TREE/tb/unit/tx/tx_clocks.sv" "$TREE/tb/unit/tx/link_tx_tb.sv" \
       > "$UNIT/tx_build.log" 2>&1 \
  && for delay in 0.0 0.7 1.5 2.2 3.3 4.1 4.9 5.6 6.4 7.2 8.0 9.5; do
       launch "tx_$delay" "$UNIT/obj_tx/Vlink_tx_tb" +vectors="$UNIT/vectors" +cells="$UNIT/cells" +left_delay=$delay
     done
unit_runs+=(tx_0.0 tx_0.7 tx_1.5 tx_2.2 tx_3.3 tx_4.1 tx_4.9 tx_5.6 tx_6.4 tx_7.2 tx_8.0 tx_9.5)
wait

# Each testbench passes on its own terms, as in its own script.
unit_files=()
for name in "${unit_runs[@]}"; do
  log=$UNIT/$name.log
  case $name in
    fec) grep -qx PASS "$log" 2> /dev/null; passed=$? ;;
    mgmt) grep -q "^TEST PASSED" "$log" 2> /dev/null && ! grep -qE "FAIL|COLLISION|OVERFLOW|FATAL|%Error" "$log"; passed=$? ;;
    rx_*) grep -q "^RESULT: PASS" "$log" 2> /dev/null; passed=$? ;;
    tx_*) grep -q "^PASS" "$log" 2> /dev/null && ! grep -q "^FAIL" "$log"; passed=$? ;;
  esac
  if [ "$(cat "$UNIT/$name.status" 2> /dev/null)" = 0 ] && [ $passed = 0 ] && [ -s "$UNIT/$name.dat" ]; then
    unit_files+=("$UNIT/$name.dat")
  else
    echo "FAIL: unit testbench run $name (see $log)"
    failures=$((failures + 1))
  fi
done
echo "unit testbench runs: ${#unit_files[@]} of ${#unit_runs[@]} passed"

interruptible verilator_coverage --write "$BUILD/merged_units.dat" "${files[@]}" "${unit_files[@]}" > "$BUILD/merge_units.log" 2>&1 \
  || { cat "$BUILD/merge_units.log"; echo "FAIL: verilator_coverage merge with the unit testbenches"; exit 1; }
echo "top-level and unit testbenches:"
python3 "$TREE/scripts/coverage.py" "$BUILD/merged_units.dat" --root "$TREE" \
  --exclusions "$TREE/tests/cases/coverage_exclusions.txt" | tee "$BUILD/coverage_units.txt"
[ "${PIPESTATUS[0]}" = 0 ] || check=1
finish
