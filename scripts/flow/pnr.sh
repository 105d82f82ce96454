#!/bin/sh
set -eu
SEED=${1:?usage: pnr.sh SEED}
cd "$(dirname "$0")/../.."
OUT=build/flow/seed$SEED
mkdir -p "$OUT"

python3 scripts/gen_lpf.py --check

# PLACE AND ROUTE
# The floorplan hook runs after packing, the placement dump before routing,
# and the crossing and pin dumps after it. A seed that has not routed after PNR_TIMEOUT
# seconds is stopped and reported as unrouted.
date +%s > "$OUT/start"
rm -f "$OUT/checks_passed"
status=0
FLOORPLAN=constraints/floorplan.json FLOORPLAN_ASSIGNMENT=$OUT/floorplan_assignment.json \
  IO_DUMP=$OUT/io_dump.json PLACEMENT_DUMP=$OUT/placement.json CROSSING_DUMP=$OUT/crossing_dump.json \
  timeout "${PNR_TIMEOUT:-9000}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/flow/fabric_top.json --lpf constraints/fabric_top.lpf \
  --placer static --router "${ROUTER:-router1}" --seed "$SEED" \
  --pre-place scripts/flow/floorplan.py --pre-route scripts/flow/placement_dump.py \
  --post-route scripts/flow/crossing_dump.py --post-route scripts/flow/io_dump.py \
  --report "$OUT/report.json" --detailed-timing-report --textcfg "$OUT/fabric_top.config" -l "$OUT/pnr.log" -q || status=$?
date +%s > "$OUT/end"
[ "$status" -eq 0 ] || { echo "FAIL: nextpnr seed $SEED stopped with status $status"; exit 1; }

# CHECKS
python3 scripts/flow/report.py "$OUT/report.json"
python3 scripts/flow/check_io.py --lpf constraints/fabric_top.lpf --dump "$OUT/io_dump.json" \
  --report "$OUT/report.json" --log "$OUT/pnr.log" --config "$OUT/fabric_top.config"
python3 scripts/flow/check_floorplan.py --plan constraints/floorplan.json \
  --assignment "$OUT/floorplan_assignment.json" "$OUT/placement.json"
python3 scripts/flow/placement_png.py "$OUT/placement.json" "$OUT/placement.png"
# The summary counts a seed only when every check above has passed.
touch "$OUT/checks_passed"
