#!/usr/bin/env bash
# Usage: tb/netlist/run.sh [SCENARIO [PLANT]]
# Runs a top-level scenario (clean by default) on the synthesized netlist.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCENARIO=${1:-clean}
PLANT=${2:-0}
BUILD=${NETLIST_BUILD:-build/netlist}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
mkdir -p "$BUILD"

for tool in python3 yosys yosys-config verilator timeout flock; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# The top-level testbench's build of the chip. The wrapper stops the build
# if the testbench asks for anything else.
SLOT_BITS=5
READ_DELAY=245
TRAIN_SYMBOLS=32
TAP_STEP=8
LOCK_HOLD=64

# SYNTHESIS
# The flow's passes with the testbench's parameters. The netlist is reused
# while it is newer than every source.
SOURCES=$(sed "s|^|$ROOT/|" "$ROOT/rtl/files.f")
NETLIST=$BUILD/fabric_top_netlist.v
DATDIR=$(yosys-config --datdir)

# Concurrent runs take turns at synthesis and the model build, and a run
# that waited finds both up to date.
exec 9> "$BUILD/build.lock"
flock 9
if [ -f "$NETLIST" ] && [ -z "$(find "$ROOT/rtl/files.f" $SOURCES "$ROOT/scripts/flow/synth.ys" "$0" -newer "$NETLIST")" ]; then
  echo "netlist up to date"
else
  start=$(date +%s)
  rm -f "$NETLIST"
  TMPDIR=/tmp yosys -q -l "$BUILD/synth.log" -p "read_slang --best-effort-hierarchy --empty-blackboxes $DATDIR/ecp5/cells_bb.v \
    -f $ROOT/rtl/files.f --top fabric_top -G SLOT_BITS=$SLOT_BITS -G READ_DELAY=$READ_DELAY \
    -G TRAIN_SYMBOLS=$TRAIN_SYMBOLS -G TAP_STEP=$TAP_STEP -G LOCK_HOLD=$LOCK_HOLD; \
    script $ROOT/scripts/flow/synth.ys; \
    tee -q -o $BUILD/synth_stat.txt stat; \
    rename fabric_top fabric_top_netlist; \
    write_verilog -noattr $BUILD/netlist.tmp" > /dev/null 2>&1 \
    || { tail -20 "$BUILD/synth.log"; echo "FAIL: synthesis (see $BUILD/synth.log)"; exit 1; }
  mv "$BUILD/netlist.tmp" "$NETLIST"
  echo "synthesis took $(( $(date +%s) - start )) s"
fi

# CELL MODELS
# The yosys library declares DP16KD only as a blackbox, so that stub is
# dropped and our own model takes its place. The four QSPI tristates stay
# generic cells and come from the yosys generic library.
awk '/^\(\* blackbox \*\)/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  "$DATDIR/ecp5/cells_sim.v" > "$BUILD/cells_sim.v"
grep -q "^module DP16KD" "$BUILD/cells_sim.v" && { echo "FAIL: DP16KD stub still in the cell library"; exit 1; }
awk '/^module \\\$_TBUF_ / { keep = 1 } keep { print } keep && /^endmodule/ { keep = 0 }' \
  "$DATDIR/simcells.v" > "$BUILD/tbuf_sim.v"
grep -q "^module" "$BUILD/tbuf_sim.v" || { echo "FAIL: no \$_TBUF_ model in $DATDIR/simcells.v"; exit 1; }

# STIMULUS AND EXPECTED CELLS
if [ -f "$SCENARIO" ]; then
  CASE=$SCENARIO
  NAME=$(basename "$SCENARIO" .json)
else
  CASE=$ROOT/tests/cases/top_$SCENARIO.json
  NAME=$SCENARIO
fi
[ "$PLANT" != 0 ] && NAME=$NAME-plant$PLANT
[ -f "$CASE" ] || { echo "FAIL: no scenario $CASE"; exit 1; }
OUT=$BUILD/$NAME
mkdir -p "$OUT"
rm -f "$OUT/sim.log"
python3 "$ROOT/tb/top/gen_scenario.py" "$CASE" --out "$OUT" > "$OUT/gen.log" 2>&1 \
  || { cat "$OUT/gen.log"; echo "FAIL: scenario generator"; exit 1; }

# BUILD
MODEL=$BUILD/obj/Vtb_top
LIBRARY="$BUILD/cells_sim.v $BUILD/tbuf_sim.v $ROOT/tb/netlist/DP16KD.v $ROOT/sim/prims/*.v"
if [ -x "$MODEL" ] && [ -z "$(find "$ROOT/tb/top/tb_top.sv" "$ROOT"/tb/netlist/*.sv "$ROOT"/tb/netlist/*.v \
                                "$ROOT"/sim/prims/*.v "$NETLIST" -newer "$MODEL")" ]; then
  echo "model up to date"
else
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${NETLIST_JOBS:-3}" \
    --Mdir "$BUILD/obj" --top-module tb_top -GSLOT_BITS=$SLOT_BITS -I"$DATDIR/ecp5" -DNO_INCLUDES \
    -DNETLIST_SLOT_BITS=$SLOT_BITS -DNETLIST_READ_DELAY=$READ_DELAY -DNETLIST_TRAIN_SYMBOLS=$TRAIN_SYMBOLS \
    -DNETLIST_TAP_STEP=$TAP_STEP -DNETLIST_LOCK_HOLD=$LOCK_HOLD \
    "$ROOT/tb/top/tb_top.sv" "$ROOT/tb/netlist/fabric_top.sv" "$NETLIST" $LIBRARY > "$BUILD/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$BUILD/build.log"; echo "FAIL: verilator build (see $BUILD/build.log)"; exit 1; }
  echo "verilator build took $(( $(date +%s) - start )) s"
fi
flock -u 9

# RUN
start=$(date +%s)
timeout 7200 "$MODEL" +scenario="$OUT" +plant="$PLANT" > "$OUT/sim.log" 2>&1
status=$?
grep -E "^(FAIL|PASS|host:|planted|output [0-7]:|cells|runts)" "$OUT/sim.log" | head -80
echo "simulation took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (see $OUT/sim.log)"
  exit 1
fi
if grep -q "^FAIL" "$OUT/sim.log" || ! grep -q "^PASS" "$OUT/sim.log"; then
  echo "FAIL: netlist $NAME (see $OUT/sim.log)"
  exit 1
fi
echo "PASS: netlist $NAME"
