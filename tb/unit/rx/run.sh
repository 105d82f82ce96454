#!/bin/sh
cd "$(dirname "$0")/../../.." || exit 1

OUT=${RX_BUILD:-build/rx/run}
mkdir -p "$OUT"
status=0

RTL="rtl/clocking/reset_sync.sv rtl/rx/rx_decode_8b10b.sv rtl/rx/rx_disparity.sv rtl/rx/rx_lane.sv"
RTL="$RTL rtl/rx/rx_ring.sv rtl/rx/rx_tap_control.sv rtl/rx/rx_train.sv rtl/rx/rx_frame.sv"
RTL="$RTL rtl/rx/rx_prbs_check.sv rtl/rx/rx_link_logic.sv rtl/rx/link_rx.sv"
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

# PRODUCT TRAINING
# One run with the product build's 1,024 symbols a tap at every tap.
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_link_rx -GTRAIN_SYMBOLS=1024 -GTAP_STEP=1 -GFRAME_TIMEOUT=8000000.0 -Mdir "$OUT/verilator_product" \
  $PRIMS $TB/tb_8b10b_pkg.sv $RTL $TB/tb_link_rx.sv > "$OUT/verilator_product.build.log" 2>&1 || status=1
"$OUT/verilator_product/Vtb_link_rx" +vectors="$OUT/vectors" > "$OUT/link_product.log" 2>&1

for name in right left drift product; do
  check "$OUT/link_$name.log" PASS
done
for run in $sweep; do
  check "$OUT/verilator_$run.log" PASS
done
check "$OUT/link_break_expect.log" FAIL "word 9 lane 1"
check "$OUT/link_break_ring.log" FAIL "ring read"
check "$OUT/link_break_bound.log" FAIL "in-bound errors dropped the link"
check "$OUT/link_break_line.log" FAIL "delay line"

# LANE DIAGNOSTICS
# Two clock and skew settings, the test switch, then copies of the RTL with
# one planted fault each, which must fail with their own message.
iverilog -g2012 -o "$OUT/tb_rx_diag.vvp" $PRIMS $TB/tb_8b10b_pkg.sv $RTL $TB/tb_rx_diag.sv \
  > "$OUT/tb_rx_diag.build.log" 2>&1 || status=1
DIAG="vvp -n $OUT/tb_rx_diag.vvp +vectors=$OUT/vectors"

# The clean line of the runs test shows lane 0 two runs of equal width and
# lane 1 a dirty tap 0 and two runs.
RUNS="+runs_only +jitter=0.42 +drift=0 +delay0=1.16 +delay1=0.9 +tie_lane=0 +prefix_lane=1"

$DIAG > "$OUT/diag_left.log" 2>&1 &
first=$!
$DIAG +sym_phase=0 +edge_phase=0 +skew=-3 +delay0=1.4 +delay1=0.2 +seed=11 > "$OUT/diag_right.log" 2>&1
wait $first
$DIAG +break_count +stop_on_fail > "$OUT/diag_break_count.log" 2>&1 &
first=$!
$DIAG $RUNS > "$OUT/diag_runs.log" 2>&1
wait $first

# name, file, sed expression, test switches
plant() {
  dir="$OUT/plant_$1"
  mkdir -p "$dir"
  sed "$3" "rtl/rx/$2" > "$dir/$2"
  if cmp -s "rtl/rx/$2" "$dir/$2"; then
    echo "RESULT: planted fault not applied" > "$OUT/diag_plant_$1.log"
    return
  fi
  iverilog -g2012 -o "$dir/tb_rx_diag.vvp" $PRIMS $TB/tb_8b10b_pkg.sv \
    $(echo "$RTL" | sed "s|rtl/rx/$2|$dir/$2|") $TB/tb_rx_diag.sv > "$dir/build.log" 2>&1
  vvp -n "$dir/tb_rx_diag.vvp" +vectors="$OUT/vectors" +stop_on_fail $4 > "$OUT/diag_plant_$1.log" 2>&1
}

