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

Release 1.0 is commit 2aaee76. Its release record is runs/release_1_0.rst.
The place-and-route figures come from full-size run 3 on commit 451f8e1
(runs/full_run3.rst). The RTL, constraints and flow scripts of 451f8e1 and
2aaee76 are the same, and the CI synthesis of 2aaee76 gives the netlist of
run 3 byte for byte (sha256 3202ca74...). Commits after 2aaee76 change the
run records and documents, the crossing, I/O budget and seed summary
checks, and the build folder of the coverage run.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type in run 3 |
| Timing closure | not met: in run 3 seed 4 meets every clock (clk_sym 103.5, clk_dec 104.1, clk_link left 154.0 and right 163.8, clk_mgmt 89.8 MHz), the committed seed 1 misses clk_sym at 99.69 MHz, seeds 2 and 3 at 95.45 and 98.97 MHz |
| Hold | no hold violation on any seed of run 3; nextpnr's analysis covers paths within one clock only (doc/crossings.rst, Hold) |
| Floorplan | applied in runs 2 and 3 (doc/floorplan.rst); placement check passed on seeds 2 to 4 of run 3 and failed on seed 1 (one LUT 18 tiles outside) |
| Crossings | every clock pair within its bound in run 3, slot-event strobe 0.97 to 1.18 ns against 9.5 ns; the QSPI inputs miss their 2.0 ns bound (2.01 to 2.51 ns) |
| Utilisation | 46,233 LUT4 and 1,820 CCU2C (53,027 TRELLIS_COMB, 63 %), 28,565 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC |
| Bitstream | 1,389,352 bytes from seed 1 of run 3 in 7 s (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 2aaee76; the fabric core's clk_sym, the closest, reaches 150.4 to 150.9 MHz against 133.4 (runs/release_1_0.rst) |
| Model tests | 82 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 249 s on 2aaee76) |
| CI | `make -j8 ci` passed in 996 s from a clean clone of 2aaee76 |
| Release items | see runs/release_1_0.rst |

## Known issues

Each item below is open.

1. Timing closure is not met. Only one seed of four (seed 4 of run 3)
   meets every clock, and the committed seed 1 misses clk_sym by 0.3 %.
   Three of the four seeds end on link 0's framer through LUTs that
   synthesis shared with link 7's receiver, placed at the border of the
   two halves (runs/full_run3.rst). Run 4 mapped each receiver to LUTs on
   its own before flattening and raised the clk_sym estimate before routing
   by 4 to 17 MHz on every seed, but it was stopped before routing finished
   and its changes are not in the committed flow (runs/full_run4.rst).
2. The QSPI inputs reach their first flops 2.01 to 2.51 ns after the pins
   against the 2 ns that the register port budget leaves after the assumed
   input buffer, so the 3 ns pad-to-flop allocation and the 45 ns hold of
   the interface's pin table are missed by up to 0.51 ns (doc/crossings.rst,
   Register port). Run 4 placed the first flops under the pads but did not
   finish routing.
3. nextpnr checks hold only within a clock domain and between clocks derived
   through logic, with zero skew on global nets, so no crossing is checked
   for hold by the tool (doc/crossings.rst, Hold).
4. The static placer leaves about 100 of 81,842 constrained cells a few tiles
   outside their regions, and on seed 1 of run 3 one cell 18 tiles outside,
   which fails the placement check. The heap placer does not place the
   design with regions at all.
5. With the corrected DELAYF model every output leaves 6 whole slots plus 10
   to 21 ns after its input in the CI set, where the read delay was chosen
   for exactly 6 slots with the earlier model (doc/specification.rst,
   Latency). After repeated restarts the phase moves by up to one clk_dec
   period, and the release scenarios `release_access` (+27 ns) and
   `domain_resets` (+36.8 ns) fail the testbench's ±25 ns window.
6. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
7. Receiver (about 1,400 LUT equivalents a link against 1,100) and decoder
   (2,696 against 2,600) are above the estimates, the transmitter below.
   The estimates are not targets and nothing was padded or cut.
8. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F,
   ODDRX2F and, for the netlist smoke test, DP16KD are our own. The IOLOGIC
   and edge-clock timing are not timed by nextpnr and rest on the
   arithmetic in doc/crossings.rst.
9. A QSPI read that completes after its transfer is returned to the next
   read of the same address, up to 164 µs later. After a board reset the
   counters read their old values until the first update sweep.
10. CI packs the design with nextpnr (`--pack-only`); the bitstream itself
    is written only by `make full`.
11. The full-length runs load all but 80 calendar entries of a page
    straight into the shadow RAMs, because a page over QSPI takes 189 ms;
    the flip run has one wrap under each page (tb/top/testbench.rst,
    Full-length runs).
12. A few lines stay uncovered at the top level (QSPI corners the host cannot
    produce, the framer's alignment time-out, races at a clk_dec reset);
    they are listed with reasons in tb/top/testbench.rst, Line coverage.
    `make coverage` exits nonzero while `release_access` and
    `domain_resets` fail, because failing runs are left out of the merge.
