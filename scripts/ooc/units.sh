#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

OUT=${OOC_OUT:-build/ooc_units}
SEEDS=${SEEDS:-1 2 3}
UNITS=${UNITS:-core mgmt fec rx tx}
JOBS=${JOBS:-3}
mkdir -p "$OUT"
export TMPDIR=/tmp

CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
RX="rtl/clocking/reset_sync.sv rtl/rx/rx_decode_8b10b.sv rtl/rx/rx_disparity.sv rtl/rx/rx_lane.sv
    rtl/rx/rx_ring.sv rtl/rx/rx_tap_control.sv rtl/rx/rx_train.sv rtl/rx/rx_frame.sv
    rtl/rx/rx_link_logic.sv rtl/rx/link_rx.sv rtl/rx/rx_prbs_check.sv"
FEC="rtl/fabric_pkg.sv rtl/fec/gf_pkg.sv rtl/fec/gf_tower_pkg.sv rtl/fec/fec_ram.sv
     rtl/fec/fec_syndrome.sv rtl/fec/fec_keyeq.sv rtl/fec/fec_chien.sv rtl/fec/fec_dec.sv"
CORE="rtl/fabric_pkg.sv rtl/core/core_ram.sv rtl/core/core_deskew_write.sv rtl/core/core_calendar.sv
      rtl/core/core_copy.sv rtl/core/core_host.sv rtl/core/fabric_core.sv"
TX="rtl/fabric_pkg.sv rtl/fec/gf_pkg.sv rtl/tx/rs_enc.sv rtl/tx/enc_8b10b.sv rtl/tx/tx_gearbox.sv
    rtl/tx/tx_core.sv rtl/clocking/reset_sync.sv rtl/tx/link_tx.sv rtl/tx/tx_prbs_gen.sv"
MGMT="rtl/fabric_pkg.sv rtl/mgmt/mgmt_pkg.sv rtl/mgmt/mgmt_sync.sv rtl/clocking/reset_sync.sv
      rtl/mgmt/mgmt_stretch.sv rtl/mgmt/mgmt_ref_monitor.sv rtl/mgmt/mgmt_reset_ctrl.sv
      rtl/mgmt/mgmt_qspi.sv rtl/mgmt/mgmt_regs.sv rtl/mgmt/mgmt_lane.sv rtl/mgmt/mgmt_status_mirror.sv
      rtl/mgmt/mgmt_stats_ram.sv rtl/mgmt/mgmt_stats_link.sv rtl/mgmt/mgmt_stats.sv rtl/mgmt/mgmt_top.sv"

# IOLOGIC CUT
# DELAYF, IDDRX2F and ODDRX2F need a pad, which an out-of-context run does
# not have. They are removed after synthesis and the nets on their logic
# side become ports, so the link reset synchronizer and every other flop
# of link_rx and link_tx are still placed.
CUT="expose -input t:IDDRX2F %co:+[Q0,Q1,Q2,Q3] w:* %i;
     expose t:DELAYF %ci:+[LOADN,MOVE,DIRECTION] t:IDDRX2F %ci:+[RST] t:ODDRX2F %ci:+[RST,D0,D1,D2,D3] w:* %i;
     delete t:DELAYF t:IDDRX2F t:ODDRX2F; opt_clean"

# SYNTHESIS
synth() {
  local unit=$1 top=$2 files=$3 options=$4 cut=$5
  mkdir -p "$OUT/$unit"
  yosys -q -l "$OUT/$unit/synth.log" -p "read_slang --empty-blackboxes $CELLS $(echo $files) --top $top $options;
    synth_ecp5 -nowidelut -top $top; $cut
    tee -o $OUT/$unit/stat.txt stat; write_json $OUT/$unit/$unit.json"
}

pids=""
for unit in $UNITS; do
  case $unit in
    rx)   synth rx link_rx "$RX" "" "$CUT;" & ;;
    fec)  synth fec fec_dec "$FEC" "" "" & ;;
    core) synth core fabric_core "$CORE" "-G SLOT_BITS=12 -G READ_DELAY=245" "" & ;;
    tx)   synth tx link_tx "$TX" "" "$CUT;" & ;;
    mgmt) synth mgmt mgmt_top "$MGMT" "" "" & ;;
    *)    echo "FAIL: unknown unit $unit"; exit 1 ;;
  esac
  pids="$pids $!"
done
status=0
for pid in $pids; do wait "$pid" || status=1; done
[ $status -eq 0 ] || { echo "FAIL: synthesis, see $OUT/*/synth.log"; exit 1; }

# CLOCKS
# Each target is a third above the clock's rate, rounded up.
for unit in $UNITS; do
  case $unit in
    rx|tx) clocks="clk_sym 133.4 clk_link 167" ;;
    fec)   clocks="clk_sym 133.4 clk_dec 67" ;;
    core)  clocks="clk_sym 133.4 clk_dec 67 clk_mgmt 33.4" ;;
    mgmt)  clocks="clk_sym 133.4 clk_dec 67 clk_mgmt 33.4 clk_link_left 167 clk_link_right 167 ref_clk 133.4" ;;
  esac
  printf 'ctx.addClock("%s", %s)\n' $clocks > "$OUT/$unit/clocks.py"
done

# PLACE AND ROUTE
# Single-threaded nextpnr runs side by side, at most JOBS at a time.
for unit in $UNITS; do
  for seed in $SEEDS; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n || true; done
    (
      start=$(date +%s)
      rm -f "$OUT/$unit/report_$seed.json" "$OUT/$unit/pnr_$seed.log" "$OUT/$unit/time_$seed.txt"
      timeout 14400 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$OUT/$unit/$unit.json" --pre-pack "$OUT/$unit/clocks.py" --placer static --seed "$seed" \
        --report "$OUT/$unit/report_$seed.json" --log "$OUT/$unit/pnr_$seed.log" > /dev/null 2>&1
      echo "$(( $(date +%s) - start ))" > "$OUT/$unit/time_$seed.txt"
    ) &
  done
done
wait

# CHECK
python3 scripts/ooc/check_units.py "$OUT" --units $UNITS --seeds $SEEDS
