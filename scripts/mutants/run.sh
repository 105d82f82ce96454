#!/usr/bin/env bash
# Usage: scripts/mutants/run.sh [--all | ID...]
# Without arguments only the rows with ci=yes are planted.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/mutants
TABLE=${MUTANT_TABLE:-$ROOT/tests/cases/mutants.csv}
JOBS=${MUTANT_JOBS:-8}
LIMIT=${MUTANT_TIMEOUT:-1800}
PLANT="python3 $ROOT/scripts/mutants/plant.py --table $TABLE --out $OUT --limit $LIMIT"

for tool in git python3 yosys yosys-config xargs bash sh; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SELECTION
rm -rf "$OUT"
mkdir -p "$OUT"
table_status=0
$PLANT select "$@" > "$OUT/jobs.txt" || table_status=$?
[ -s "$OUT/jobs.txt" ] || { echo "FAIL: no rows selected from $TABLE"; exit 1; }

# CLEAN COPY
$PLANT copy-clean || { echo "FAIL: cannot copy the repository"; exit 1; }

# CHECKS
# Clean checks and mutants run side by side, each in its own copy.
start=$(date +%s)
xargs -P "$JOBS" -L 1 $PLANT job < "$OUT/jobs.txt"
echo "mutants: $(( $(date +%s) - start )) s with $JOBS jobs"
echo

# REPORT
$PLANT report
report_status=$?
if [ $table_status -ne 0 ]; then
  echo "FAIL: the table breaks the CI rules (see above)"
  exit 1
fi
exit $report_status
