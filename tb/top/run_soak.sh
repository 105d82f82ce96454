#!/usr/bin/env bash
# Usage: tb/top/run_soak.sh ci|release|cases|mutants [ID...]
#        tb/top/run_soak.sh prepare FOLDER
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TB_BUILD:-build/tbtop}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
export TB_BUILD=$BUILD
SOAK=$BUILD/soak
JOBS=${SOAK_JOBS:-4}
MODE=${1:?usage: tb/top/run_soak.sh ci|release|cases|mutants [ID...]}
shift
mkdir -p "$SOAK"
command -v pgrep > /dev/null || { echo "FAIL: pgrep not found"; exit 1; }

# INTERRUPTION
. "$ROOT/scripts/interrupt.sh"

# SEEDS
# The seeds are fixed, so that every run of a set draws the same programs.
# The planted copy expects ALARM bit 5 clear in the last ALARM read, after
# the last commit, and must fail on that read alone.
CI_SEEDS=(1 4)
CI_LENGTH_US=3000
RELEASE_SEEDS=($(seq 1001 1024))
RELEASE_LENGTH_US=5000
MUTANT_SEEDS=(1 4 1001)
MUTANT_FOLDERS="rtl/core/ rtl/mgmt/"
PLANTED_CHECK="host: read 000003 gave 00000020 status [0-9a-f]*, expected 00000000"

draw() {
  python3 "$ROOT/tb/top/gen_soak.py" "$1" --length-us "$2" --out "$SOAK/soak_$1.json" > "$SOAK/soak_$1.draw.log" 2>&1 \
    || { cat "$SOAK/soak_$1.draw.log"; echo "FAIL: soak seed $1 could not be drawn"; return 1; }
}

plant() {
  python3 - "$SOAK/soak_$1.json" "$SOAK/soak_$1_planted.json" <<'EOF'
import json, sys
case = json.load(open(sys.argv[1]))
reads = [step for step in case["program"] if isinstance(step.get("reads"), list)
         and step["reads"][0][:2] == ["read", "0x000003"]]
read = reads[-1]["reads"][0]
if int(read[2], 0) != 0x20:
    raise SystemExit("the last ALARM read of %s expects %s, not the commit bit" % (sys.argv[1], read[2]))
read[2] = "0x00"
case["soak"]["planted"] = "last ALARM read expects bit 5 clear"
with open(sys.argv[2], "w") as handle:
    json.dump(case, handle, indent=1)
    handle.write("\n")
EOF
}

# Each name is a scenario file under the soak folder or tests/cases.
run_set() {
  local running=0
  for name in "$@"; do
    if [ $running -ge $JOBS ]; then
      wait -n
      running=$((running - 1))
    fi
    local case=$SOAK/$name.json
    [ -f "$case" ] || case=$ROOT/tests/cases/$name.json
    ( start=$(date +%s); "$ROOT/tb/top/run.sh" "$case" > "$SOAK/$name.log" 2>&1; echo $? > "$SOAK/$name.status"
      echo $(( $(date +%s) - start )) > "$SOAK/$name.seconds" ) &
    running=$((running + 1))
  done
  wait
}

report() {
  local failures=0
  for name in "$@"; do
    local seconds status
    seconds=$(cat "$SOAK/$name.seconds" 2> /dev/null)
    status=$(cat "$SOAK/$name.status" 2> /dev/null)
    if [[ $name = *_planted ]]; then
      if [ "$status" != 0 ] && grep -q "^FAIL: .*$PLANTED_CHECK" "$BUILD/$name/sim.log" 2> /dev/null; then
        echo "PASS: planted soak copy $name caught on its own check, ${seconds} s"
      else
        echo "FAIL: planted soak copy $name not reported by its own check (see $SOAK/$name.log)"
        failures=$((failures + 1))
      fi
      continue
    fi
    if [ "$status" = 0 ]; then
      echo "PASS: soak $name, ${seconds} s"
    else
      echo "FAIL: soak $name, ${seconds} s (see $SOAK/$name.log)"
      grep "^FAIL" "$SOAK/$name.log" | head -5
      failures=$((failures + 1))
    fi
  done
  return $failures
}

crosses() {
  local files=()
  for name in "$@"; do
    [[ $name = *_planted ]] && continue
    if [ -f "$SOAK/$name.json" ]; then files+=("$SOAK/$name.json"); else files+=("$ROOT/tests/cases/$name.json"); fi
  done
  python3 "$ROOT/tb/top/gen_soak.py" --sum "${files[@]}"
}

cases() {
  for file in "$ROOT"/tests/cases/top_soak_*.json; do
    [ -f "$file" ] && basename "$file" .json
  done
}