# The checker's faults run without the reference comparison first, so that
# the counts read through the diagnostic words must show them.
plant popcount rx_prbs_check.sv "s/^\( *\)+ 3'(mismatch\[3\]) + 3'(mismatch\[4\]);/\1;/" +no_reference &
first=$!
plant reference rx_prbs_check.sv "s/^\( *\)+ 3'(mismatch\[3\]) + 3'(mismatch\[4\]);/\1;/"
wait $first
plant loss_seven rx_prbs_check.sv "s/LOSS_CYCLES = 8;/LOSS_CYCLES = 7;/" +no_reference &
first=$!
plant loss_nine rx_prbs_check.sv "s/LOSS_CYCLES = 8;/LOSS_CYCLES = 9;/; s/\[2:0\] errored_cycles;/[3:0] errored_cycles;/; s/3'(LOSS_CYCLES - 1)/4'(LOSS_CYCLES - 1)/" +no_reference
wait $first
plant window rx_prbs_check.sv "s/window_cycle == 5'd31 ?/window_cycle == 5'd15 ?/" +no_reference &
first=$!
plant bit_rate rx_prbs_check.sv "s/+ 49'd5;/+ 49'd4;/" +no_reference
wait $first
plant saturate rx_prbs_check.sv "s/errors_full   <= errors_sum\[32\];/errors_full   <= 1'b0;/" +no_reference &
first=$!
plant dead_line rx_prbs_check.sv "s/history_full && history_live && /history_full \&\& /" +no_reference
wait $first
plant settle_time rx_train.sv "s/settle_count == 6'(SETTLE_CYCLES);/settle_count >= 6'd4;/" &
first=$!
plant capture rx_link_logic.sv "s/3'd1: query_data <= captured_compared\[31:0\]/3'd1: query_data <= compared_bits[query_lane][31:0]/"
wait $first
plant insert_echo rx_link_logic.sv "s/insert_echo\[query_lane\], 12'd0/insert_echo[0], 12'd0/" &
first=$!
plant settle rx_link_logic.sv "s/if (tap_settled) clear_now <= /if (1'b1) clear_now <= /"
wait $first
plant config_wait rx_link_logic.sv "s/assign suspend      = !config_valid || /assign suspend      = /" &
first=$!
plant override rx_train.sv "s/tap_override\[lane\] ? host_taps/1'b1 ? host_taps/"
wait $first
plant eye rx_train.sv "s/7'((best_length\[lane\] - 8'd1) \* 8'(TAP_STEP));/7'(best_length[lane] * 8'(TAP_STEP));/" &
first=$!
plant drain rx_frame.sv "s/rx_test && next_index == 6'd0;/rx_test;/"
wait $first
plant loop_bits rx_link_logic.sv "s/loop_bits  <= ring_bits;/loop_bits  <= {ring_bits[4:0], ring_bits[9:5]};/" &
first=$!
plant loopback rx_train.sv "s/if (framed) state <= TRAINED;/if (1'b0) state <= TRAINED;/"
wait $first

# The tap read-back faults run the read-back tests alone, right after the
# first sweep: a tap controller that takes the clk_link reset, a trainer end
# of the tap handshake that takes the clk_sym reset, and a report that never
# loads.
plant tap_link_reset link_rx.sv "s/ (board_link_rst_n),/ (link_rst_n),/" +taps_only &
first=$!
plant tap_sym_reset rx_link_logic.sv "s/(rst_board_sym_n),/(rst_sym_n),/" +taps_only
wait $first
plant tap_report rx_train.sv "s/else if (!pending) tap_report <= line_taps;/else if (1'b0) tap_report <= line_taps;/" &
first=$!

# The tap reload faults run one part of the reload tests each: a reload
# that also loads suspended lanes, no reload after a clk_link reset, an echo
# that comes back with the ring, an echo that does not wait for the
# settling, and a reload that keeps the lane's count.
plant reload_all rx_tap_control.sv "s/assign reload_lanes = reload_due & command_train;/assign reload_lanes = reload_due;/" \
  "+reload_only +reload_parts=2"
wait $first
plant no_reload rx_tap_control.sv "s/if (link_reset_seen) reload_due <= 2'b11;/if (1'b0) reload_due <= 2'b11;/" \
  "+reload_only +reload_parts=1" &
first=$!
plant echo_early rx_link_logic.sv "s/loop_valid <= ring_valid \&\& echo_ready;/loop_valid <= ring_valid;/" \
  "+reload_only +reload_parts=8"
wait $first
plant echo_settle rx_link_logic.sv "s/config_valid \&\& tap_settled \&\& !command_due/config_valid \&\& !command_due/" \
  "+reload_only +reload_parts=8" &
first=$!
plant reload_count rx_tap_control.sv "s/if (reload_lanes\[lane\]) tap\[lane\] <= '0;/if (1'b0) tap[lane] <= '0;/" \
  "+reload_only +reload_parts=1"
wait $first

# A trainer that never marks a tap without input places the lanes from the
# sweep in which the cells come back.
plant deaf_sweep rx_train.sv "s/if (!heard\[lane\]) absent\[lane\] <= 1'b1;/if (1'b0) absent[lane] <= 1'b1;/" \
  +return_only

