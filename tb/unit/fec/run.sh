#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

OUT=build/fec/tb
mkdir -p "$OUT"

RTL="rtl/fabric_pkg.sv rtl/fec/gf_pkg.sv rtl/fec/gf_tower_pkg.sv rtl/fec/fec_ram.sv"
RTL="$RTL rtl/fec/fec_syndrome.sv rtl/fec/fec_keyeq.sv rtl/fec/fec_chien.sv rtl/fec/fec_dec.sv"
TB="rtl/clocking/dec_phase.sv tb/unit/fec/tb_fec_dec.sv"

# VECTORS
python3 tb/unit/fec/make_cells.py --out "$OUT/long" --seed 1 --random-cells 20000
python3 tb/unit/fec/make_cells.py --out "$OUT/short" --seed 2 --random-cells 200

# LINT
verilator --lint-only -Wall tb/unit/fec/lint.vlt --top-module fec_dec $RTL

# VERILATOR
verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module tb_fec_dec -GMAX_RECORDS=24576 -Mdir "$OUT/verilator" -o tb_fec_dec \
  $RTL $TB > "$OUT/verilator_build.log" 2>&1
status=0
# TB_ARGS passes plusargs, for example +corrupt=500 to see a mismatch caught
"$OUT/verilator/tb_fec_dec" +vectors="$OUT/long" $TB_ARGS > "$OUT/verilator.log" 2>&1 || status=1
grep -E "^(ERROR|FAIL|PASS|[0-9]+ records)" "$OUT/verilator.log" | head -n 25

# ICARUS
iverilog -g2012 -o "$OUT/tb_fec_dec.vvp" -s tb_fec_dec $RTL $TB > "$OUT/icarus_build.log" 2>&1
vvp -n "$OUT/tb_fec_dec.vvp" +vectors="$OUT/short" $TB_ARGS > "$OUT/icarus.log" 2>&1 || status=1
grep -E "^(ERROR|FAIL|PASS|[0-9]+ records)" "$OUT/icarus.log" | head -n 25

grep -qx PASS "$OUT/verilator.log" || status=1
grep -qx PASS "$OUT/icarus.log" || status=1
if [ $status -ne 0 ]; then
  echo "fec_dec unit test FAILED"
  exit 1
fi
echo "fec_dec unit test passed"
