#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${MGMT_TIMING_BUILD:-$ROOT/build/mgmt/timing}
mkdir -p "$OUT"
cd "$ROOT" || exit 1

RTL="rtl/fabric_pkg.sv rtl/mgmt/mgmt_pkg.sv rtl/mgmt/mgmt_sync.sv rtl/clocking/reset_sync.sv
     rtl/mgmt/mgmt_stretch.sv rtl/mgmt/mgmt_ref_monitor.sv rtl/mgmt/mgmt_reset_ctrl.sv
     rtl/mgmt/mgmt_qspi.sv rtl/mgmt/mgmt_regs.sv rtl/mgmt/mgmt_lane.sv rtl/mgmt/mgmt_status_mirror.sv
     rtl/mgmt/mgmt_stats_ram.sv rtl/mgmt/mgmt_stats_link.sv rtl/mgmt/mgmt_stats.sv
     rtl/mgmt/mgmt_top.sv"

TMPDIR=/tmp yosys -q -l "$OUT/synth.log" \
  -p "read_slang $(echo $RTL) --top mgmt_top; synth_ecp5 -nowidelut -top mgmt_top -json $OUT/mgmt_top.json; tee -o $OUT/synth_stat.txt stat" \
  || { echo "FAIL: synthesis"; exit 1; }

for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$OUT/mgmt_top.json" --pre-pack tb/unit/mgmt/timing_clocks.py \
    --report "$OUT/report_$seed.json" --log "$OUT/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in ${SEEDS:-1 2}; do
  if grep -q "ERROR" "$OUT/pnr_$seed.log" || ! grep -q "Program finished normally" "$OUT/pnr_$seed.log"; then
    echo "seed $seed: FAIL, see $OUT/pnr_$seed.log"; status=1
  else
    echo "seed $seed:"
    grep "Max frequency for clock" "$OUT/pnr_$seed.log" | tail -6
  fi
done
exit $status
