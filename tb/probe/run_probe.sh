#!/bin/sh
set -eu

REPO=$(cd "$(dirname "$0")/../.." && pwd)
SEED=${1:-1}
OUT=$REPO/build/pins/seed$SEED
mkdir -p "$OUT"
cd "$OUT"

# PIN PLAN
python3 "$REPO/scripts/gen_lpf.py" --check

# SYNTHESIS
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l synth.log -p "read_slang --empty-blackboxes $CELLS \
  $REPO/rtl/clocking/dec_phase.sv $REPO/rtl/clocking/clock_gen.sv $REPO/tb/probe/probe_top.sv \
  --top probe_top; synth_ecp5 -nowidelut -top probe_top -json probe.json"

# PLACE AND ROUTE
IO_DUMP=$OUT/io_dump.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json probe.json --lpf "$REPO/constraints/fabric_top.lpf" \
  --placer static --seed "$SEED" \
  --post-route "$REPO/scripts/flow/io_dump.py" \
  --report report.json --textcfg probe.config -l pnr.log -q

# BITSTREAM
ecppack --compress probe.config probe.bit

# CHECKS
python3 "$REPO/scripts/flow/check_io.py" --lpf "$REPO/constraints/fabric_top.lpf" \
  --dump io_dump.json --report report.json --log pnr.log --config probe.config
