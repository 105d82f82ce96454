#!/usr/bin/env bash
# Usage: tb/fourstate/run.sh [PLANT]
# PLANT 1 keeps the ALARM register at its power-up value through reset, PLANT 2
# does the same to the running disparity of every 8b/10b encoder. Both must fail.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
PLANT=${1:-0}
BUILD=${FOURSTATE_BUILD:-build/fourstate}
[[ $BUILD = /* ]] || BUILD=$ROOT/$BUILD
NAME=clean
[ "$PLANT" != 0 ] && NAME=plant$PLANT
OUT=$BUILD/$NAME
mkdir -p "$OUT"
rm -f "$OUT/sim.log"

for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# STIMULUS
python3 "$ROOT/tb/fourstate/gen_stimulus.py" --out "$OUT" > "$OUT/gen.log" 2>&1 \
  || { cat "$OUT/gen.log"; echo "FAIL: stimulus generator"; exit 1; }

# PLANTED FAULTS
SOURCES=$(sed "s|^|$ROOT/|" "$ROOT/rtl/files.f")
plant() {
  local file=$1 pattern=$2 replacement=$3
  cp "$ROOT/$file" "$OUT/$(basename "$file")"
  sed -i "s/$pattern/$replacement/" "$OUT/$(basename "$file")"
  if cmp -s "$ROOT/$file" "$OUT/$(basename "$file")"; then
    echo "FAIL: plant $PLANT no longer matches $file"
    exit 1
  fi
  SOURCES=$(echo "$SOURCES" | sed "s|^$ROOT/$file\$|$OUT/$(basename "$file")|")
}
case $PLANT in
  0) ;;
  1) plant rtl/mgmt/mgmt_regs.sv "alarm        <= '0;" "alarm        <= alarm;" ;;
  2) plant rtl/tx/enc_8b10b.sv "rd_positive <= 1'b0;" "rd_positive <= rd_positive;" ;;
  *) echo "FAIL: no plant $PLANT"; exit 1 ;;
esac

# BUILD
# The testbench comes first so that its timescale also applies to the RTL.
# Icarus notes every constant select in an always_comb block, which is harmless.
iverilog -g2012 -o "$OUT/tb_fourstate.vvp" -s tb_fourstate "$ROOT/tb/fourstate/tb_fourstate.sv" \
  $SOURCES "$ROOT"/sim/prims/*.v > "$OUT/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$OUT/build.log" | head -20; echo "FAIL: iverilog build"; exit 1; }

# RUN
start=$(date +%s)
(cd "$OUT" && timeout 3600 vvp -n tb_fourstate.vvp > sim.log 2>&1)
status=$?
grep -E "^(FAIL|PASS|reset ends|both PLLs|link, clk_sym|every link|slot timer|host:|pins checked)" \
  "$OUT/sim.log" | head -40
echo "simulation took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (see $OUT/sim.log)"
  exit 1
fi
if grep -q "^FAIL" "$OUT/sim.log" || ! grep -q "^PASS" "$OUT/sim.log"; then
  echo "FAIL: four-state run $NAME (see $OUT/sim.log)"
  exit 1
fi
echo "PASS: four-state run $NAME"
