#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TB=$ROOT/tb/unit/tx
RTL=$ROOT/rtl
PRIMS=$ROOT/sim/prims
BUILD=${TX_BUILD:-$ROOT/build/tx}
mkdir -p "$BUILD"
cd "$BUILD" || exit 1

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# A testbench passes only if it ran to its own PASS line and printed no FAIL.
check_log() {
  local name=$1 log=$2
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS" "$log"; then
    fail "$name (see $log)"
    grep "^FAIL" "$log" | head -5
  else
    echo "$name: $(grep -m1 "^PASS" "$log")"
  fi
}

for tool in python3 iverilog vvp verilator; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# VECTORS FROM THE REFERENCE MODEL
(cd "$ROOT/model" && python3 -m cellfabric.vectors --out "$BUILD/vectors") > vectors.log 2>&1 \
  || { cat vectors.log; echo "FAIL: model vectors"; exit 1; }
python3 "$TB/gen_cells.py" --out "$BUILD/cells" > cells.log 2>&1 \
  || { cat cells.log; echo "FAIL: cell list"; exit 1; }

RTL_FILES="$RTL/fabric_pkg.sv $RTL/fec/gf_pkg.sv $RTL/tx/rs_enc.sv $RTL/tx/enc_8b10b.sv
           $RTL/tx/tx_gearbox.sv $RTL/tx/tx_prbs_gen.sv $RTL/tx/tx_core.sv $RTL/clocking/reset_sync.sv $RTL/tx/link_tx.sv"
PRIM_FILES="$PRIMS/EHXPLLL.v $PRIMS/ECLKSYNCB.v $PRIMS/CLKDIVF.v $PRIMS/ODDRX2F.v"
CLOCK_FILES="$PRIM_FILES $TB/tx_clocks.sv"

# LINT
if verilator --lint-only -Wall --timing "$TB/lint.vlt" $PRIMS/ODDRX2F.v $RTL_FILES \
     --top-module link_tx > lint.log 2>&1; then
  echo "PASS: verilator lint of link_tx"
else
  fail "verilator lint (see $BUILD/lint.log)"
fi

for model in ODDRX2F ECLKSYNCB CLKDIVF EHXPLLL; do
  if verilator --lint-only -Wall --timing "$TB/lint.vlt" $PRIMS/$model.v --top-module $model \
       > lint_$model.log 2>&1; then
    echo "PASS: verilator lint of $model"
  else
    fail "verilator lint of $model (see $BUILD/lint_$model.log)"
  fi
done

# ICARUS
iverilog -g2012 -o enc_tb.vvp "$TB/enc_8b10b_tb.sv" $RTL/tx/enc_8b10b.sv > enc_build.log 2>&1 \
  || fail "enc_8b10b_tb build"
timeout 300 vvp -n enc_tb.vvp +vectors=vectors > enc_tb.log 2>&1
check_log enc_8b10b_tb enc_tb.log

iverilog -g2012 -o rs_tb.vvp "$TB/rs_enc_tb.sv" $RTL/fec/gf_pkg.sv $RTL/tx/rs_enc.sv > rs_build.log 2>&1 \
  || fail "rs_enc_tb build"
timeout 300 vvp -n rs_tb.vvp +vectors=vectors > rs_tb.log 2>&1
check_log rs_enc_tb rs_tb.log

iverilog -g2012 -o prims_tb.vvp "$TB/prims_tb.sv" $PRIM_FILES > prims_build.log 2>&1 \
  || fail "prims_tb build"
timeout 300 vvp -n prims_tb.vvp > prims_tb.log 2>&1
check_log "prims_tb (icarus)" prims_tb.log

iverilog -g2012 -o link_tx_tb.vvp "$TB/link_tx_tb.sv" $CLOCK_FILES $RTL_FILES > link_build.log 2>&1 \
  || fail "link_tx_tb build"
timeout 900 vvp -n link_tx_tb.vvp +vectors=vectors +cells=cells > link_tx_icarus.log 2>&1
check_log "link_tx_tb (icarus)" link_tx_icarus.log

