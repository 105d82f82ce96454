# Eight-port TDM cell-fabric element

Production image of the fabric stage of a packet-optical shelf, on an
LFE5U-85F, speed grade 8, CABGA381. Eight links of two 500 Mb/s LVDS lanes
each come in and go out. Every 1.28 µs slot each input delivers one
128-byte cell with a comma-led header and RS(126,110) parity, and each
output sends the cell that the active page of a double-buffered 4,096-slot
calendar names. The element commits a new page on the first slot 0 where
the live links carry its epoch, and handles link and reference loss without
a host.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | line and cell format, FEC, loss rules, clocks, slot timing and latency, flip and forwarding, resets, model checking |
| doc/interface.rst | QSPI protocol, register map, counters, alarms, outcomes where requests meet |
| doc/pinout.rst | pin and bank plan, edge-clock resources |
| doc/units.rst | ports between the units |
| doc/design_review.rst | review findings with their fixes and the tests that cover them |
| doc/crossings.rst | clock crossings and I/O budgets |
| doc/clocks_resets.rst | clock sources and resources, resets and their order |
| doc/floorplan.rst | placement regions, their sizing and the placement check |
| runs/ | run records of the runs that decided something |

## Test command

```
make -j8 ci
```

This is what `.ci/run` calls after installing its packages. It lints the
RTL (Verilator `-Wall`, yosys elaboration, Icarus parse), checks the pin
plan, the flow settings and the selftests of the floorplan, crossing and
hold checks, runs the model tests, the five unit testbenches, the sby
proof of the framer's read addresses and the top-level testbench with a
32-slot calendar, synthesizes the whole design,
packs it for the device with nextpnr and the committed LPF, sizes the
floorplan regions on the netlist, runs the four-state power-up run in
Icarus, and runs the planted-bug check.

Outside CI:

| Command | What it runs |
|---|---|
| `make model` | both Murphi models with rumur (from apt), then their six planted faults |
| `make full` | whole-design synthesis, nextpnr on four seeds side by side, ecppack, report checks |
| `tb/top/run_release.sh` | the top-level scenarios that are too long for CI |
| `tb/top/run_full.sh` | full-length runs: 4,096-slot calendar, full training and lock wait, two wraps of full traffic |
| `make netlist` | the clean scenario on a netlist made with the flow's synthesis passes |
| `scripts/release.sh` | every release item in turn, with its log, status and wall time in build/release |
| `make coverage` | line coverage of the RTL over the top-level scenarios and the Verilator unit testbenches |
| `scripts/ooc/units.sh` | each unit placed and routed alone on three seeds, every clock checked against a target a third above its rate |
| `python3 scripts/flow/crossings.py build/flow/seed<N>/report.json --dump build/flow/seed<N>/crossing_dump.json` | routed crossing delays, path by path, against their bounds |
| `python3 scripts/flow/check_hold.py build/flow/seed<N>/pnr.log` | nextpnr's hold result of a routed run |
| `python3 scripts/flow/io_budget.py build/flow/seed<N>` | QSPI and reference budgets with the routed pin figures |

## Status