start=$(date +%s)
case $MODE in
  prepare)
    SOAK=${1:-$SOAK}
    mkdir -p "$SOAK"
    for seed in "${CI_SEEDS[@]}"; do draw "$seed" $CI_LENGTH_US || exit 1; done
    plant "${CI_SEEDS[0]}" || { echo "FAIL: planted soak copy"; exit 1; }
    exit 0
    ;;
  ci)
    for seed in "${CI_SEEDS[@]}"; do draw "$seed" $CI_LENGTH_US || exit 1; done
    plant "${CI_SEEDS[0]}" || { echo "FAIL: planted soak copy"; exit 1; }
    names=($(printf 'soak_%s\n' "${CI_SEEDS[@]}") "soak_${CI_SEEDS[0]}_planted")
    ;;
  release)
    seeds=("${@:-${RELEASE_SEEDS[@]}}")
    for seed in "${seeds[@]}"; do draw "$seed" $RELEASE_LENGTH_US || exit 1; done
    names=($(printf 'soak_%s\n' "${seeds[@]}") $(cases))
    ;;
  cases)
    names=($(cases))
    [ ${#names[@]} -gt 0 ] || { echo "PASS: no committed soak cases"; exit 0; }
    ;;
  mutants)
    # Each planted-bug row of the core and management files runs in its own
    # copy of the tree, with its own model, against the soak seeds in turn
    # until one fails.
    for seed in "${MUTANT_SEEDS[@]}"; do draw "$seed" $CI_LENGTH_US || exit 1; done
    rows=("$@")
    if [ ${#rows[@]} = 0 ]; then
      rows=($(python3 - "$ROOT/tests/cases/mutants.csv" $MUTANT_FOLDERS <<'EOF'
import csv, sys
for row in csv.DictReader(open(sys.argv[1])):
    if row["file"].startswith(tuple(sys.argv[2:])) and not row["status"].startswith("equivalent"):
        print(row["id"])
EOF
))
    fi
    OUT=$BUILD/soak_mutants
    mkdir -p "$OUT"

    # A seed judges the rows only if it passes on the clean tree, so that a
    # failure of the clean design is never counted as a catch.
    for seed in "${MUTANT_SEEDS[@]}"; do
      ( TB_BUILD=$OUT/clean "$ROOT/tb/top/run.sh" "$SOAK/soak_$seed.json" > "$OUT/clean.soak_$seed.log" 2>&1
        echo $? > "$OUT/clean.soak_$seed.status" ) &
    done
    wait
    judging=()
    for seed in "${MUTANT_SEEDS[@]}"; do
      if [ "$(cat "$OUT/clean.soak_$seed.status")" = 0 ]; then
        judging+=("$seed")
      else
        echo "seed $seed fails on the clean tree and judges no row: $(grep -m1 "^FAIL" "$OUT/clean.soak_$seed.log")"
      fi
    done
    [ ${#judging[@]} -gt 0 ] || { echo "FAIL: no soak seed passes on the clean tree"; exit 1; }
    echo "clean tree passes seeds ${judging[*]}"

    running=0
    for row in "${rows[@]}"; do
      if [ $running -ge $JOBS ]; then
        wait -n
        running=$((running - 1))
      fi
      (
        tree=$OUT/$row/tree
        python3 - "$ROOT" "$tree" "$row" > "$OUT/$row.plant" 2>&1 <<'EOF'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]) / "scripts" / "mutants"))
import plant
table = plant.read_table(Path(sys.argv[1]) / "tests" / "cases" / "mutants.csv")
plant.copy_tree(Path(sys.argv[1]), Path(sys.argv[2]), plant.tracked_files())
where, problem = plant.plant(Path(sys.argv[2]), table[sys.argv[3]])
print(where or problem)
sys.exit(1 if problem else 0)
EOF
        if [ $? -ne 0 ]; then echo "NOT PLANTED $(cat "$OUT/$row.plant")" > "$OUT/$row.result"; exit 0; fi
        verdict="missed"
        for seed in "${judging[@]}"; do
          TB_BUILD=$OUT/$row "$tree/tb/top/run.sh" "$SOAK/soak_$seed.json" > "$OUT/$row.soak_$seed.log" 2>&1 && continue
          verdict="caught by seed $seed: $(grep -m1 "^FAIL" "$OUT/$row.soak_$seed.log")"
          break
        done
        echo "$verdict" > "$OUT/$row.result"
        rm -rf "$tree"
      ) &
      running=$((running + 1))
    done
    wait
    caught=0
    for row in "${rows[@]}"; do
      result=$(cat "$OUT/$row.result" 2> /dev/null || echo "not run")
      echo "$row ($(cat "$OUT/$row.plant" 2> /dev/null | head -1)): $result"
      [[ $result = caught* ]] && caught=$((caught + 1))
    done
    echo "soak mutants: $caught of ${#rows[@]} planted faults caught, $(( $(date +%s) - start )) s"
    [ $caught = ${#rows[@]} ] || { echo "FAIL: planted faults missed by the soak"; exit 1; }
    echo "PASS: soak mutants"
    exit 0
    ;;
  *)
    echo "usage: tb/top/run_soak.sh ci|release|cases|mutants [ID...]"
    exit 1
    ;;
esac

run_set "${names[@]}"
report "${names[@]}"
failures=$?
crosses "${names[@]}"
echo "soak $MODE: ${#names[@]} runs, wall time $(( $(date +%s) - start )) s"
[ $failures -eq 0 ] || { echo "FAIL: $failures soak run(s)"; exit 1; }
echo "PASS: soak $MODE"
