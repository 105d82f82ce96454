#!/bin/sh
set -eu
SEED=${1:?usage: pnr.sh SEED}
cd "$(dirname "$0")/../.."
OUT=build/flow/seed$SEED
mkdir -p "$OUT"

python3 scripts/gen_lpf.py --check

IO_DUMP=$OUT/io_dump.json PLACEMENT_DUMP=$OUT/placement.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/flow/fabric_top.json --lpf constraints/fabric_top.lpf \
  --placer static --seed "$SEED" \
  --pre-route scripts/flow/placement_dump.py --post-route scripts/flow/io_dump.py \
  --report "$OUT/report.json" --textcfg "$OUT/fabric_top.config" -l "$OUT/pnr.log" -q

python3 scripts/flow/report.py "$OUT/report.json"
python3 scripts/flow/check_io.py --lpf constraints/fabric_top.lpf --dump "$OUT/io_dump.json" \
  --report "$OUT/report.json" --log "$OUT/pnr.log" --config "$OUT/fabric_top.config"
python3 scripts/flow/placement_png.py "$OUT/placement.json" "$OUT/placement.png"