Release 1.1 is commit 1b577a0. Its release record is runs/release_1_1.rst.
The place-and-route figures come from full-size run 8 on commit 65b0250
(runs/full_run8.rst), a fresh clone through `make full`, which ended with
status 0. 65b0250 has the RTL, testbench, constraints and flow of 1b577a0,
and commits after 1b577a0 change documents and run records only. Run 7 on
cd9f058 (runs/full_run7.rst) closed the same flow with the earlier read
delay of 247 cycles.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on every seed of run 8 |
| Timing closure | met on all four seeds of run 8; committed seed 1: clk_sym 111.6, clk_dec 105.7, clk_link left 192.4 and right 185.9, clk_mgmt 92.7 MHz; the other seeds reach clk_sym 116.3 to 118.9 MHz |
| Hold | no hold violation on any seed of run 8; nextpnr's analysis covers paths within one clock only (doc/crossings.rst, Hold) |
| Floorplan | applied and pictured in run 8 (doc/floorplan.rst, runs/full_run8_placement.png); placement check passed on every seed, at most 14 tiles outside a region |
| Crossings | every clock pair and every listed crossing path within its bound on every seed of run 8; QSPI inputs 0.99 to 1.09 ns against 2.0 ns, `qspi_io` drivers 2.17 to 2.56 ns against 4.0 ns, slot-event strobe 1.15 to 1.35 ns against 9.5 ns |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 8, seed 1 (doc/crossings.rst, I/O budgets) |
| Latency | 6 whole slots on every input-output pair; sub-slot phase −9.7 to +1.0 ns over the CI set and −22.2 to +21.1 ns over the release scenarios, inside the testbench's ±25 ns window (doc/specification.rst, Latency) |
| Utilisation | 46,499 LUT4 and 1,828 CCU2C (53,309 TRELLIS_COMB, 64 %), 28,710 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC |
| Bitstream | 1,393,997 bytes from seed 1 of run 8 in 3 s (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 1b577a0; the fabric core's clk_sym, the closest, reaches 148.4 to 154.6 MHz against 133.4 |
| Line coverage | 98.3 % at the top level, 99.4 % with the unit testbenches, `make coverage` passed on 1b577a0 |
| Release scenarios | all 11 and their planted inputs pass on 1b577a0 |
| Full-length runs | clean, flip and link loss at 4,096 slots passed on 65b0250: 100.00 MB/s per output, 6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link |
| Netlist smoke test | passed on 65b0250 |
| Model tests | 82 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 189 s on 1b577a0) |
| CI | `make -j8 ci` passed in 607 s from a clean clone of 5d486d4 |

## Known issues

Each item below is open.

1. Timing is met with 11.6 % margin on clk_sym at worst, and the worst
   clk_sym path of every seed of run 8 starts at the transmitters'
   `tx_start`, which synthesis merged into one flop for all eight links, so
   it crosses the die to the far side's RS encoders (runs/full_run8.rst,
   Worst path).
2. nextpnr checks hold only within a clock domain and between clocks derived
   through logic, with zero skew on global nets, so no crossing is checked
   for hold by the tool (doc/crossings.rst, Hold).
3. The static placer leaves 73 to 82 of 82,194 constrained cells a few
   tiles outside their regions (at most 14 in run 8, against a limit of 16
   in the placement check). The heap placer does not place the design with
   regions at all.
4. A domain restart moves the output phase by up to one clk_dec period
   (20 ns). The release scenarios stay inside the ±25 ns window, but
   `capture_release` comes within 2.8 ns of its low end and `release_access`
   within 3.9 ns of its high end (tb/top/testbench.rst).
5. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
6. Receiver (about 1,400 LUT equivalents a link against 1,100) and decoder
   (2,696 against 2,600) are above the estimates, the transmitter below.
   The estimates are not targets and nothing was padded or cut.
7. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F,
   ODDRX2F and, for the netlist smoke test, DP16KD are our own. The IOLOGIC
   and edge-clock timing are not timed by nextpnr and rest on the
   arithmetic in doc/crossings.rst.
8. A QSPI read that completes after its transfer is returned to the next
   read of the same address, up to 164 µs later. After a board reset the
   counters read their old values until the first update sweep.
9. CI packs the design with nextpnr (`--pack-only`); the bitstream itself
   is written only by `make full`.
10. The full-length runs load all but 80 calendar entries of a page
    straight into the shadow RAMs, because a page over QSPI takes 189 ms;
    the flip run has one wrap under each page (tb/top/testbench.rst,
    Full-length runs).
11. A few lines stay uncovered at the top level (QSPI corners the host cannot
    produce, the framer's alignment time-out, races at a clk_dec reset);
    they are listed with reasons in tb/top/testbench.rst, Line coverage.
