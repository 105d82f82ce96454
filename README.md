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
hold checks, runs the model tests, the five unit testbenches and the
top-level testbench with a 32-slot calendar, synthesizes the whole design,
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
| `make netlist` | the clean scenario on the netlist of the CI synthesis flow |
| `scripts/release.sh` | every release item in turn, with its log, status and wall time in build/release |
| `make coverage` | line coverage of the RTL over the top-level scenarios and the Verilator unit testbenches |
| `scripts/ooc/units.sh` | each unit placed and routed alone on three seeds, every clock checked against a target a third above its rate |
| `python3 scripts/flow/crossings.py build/flow/seed<N>/report.json --dump build/flow/seed<N>/crossing_dump.json` | routed crossing delays, path by path, against their bounds |
| `python3 scripts/flow/check_hold.py build/flow/seed<N>/pnr.log` | nextpnr's hold result of a routed run |
| `python3 scripts/flow/io_budget.py build/flow/seed<N>` | QSPI and reference budgets with the routed pin figures |

## Status

The place-and-route figures come from full-size run 7 on commit cd9f058
(runs/full_run7.rst), a fresh clone through `make full`, which ended with
status 0. Commits after cd9f058 change documents and run records only.
Release 1.0 (commit 2aaee76, runs/release_1_0.rst) is the last full release
record. Since then the RTL has changed only in the framer, whose delay-line
read addresses are now registered a cycle ahead and proven by k-induction to
equal the old addresses in every cycle (rtl/rx/link_rx.rst), and the flow in
synthesis (each receiver mapped on its own) and in the floorplan rules.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on every seed of run 7 |
| Timing closure | met on all four seeds of run 7; committed seed 1: clk_sym 123.6, clk_dec 103.2, clk_link left 192.5 and right 177.6, clk_mgmt 94.0 MHz; worst seed 3: clk_sym 109.0 MHz |
| Hold | no hold violation on any seed of run 7; nextpnr's analysis covers paths within one clock only (doc/crossings.rst, Hold) |
| Floorplan | applied and pictured in run 7 (doc/floorplan.rst, runs/full_run7_placement.png); placement check passed on every seed, at most 13 tiles outside a region |
| Crossings | every clock pair and every listed crossing path within its bound on every seed of run 7; QSPI inputs 1.05 to 1.08 ns against 2.0 ns, `qspi_io` drivers 2.16 to 2.38 ns against 4.0 ns, slot-event strobe 0.94 to 1.13 ns against 9.5 ns |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 7, seed 1 (doc/crossings.rst, I/O budgets) |
| Utilisation | 46,298 LUT4 and 1,820 CCU2C (53,092 TRELLIS_COMB, 63 %), 28,689 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC |
| Bitstream | 1,390,701 bytes from seed 1 of run 7 in 6 s (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 2aaee76 (runs/release_1_0.rst); the receiver of b3b3837 reaches 160.2 to 173.0 MHz on clk_sym against 133.4 (runs/ooc_units.rst) |
| Model tests | 82 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 249 s on 2aaee76) |
| CI | `make -j8 ci` passed in 622 s from a clean clone of cd9f058 |
| Release scenarios | on cd9f058 the same two scenarios fail with the same figures as on 2aaee76 (known issue 4) |
| Netlist smoke test | passed on cd9f058 in 2,603 s, on a netlist synthesized with the flow's passes (`scripts/flow/synth.ys`) |
| Other release items | see runs/release_1_0.rst |

## Known issues

Each item below is open.

1. Timing is met with 9 % margin on clk_sym at worst, and the worst path of
   three seeds of run 7 starts at the transmitters' `tx_start`, which
   synthesis merged into one flop for all eight links, so it crosses the
   die to the far side's RS encoders (runs/full_run7.rst, Worst path).
2. nextpnr checks hold only within a clock domain and between clocks derived
   through logic, with zero skew on global nets, so no crossing is checked
   for hold by the tool (doc/crossings.rst, Hold).
3. The static placer leaves 63 to 79 of 82,136 constrained cells a few
   tiles outside their regions (at most 13 in run 7, against a limit of 16
   in the placement check). The heap placer does not place the design with
   regions at all.
4. With the corrected DELAYF model every output leaves 6 whole slots plus 10
   to 21 ns after its input in the CI set, where the read delay was chosen
   for exactly 6 slots with the earlier model (doc/specification.rst,
   Latency). After repeated restarts the phase moves by up to one clk_dec
   period, and the release scenarios `release_access` (+27 ns) and
   `domain_resets` (+36.8 ns) fail the testbench's ±25 ns window.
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
    `make coverage` exits nonzero while `release_access` and
    `domain_resets` fail, because failing runs are left out of the merge.
