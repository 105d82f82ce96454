#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
mkdir -p build/flow

# The netlist is reused when the RTL, this script and the tools are the same
# as for the last synthesis, compared by content.
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
INPUTS=$( (cat rtl/files.f $(cat rtl/files.f) scripts/flow/synth.sh scripts/flow/synth.ys; yosys -V) | sha256sum | cut -d' ' -f1)
if [ -s build/flow/fabric_top.json ] && [ "$(cat build/flow/synth.inputs 2>/dev/null)" = "$INPUTS" ]; then
  echo "synthesis up to date ($INPUTS)"
  exit 0
fi
rm -f build/flow/synth.inputs

TMPDIR=/tmp yosys -q -l build/flow/synth.log -p "read_slang --best-effort-hierarchy --empty-blackboxes $CELLS -f rtl/files.f --top fabric_top; \
  script scripts/flow/synth.ys; \
  write_json build/flow/fabric_top.json; \
  tee -o build/flow/synth_stat.txt stat"
echo "$INPUTS" > build/flow/synth.inputs
sha256sum build/flow/fabric_top.json
