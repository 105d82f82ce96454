`verilator_config
// Shared constants that other units use.
lint_off -rule UNUSEDPARAM -file "*fabric_pkg.sv"
// LATENCY is read by the units that place the transmit start.
lint_off -rule UNUSEDPARAM -file "*link_tx.sv" -match "*'LATENCY'"
// The primitive models keep every parameter of the silicon cell.
lint_off -rule UNUSEDPARAM -file "*sim/prims/*"
// Inputs that the models leave out (dynamic phase, clock enables, feedback pin).
lint_off -rule UNUSEDSIGNAL -file "*sim/prims/*"
// The PLL model waits a computed time that is checked to be positive first.
lint_off -rule ZERODLY -file "*sim/prims/EHXPLLL.v"
