#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
mkdir -p build/flow

CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l build/flow/synth.log -p "read_slang --empty-blackboxes $CELLS -f rtl/files.f --top fabric_top; \
  synth_ecp5 -nowidelut -top fabric_top -json build/flow/fabric_top.json; \
  tee -o build/flow/synth_stat.txt stat"
