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
plan and the flow settings, runs the model tests, the five unit
testbenches and the top-level testbench with a 32-slot calendar,
synthesizes the whole design, packs it for the device with nextpnr and the
committed LPF, and runs the planted-bug check.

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

The implementation figures come from full-size run 1 on commit 494d4b8
(runs/full_run1.rst). Commits since then changed the fabric core and the
dec_phase sampler and were not taken through place and route again.
Simulation and check results come from `make -j8 ci` on commit 73591f0,
after which only documents and the run record changed.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, proven by the probe on four seeds and by full-size run 1, frozen at commit f3e0615 |
| Full-size place and route | completed on seeds 3 and 1, both meeting every clock; seed 3: clk_sym 112.4, clk_dec 96.0, clk_link left 136.4 and right 169.4, clk_mgmt 85.5 MHz; seed 1: 106.2, 95.6, 149.9, 174.9, 80.1 MHz |
| Utilisation | 51,845 LUT4 (61 %), 28,526 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC |
| Edge clocks | both sides on dedicated ECLKSYNCB, ECLK and CLKDIVF resources (R7) |
| FEC decoder alone | 117 MHz out of context against 67 MHz, 2,696 LUT4 and 2 DP16KD (runs/fec_ooc.rst) |
| Model tests | 80 tests pass |
| Murphi models | both clean (367,262 and 6,809,731 states, about 2.5 minutes); six planted faults caught |
| Unit testbenches | receiver, decoder, transmitter, core and management pass |
| Top-level testbench | CI set passes: clean, in-bound errors, flip at skew, exact latency, loss at slot phases, clk_dec reset, reference loss, clk_sym reset while armed, errors beyond the bound with counters; planted fault caught |
| Planted-bug check | five CI rows caught, one in the LPF and one in the flow settings |
| CI | `.ci/run` passed in 15 min 42 s from a clean clone of commit 73591f0 with an empty HOME; later commits change only documents and the run record |

## Known issues

Each item below is open.

1. Closure is shown only for commit 494d4b8. Seeds 3 and 1 of run 1 met
   every clock, seed 2 had not finished routing and no four-seed report
   exists yet. The fabric core and dec_phase have changed since and were
   not routed again. clk_sym has 6 % margin on seed 1, and the left link
   reset, routed from the management block across the die to the IOLOGIC,
   is the worst clk_link path (runs/full_run1.rst).
2. nextpnr checks hold only within a clock domain and between clocks derived
   through logic, with zero skew on global nets (doc/crossings.rst, Hold).
   No crossing is checked for hold.
3. No floorplan constraint is applied yet. In run 1 the placer spread each
   side's links over the whole die instead of keeping them in their third
   (runs/full_run1_placement.png).
4. The slot-event strobe and the arm echo were fixed after full-size run 1
   and are covered only in simulation (core unit testbench, top-level
   `flip_echo`). The routed check of the strobe exists but has not yet run
   on a full-size design.
5. The crossing check now holds every crossing path to its bound, the QSPI
   pins included, but it needs the detailed timing report and the crossing
   dump, which no full-size run has produced yet.
6. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
7. After a re-acquisition the output phase is kept only to within one
   clk_dec period (up to 22 ns seen), because arrival events are counted
   in clk_dec steps. The latency in whole slots is unchanged.
8. Receiver (about 1,400 LUT equivalents a link against 1,100) and decoder
   (2,696 against 2,600) are above the estimates, the transmitter below.
   The estimates are not targets and nothing was padded or cut.
9. Release items not yet run: the smoke test on the synthesized netlist, a four-state Icarus run of the whole
   chip after reset (only the management block has one), and full-length
   Verilator runs at the full 4,096-slot calendar.
10. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F
    and ODDRX2F are our own. The IOLOGIC and edge-clock timing are not
    timed by nextpnr and rest on the arithmetic in doc/crossings.rst.
11. A QSPI read that completes after its transfer is returned to the next
    read of the same address, up to 164 µs later. After a board reset the
    counters read their old values until the first update sweep.
12. CI packs the design with nextpnr (`--pack-only`); the bitstream itself
    is written only by `make full`.
13. The pipeline section of the specification is an earlier copy. It lacks
    the input codes taking the timer state of the decision cycle and the
    dropping of cell events in flight at a clk_dec reset, both of which the
    RTL and the core unit testbench have.
