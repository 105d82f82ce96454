#!/bin/sh
# Usage: formal/rx_frame/run.sh
# Proves the framer's registered read addresses, then that the proof fails on
# a copy whose delay load ignores a stopped ring.
cd "$(dirname "$0")/../.." || exit 1

for tool in sby yosys yices-smt2; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

OUT=$(pwd)/build/formal/rx_frame
rm -rf "$OUT"
mkdir -p "$OUT/plant"
status=0

# sby takes the source paths relative to the directory it runs in
(cd formal/rx_frame && timeout 600 sby -f -d "$OUT/proof" read_address.sby) > "$OUT/proof.log" 2>&1
if grep -q "DONE (PASS" "$OUT/proof.log"; then
  echo "ok      read addresses proved by k-induction"
else
  echo "FAILED  read address proof, see $OUT/proof.log"
  status=1
fi

# PLANTED FAULT
sed "s/assign load_delays  = ring_running \&\& /assign load_delays  = /" rtl/rx/rx_frame.sv > "$OUT/plant/rx_frame.sv"
if cmp -s rtl/rx/rx_frame.sv "$OUT/plant/rx_frame.sv"; then
  echo "FAILED  planted fault not applied"
  status=1
fi
sed "s|../../rtl/rx/rx_frame.sv|rx_frame.sv|" formal/rx_frame/read_address.sby > "$OUT/plant/read_address.sby"
(cd "$OUT/plant" && timeout 600 sby -f -d "$OUT/plant/proof" read_address.sby) > "$OUT/plant.log" 2>&1
if grep -q "DONE (FAIL" "$OUT/plant.log" && grep -q "counterexample trace \[basecase\]" "$OUT/plant.log"; then
  echo "ok      planted delay load fails the proof with a trace from reset"
else
  echo "FAILED  planted delay load was not caught, see $OUT/plant.log"
  status=1
fi

exit $status
