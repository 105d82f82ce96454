`verilator_config
// shared constants, not every unit uses every one
lint_off -rule UNUSEDPARAM -file "*rtl/fabric_pkg.sv"
// exported for the latency arithmetic, read by the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/tx/link_tx.sv" -match "*LATENCY*"
// simulation models carry every pin and parameter of the real cells
lint_off -rule UNUSEDPARAM -file "*sim/prims/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/prims/*"
lint_off -rule ZERODLY -file "*sim/prims/*"
