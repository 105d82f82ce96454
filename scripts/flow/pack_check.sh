#!/bin/sh
# Usage: scripts/flow/pack_check.sh
# Packs the synthesized design for the device with the committed LPF, without
# placement, and fails unless every cell packs and every port is constrained.
set -eu
cd "$(dirname "$0")/../.."
OUT=build/flow/pack
mkdir -p "$OUT"

python3 scripts/gen_lpf.py --check

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/flow/fabric_top.json --lpf constraints/fabric_top.lpf \
  --pack-only -l "$OUT/pack.log" -q

grep -q "Program finished normally" "$OUT/pack.log" || { echo "nextpnr did not finish"; exit 1; }
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|DELAYF|IDDRX2F|ODDRX2F):" "$OUT/pack.log" \
  || { echo "pack log has no utilisation lines"; exit 1; }