iverilog -g2012 -o tx_modes_tb.vvp "$TB/tx_modes_tb.sv" $CLOCK_FILES $RTL_FILES > modes_build.log 2>&1 \
  || fail "tx_modes_tb build"
timeout 900 vvp -n tx_modes_tb.vvp +vectors=vectors +cells=cells > tx_modes_icarus.log 2>&1
check_log "tx_modes_tb (icarus)" tx_modes_icarus.log

# VERILATOR
# The same benches under Verilator, and the transmitter over a sweep of left
# clock phases.
VFLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2"
rm -rf obj_prims obj_link
verilator $VFLAGS --Mdir obj_prims --top-module prims_tb "$TB/prims_tb.sv" $PRIM_FILES \
  > prims_verilator_build.log 2>&1 || fail "prims_tb verilator build"
timeout 300 ./obj_prims/Vprims_tb > prims_verilator.log 2>&1
check_log "prims_tb (verilator)" prims_verilator.log

verilator $VFLAGS --Mdir obj_link --top-module link_tx_tb "$TB/link_tx_tb.sv" $CLOCK_FILES $RTL_FILES \
  > link_verilator_build.log 2>&1 || fail "link_tx_tb verilator build"
for delay in 0.0 0.7 1.5 2.2 3.3 4.1 4.9 5.6 6.4 7.2 8.0 9.5; do
  timeout 300 ./obj_link/Vlink_tx_tb +vectors=vectors +cells=cells +left_delay=$delay \
    > link_tx_verilator_$delay.log 2>&1
  check_log "link_tx_tb (verilator, left delay $delay ns)" link_tx_verilator_$delay.log
done

# A start one cycle late must be reported as a split code group.
timeout 300 ./obj_link/Vlink_tx_tb +vectors=vectors +cells=cells +odd_start=12 > link_tx_odd_start.log 2>&1
if grep -q "^FAIL: .*splits a code group" link_tx_odd_start.log; then
  echo "link_tx_tb start one cycle late: caught"
else
  fail "link_tx_tb start one cycle late not caught (see $BUILD/link_tx_odd_start.log)"
fi

rm -rf obj_modes
verilator $VFLAGS --Mdir obj_modes --top-module tx_modes_tb "$TB/tx_modes_tb.sv" $CLOCK_FILES $RTL_FILES \
  > modes_verilator_build.log 2>&1 || fail "tx_modes_tb verilator build"
for delay in 0.0 2.2 4.9 7.2 9.5; do
  timeout 300 ./obj_modes/Vtx_modes_tb +vectors=vectors +cells=cells +left_delay=$delay \
    > tx_modes_verilator_$delay.log 2>&1
  check_log "tx_modes_tb (verilator, left delay $delay ns)" tx_modes_verilator_$delay.log
done

# PLANTED FAULTS
# An insert the checks are not told of, and a wrong lane 1 seed in the
# PRBS-31 reference, must both be reported.
timeout 300 ./obj_modes/Vtx_modes_tb +vectors=vectors +cells=cells +plant=1 > tx_modes_plant1.log 2>&1
if grep -q "^FAIL: side 0 slot 15 (mode 1) lane 0 bit .* differs from the expected line" tx_modes_plant1.log; then
  echo "tx_modes_tb planted insert: caught"
else
  fail "tx_modes_tb planted insert not caught (see $BUILD/tx_modes_plant1.log)"
fi
timeout 300 ./obj_modes/Vtx_modes_tb +vectors=vectors +cells=cells +plant=2 > tx_modes_plant2.log 2>&1
if grep -q "^FAIL: side . slot 14 (mode 1) lane 1 bit .* differs from the expected line" tx_modes_plant2.log; then
  echo "tx_modes_tb planted PRBS-31 seed: caught"
else
  fail "tx_modes_tb planted PRBS-31 seed not caught (see $BUILD/tx_modes_plant2.log)"
fi

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures check(s) failed"
  exit 1
fi
echo "PASS: all transmitter checks"
