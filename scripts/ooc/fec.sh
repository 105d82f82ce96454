#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

OUT=build/fec/ooc
mkdir -p "$OUT"

FILES="rtl/fabric_pkg.sv rtl/fec/gf_pkg.sv rtl/fec/gf_tower_pkg.sv rtl/fec/fec_ram.sv"
FILES="$FILES rtl/fec/fec_syndrome.sv rtl/fec/fec_keyeq.sv rtl/fec/fec_chien.sv rtl/fec/fec_dec.sv"

# SYNTHESIS
TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" \
  -p "read_slang $FILES --top fec_dec; synth_ecp5 -nowidelut -top fec_dec -json $OUT/fec_dec.json; tee -o $OUT/utilization.txt stat"

# CLOCKS, a third above 50 and 100 MHz
cat > "$OUT/clocks.py" <<PY
ctx.addClock("clk_dec", 67)
ctx.addClock("clk_sym", 133)
PY

# PLACE AND ROUTE
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$OUT/fec_dec.json" --pre-pack "$OUT/clocks.py" --placer static \
    --seed $seed --report "$OUT/report_$seed.json" --log "$OUT/nextpnr_$seed.log" \
    > /dev/null 2>&1 &
  eval "pid_$seed=\$!"
done
status=0
wait "$pid_1" || status=1
wait "$pid_2" || status=1

# RESULTS, the last report of each log is after routing
for seed in 1 2; do
  echo "seed $seed"
  grep "Max frequency for clock" "$OUT/nextpnr_$seed.log" | tail -n 2
done
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD" "$OUT/utilization.txt" | sort -u
exit $status
