#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
mkdir -p build/flow

# The netlist is reused when the RTL, this script and the tools are the same
# as for the last synthesis, compared by content.
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
INPUTS=$( (cat rtl/files.f $(cat rtl/files.f) scripts/flow/synth.sh; yosys -V) | sha256sum | cut -d' ' -f1)
if [ -s build/flow/fabric_top.json ] && [ "$(cat build/flow/synth.inputs 2>/dev/null)" = "$INPUTS" ]; then
  echo "synthesis up to date ($INPUTS)"
  exit 0
fi
rm -f build/flow/synth.inputs

# Each receiver is mapped to LUTs on its own and flattened afterwards.
# Mapped together, the framers of links on opposite sides shared LUTs, which
# the placer could not put next to both.
TMPDIR=/tmp yosys -q -l build/flow/synth.log -p "read_slang --best-effort-hierarchy --empty-blackboxes $CELLS -f rtl/files.f --top fabric_top; \
  hierarchy -top fabric_top; setattr -mod -set keep_hierarchy 1 link_rx*; \
  synth_ecp5 -nowidelut -top fabric_top; \
  setattr -mod -unset keep_hierarchy link_rx*; flatten -noscopeinfo; opt_clean -purge; \
  write_json build/flow/fabric_top.json; \
  tee -o build/flow/synth_stat.txt stat"
echo "$INPUTS" > build/flow/synth.inputs
sha256sum build/flow/fabric_top.json
