#!/bin/sh
# Usage: scripts/lint.sh
# Verilator lint of the whole chip with every warning enabled, then an
# elaboration by yosys read_slang and a parse by Icarus.
set -eu
cd "$(dirname "$0")/.."
mkdir -p build/lint

verilator --lint-only -Wall --timescale 1ns/1ps --top-module fabric_top \
  scripts/lint.vlt $(cat rtl/files.f) sim/prims/*.v

CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l build/lint/elab.log -p "read_slang --empty-blackboxes $CELLS -f rtl/files.f --top fabric_top; hierarchy -check -top fabric_top"

# Icarus notes every constant select in an always_comb block; those notes are
# filtered, anything else is shown and an error stops the script.
iverilog -g2012 -o build/lint/fabric_top.vvp -s fabric_top $(cat rtl/files.f) sim/prims/*.v \
  > build/lint/iverilog.log 2>&1 || { cat build/lint/iverilog.log; exit 1; }
grep -v "sorry: constant selects in always_\* processes" build/lint/iverilog.log || true
echo "lint: clean"
