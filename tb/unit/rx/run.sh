#!/bin/sh
cd "$(dirname "$0")/../../.." || exit 1

OUT=build/rx/run
mkdir -p "$OUT"
status=0

RTL="rtl/clocking/reset_sync.sv rtl/rx/rx_decode_8b10b.sv rtl/rx/rx_disparity.sv rtl/rx/rx_lane.sv"
RTL="$RTL rtl/rx/rx_ring.sv rtl/rx/rx_tap_control.sv rtl/rx/rx_train.sv rtl/rx/rx_frame.sv"
RTL="$RTL rtl/rx/rx_link_logic.sv rtl/rx/link_rx.sv"
PRIMS="sim/prims/DELAYF.v sim/prims/IDDRX2F.v"
TB=tb/unit/rx

# expects: log file, PASS or FAIL, and for FAIL the message that must cause it
check() {
  if grep -q "^RESULT: $2" "$1" && { [ -z "$3" ] || grep -q "FAIL: .*$3" "$1"; }; then
    echo "ok      $1 ($2 as expected)"
  else
    echo "FAILED  $1 (expected $2 $3)"
    status=1
  fi
}

# REFERENCE TABLES
(cd model && python3 -m cellfabric.vectors --out "../$OUT/vectors") > "$OUT/vectors.log" 2>&1 || {
  echo "FAILED  model vectors, see $OUT/vectors.log"
  exit 1
}

# LINT
if verilator --lint-only -Wall --timing --timescale 1ns/1ps $PRIMS $RTL --top-module link_rx \
     > "$OUT/lint.log" 2>&1; then
  echo "ok      lint"
else
  echo "FAILED  lint, see $OUT/lint.log"
  status=1
fi

# DECODER
iverilog -g2012 -o "$OUT/tb_decode.vvp" $TB/tb_8b10b_pkg.sv rtl/rx/rx_decode_8b10b.sv \
  rtl/rx/rx_disparity.sv $TB/tb_decode.sv > "$OUT/tb_decode.build.log" 2>&1 || status=1
vvp -n "$OUT/tb_decode.vvp" +vectors="$OUT/vectors" > "$OUT/decode.log" 2>&1
check "$OUT/decode.log" PASS
vvp -n "$OUT/tb_decode.vvp" +vectors="$OUT/vectors" +break_table > "$OUT/decode_break_table.log" 2>&1
check "$OUT/decode_break_table.log" FAIL "symbol 05 k 0 rd 0 encodes to"

# RECEIVER
# Three clock and skew settings, then the test switches that must fail. Two
# runs go side by side.
iverilog -g2012 -o "$OUT/tb_link_rx.vvp" $PRIMS $TB/tb_8b10b_pkg.sv $RTL $TB/tb_link_rx.sv \
  > "$OUT/tb_link_rx.build.log" 2>&1 || status=1
RUN="vvp -n $OUT/tb_link_rx.vvp +vectors=$OUT/vectors"

$RUN +sym_phase=0 +edge_phase=0 +skew=4 +delay0=0.3 +delay1=1.1 > "$OUT/link_right.log" 2>&1 &
first=$!
$RUN +sym_phase=3.37 +edge_phase=0.61 +skew=-4 +delay0=1.7 +delay1=0.2 +seed=7 \
  > "$OUT/link_left.log" 2>&1
wait $first
$RUN +sym_phase=7.93 +edge_phase=2.9 +skew=0 +delay0=0.9 +delay1=0.95 +seed=23 \
  +jitter=0.25 +drift=0.4 +drift_period=1000000 +soak=300000 > "$OUT/link_drift.log" 2>&1 &
first=$!
$RUN +break_expect > "$OUT/link_break_expect.log" 2>&1
wait $first
$RUN +break_ring > "$OUT/link_break_ring.log" 2>&1 &
first=$!
$RUN +break_bound > "$OUT/link_break_bound.log" 2>&1
wait $first
$RUN +break_line > "$OUT/link_break_line.log" 2>&1

# SECOND SIMULATOR
# Verilator runs the same testbench over a spread of clk_sym phases and
# skews, with its own random sequence.
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_link_rx -Mdir "$OUT/verilator" $PRIMS $TB/tb_8b10b_pkg.sv $RTL $TB/tb_link_rx.sv \
  > "$OUT/verilator.build.log" 2>&1 || status=1
sweep=""
for setting in "0.0 4 1" "1.3 -3 2" "2.5 2 3" "3.9 -4 4" "5.0 0 5" "6.2 3 6" "8.8 -1 7" "9.7 4 8"; do
  set -- $setting
  "$OUT/verilator/Vtb_link_rx" +vectors="$OUT/vectors" +sym_phase=$1 +edge_phase=1.1 +skew=$2 \
    +delay0=0.$3 +delay1=1.$3 +seed=$3 > "$OUT/verilator_$3.log" 2>&1
  sweep="$sweep $3"
done

for name in right left drift; do
  check "$OUT/link_$name.log" PASS
done
for run in $sweep; do
  check "$OUT/verilator_$run.log" PASS
done
check "$OUT/link_break_expect.log" FAIL "word 9 lane 1"
check "$OUT/link_break_ring.log" FAIL "ring read"
check "$OUT/link_break_bound.log" FAIL "in-bound errors dropped the link"
check "$OUT/link_break_line.log" FAIL "delay line"

exit $status