# The confirmation faults: no probe at all, no check of the line after the
# sweep, no probe inside a row of dirty taps, the later of two runs of equal
# width, and a dirty probe that sends the lane back to a new sweep.
plant no_probe rx_train.sv "s/if (probe_due\[lane\] \&\& !has_target\[lane\]) begin/if (1'b0) begin/" \
  +errors_only &
first=$!
plant no_line_check rx_train.sv "s/line_checked  <= '0;/line_checked  <= 2'b11;/" +errors_only
wait $first
plant no_spacing rx_train.sv "s/(widest\[lane\] != 8'd0 \&\& /(1'b0 \&\& /" +errors_only &
first=$!
plant tie_high rx_train.sv "s/if (run_length\[lane\] >= best_length\[lane\]) begin/if (run_length[lane] + 8'd1 >= best_length[lane]) begin/" \
  "$RUNS"
wait $first
plant probe_restart rx_train.sv "s/if (!heard\[lane\] || (!line_checked\[lane\] \&\& !clean\[lane\])) begin/if (!heard[lane] || !clean[lane]) begin/" \
  "$RUNS"

for name in left right runs; do
  check "$OUT/diag_$name.log" PASS
done
check "$OUT/diag_break_count.log" FAIL "bit errors: lane 0 error count"
check "$OUT/diag_plant_popcount.log" FAIL "bit errors: lane 0 error count"
check "$OUT/diag_plant_reference.log" FAIL "checker [01]: locked"
check "$OUT/diag_plant_loss_seven.log" FAIL "7 + 1 errored cycles: lane 0"
check "$OUT/diag_plant_loss_nine.log" FAIL "8 errored cycles: lane 0 lock losses"
check "$OUT/diag_plant_window.log" FAIL "7 + 1 errored cycles: lane 0 lock losses"
check "$OUT/diag_plant_bit_rate.log" FAIL "compared [0-9]* bits in"
check "$OUT/diag_plant_saturate.log" FAIL "saturation: errors"
check "$OUT/diag_plant_dead_line.log" FAIL "locked on a line stuck at zero"
check "$OUT/diag_plant_settle_time.log" FAIL "lane 0 cleared .* ns after a step of lane 0"
check "$OUT/diag_plant_capture.log" FAIL "lane 0 word 1 changed"
check "$OUT/diag_plant_insert_echo.log" FAIL "word 3 shows insert echo"
check "$OUT/diag_plant_settle.log" FAIL "lane 0 cleared with a tap command open"
check "$OUT/diag_plant_config_wait.log" FAIL "training while it must wait"
check "$OUT/diag_plant_override.log" FAIL "hold: lane 1 tap last commanded"
check "$OUT/diag_plant_eye.log" FAIL "first sweep: lane 0 eye"
check "$OUT/diag_plant_drain.log" FAIL "cell cut"
check "$OUT/diag_plant_loop_bits.log" FAIL "loop bits"
check "$OUT/diag_plant_loopback.log" FAIL "training while it must wait"
check "$OUT/diag_plant_tap_link_reset.log" FAIL "(.*clk_link reset)\|in a clk_link reset: lane 0 word 5 shows tap 0,"
check "$OUT/diag_plant_tap_sym_reset.log" FAIL "(.*clk_sym reset)"
check "$OUT/diag_plant_tap_report.log" FAIL "lane 0 word 5 shows tap 0 settled, its DELAYF is at tap [0-9]*$"
check "$OUT/diag_plant_reload_all.log" FAIL "lane 1 tap moved to 0 (held lane, clk_link reset)"
check "$OUT/diag_plant_no_reload.log" FAIL "normal lanes, clk_link reset: lane 0 loaded 0 times"
check "$OUT/diag_plant_echo_early.log" FAIL "loopback, both resets: echo before the first copy"
check "$OUT/diag_plant_echo_settle.log" FAIL "loopback, both resets: echo -\{0,1\}[0-9.]* ns after the last step"
check "$OUT/diag_plant_deaf_sweep.log" FAIL "lanes placed by a sweep in which the pads were held low"
check "$OUT/diag_plant_reload_count.log" FAIL "normal lanes, clk_link reset: lane 0 stepped down at tap 0"
check "$OUT/diag_plant_no_probe.log" FAIL "line errors ending in a sweep: lane [01] placed at tap"
check "$OUT/diag_plant_no_line_check.log" FAIL "line errors starting in a sweep: lane [01] placed at tap"
check "$OUT/diag_plant_no_spacing.log" FAIL "line errors ending below the top run: lane [01] placed at tap"
check "$OUT/diag_plant_tie_high.log" FAIL "first sweep: lane 0 eye"
check "$OUT/diag_plant_probe_restart.log" FAIL "start: not framed after"

exit $status
