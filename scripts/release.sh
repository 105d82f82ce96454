#!/usr/bin/env bash
# Usage: scripts/release.sh [ITEM...]
# Items: ci model full release soak fulllength coverage netlist ooc
# soakmutants mgmtplants. Without arguments every item runs. Each item's log, status and
# wall time go to build/release, and the run fails if any item fails.
set -u
cd "$(dirname "$0")/.."
OUT=build/release
mkdir -p "$OUT"
command -v pgrep > /dev/null || { echo "FAIL: pgrep not found"; exit 1; }

# INTERRUPTION
. scripts/interrupt.sh

items=("$@")
[ ${#items[@]} -gt 0 ] || items=(ci model full release soak fulllength coverage netlist ooc soakmutants mgmtplants)

command_of() {
  case $1 in
    ci)         echo "make -j8 ci" ;;
    model)      echo "make model" ;;
    full)       echo "make full" ;;
    release)    echo "tb/top/run_release.sh" ;;
    soak)       echo "env SOAK_JOBS=8 make soak" ;;
    fulllength) echo "tb/top/run_full.sh" ;;
    coverage)   echo "make coverage" ;;
    netlist)    echo "make netlist" ;;
    ooc)        echo "scripts/ooc/units.sh" ;;
    soakmutants) echo "make soak-mutants" ;;
    mgmtplants) echo "env MGMT_MUTANT_JOBS=6 python3 tb/unit/mgmt/mutants.py" ;;
    *)          return 1 ;;
  esac
}

status=0
for item in "${items[@]}"; do
  command=$(command_of "$item") || { echo "FAIL: unknown item $item"; status=1; continue; }
  start=$(date +%s)
  interruptible $command > "$OUT/$item.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  echo "$result $seconds" > "$OUT/$item.status"
  if [ $result -eq 0 ]; then
    echo "PASS: $item ($command) in $seconds s"
  else
    echo "FAIL: $item ($command) with status $result in $seconds s, see $OUT/$item.log"
    status=1
  fi
done
exit $status
