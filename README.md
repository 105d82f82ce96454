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
32-slot calendar (each scenario ending with a read-out of all 128 pair
counters against the model), synthesizes the whole design,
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

Release 1.2 is commit affb7c1. Its release record is runs/release_1_2.rst.
It adds a cell counter and a discard counter for each of the 64
input-output pairs (doc/specification.rst, Pair counters; doc/interface.rst)
and one `tx_start` flop per link. The place-and-route figures come from
full-size run 12 on commit affb7c1 (runs/full_run12.rst), a fresh clone
through `make full`, which ended with status 0. Two earlier runs
of the same netlist did not close: in run 10 on 010fb75
(runs/full_run10.rst) seed 2 never finished placement, because the QSPI
flip-flop box lay inside other regions (design review, L1), and in run 11
on fa614f5 (runs/full_run11.rst) seeds 2 and 4 failed the placement check,
which the flow summary then did not read. The simulation items of the
release ran on 010fb75 and b5b2310, whose RTL and testbench are those of
affb7c1; the commits after them change the floorplan hook, its plan, the
flow scripts and documents.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on every seed of run 12 |
| Timing closure | met on all four seeds of run 12 with no relaxing option; committed seed 1: clk_sym 129.5, clk_dec 103.3, clk_link left 183.7 and right 210.6, clk_mgmt 92.9 MHz; the other seeds reach clk_sym 125.2 to 130.4 MHz (25.2 % margin at worst, 11.6 % in run 8); the worst clk_sym paths stay inside the core or one transmitter |
| Hold | no hold violation on any seed of run 12; nextpnr's analysis covers paths within one clock only (doc/crossings.rst, Hold) |
| Floorplan | applied and pictured in run 12 (doc/floorplan.rst, runs/full_run12_placement.png); placement check passed on every seed, 69 to 91 cells outside their region, at most 5 tiles |
| Crossings | every clock pair and every listed crossing path within its bound on every seed of run 12; QSPI inputs 1.05 ns against 2.0 ns, `qspi_io` drivers 2.18 to 2.36 ns against 4.0 ns, slot-event strobe 0.78 to 1.13 ns against 9.5 ns |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 12, seed 1, 0.955 ns at least (`io_budget.py`; doc/crossings.rst, I/O budgets, gives the figures of run 8) |
| Latency | 6 whole slots on every input-output pair; sub-slot phase −10.5 to +1.1 ns over the CI set and −5.2 to +20.8 ns over the release scenarios, inside the testbench's ±25 ns window (release run on 010fb75; doc/specification.rst, Latency) |
| Utilisation | 46,926 LUT4 and 1,848 CCU2C (53,812 TRELLIS_COMB, 64 %), 29,112 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC (runs 10 to 12, one netlist); the pair counters cost 381 LUT4 and 242 FF in management and no block RAM (units out of context, runs/ooc_units.rst) |
| Bitstream | 1,401,561 bytes from seed 1 of run 12 in 2 s (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 010fb75; the fabric core's clk_sym, the closest, reaches 144.0 to 151.6 MHz against 133.4, management's clk_dec 101.3 to 115.7 MHz against 67 |
| Pair counters | all 128 read over QSPI and compared with the model at the end of every CI, release and full-length scenario (31 top-level scenarios, 3 full-length runs) and in the netlist run, on 010fb75 |
| Line coverage | 98.5 % at the top level, 99.4 % with the unit testbenches, `make coverage` passed on b5b2310 (116 lines excluded with reasons) |
| Release scenarios | all 15 and their 10 planted inputs pass on 010fb75, with the 11 CI scenarios and their planted fault |
| Full-length runs | clean, flip and link loss at 4,096 slots passed on 010fb75: 100.00 MB/s per output, 6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link, all 128 pair counters within the model's range after two wraps |
| Netlist smoke test | passed on 010fb75, its planted fault caught on the same netlist |
| Planted bugs | the CI set (5 of 5) caught on affb7c1; M016 and M017 in the pair-counter RTL caught on 010fb75 |
| Model tests | 110 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 146 s on 010fb75) |
| CI | `make -j8 ci` passed in 689 s from a clean clone of affb7c1 |

## Known issues

Each item below is open.

1. nextpnr checks hold only within a clock domain and between clocks derived
   through logic, with zero skew on global nets, so no crossing is checked
   for hold by the tool (doc/crossings.rst, Hold).
2. The static placer leaves 69 to 91 of 83,112 constrained cells a few tiles
   outside their regions in run 12, against a limit of 16 tiles in the
   placement check. The heap placer does not place the design with regions
   at all. The static placer's legaliser has no way out for a cell that no
   bel in its region can take; the floorplan avoids the one case seen
   (design review, L1), but a plan change that makes such a cell again
   would show as a seed that never finishes placement and is stopped by the
   flow's time-out of 9,000 s.
3. A domain restart moves the output phase by up to one clk_dec period
   (20 ns). The release scenarios stay inside the ±25 ns window, but
   capture_release and pair_resets come within 4.2 ns of its high end
   (tb/top/testbench.rst).
4. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
5. Receiver (about 1,400 LUT equivalents a link against 1,100) and decoder
   (2,696 against 2,600) are above the estimates, the transmitter below.
   The estimates are not targets and nothing was padded or cut.
6. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F,
   ODDRX2F and, for the netlist smoke test, DP16KD are our own. The IOLOGIC
   and edge-clock timing are not timed by nextpnr and rest on the
   arithmetic in doc/crossings.rst.
7. A QSPI read that completes after its transfer is returned to the next
   read of the same address, up to 164 µs later.
8. CI packs the design with nextpnr (`--pack-only`); the bitstream itself
   is written only by `make full`.
9. The full-length runs load all but 80 calendar entries of a page
   straight into the shadow RAMs, because a page over QSPI takes 189 ms;
   the flip run has one wrap under each page (tb/top/testbench.rst,
   Full-length runs).
10. A few lines stay uncovered at the top level (QSPI corners the host
    cannot produce, the framer's alignment time-out, races at a clk_dec
    reset, a calendar parity error); they are listed with reasons in
    tb/top/testbench.rst, Line coverage. One line of the pair-counter RTL
    is reached by no test at all: a host read served while the board clear
    after a board reset is still pending, which must return 0.
11. The unsynchronized idle flag of a link is taken when its idle cell
    arrives, not for the slot it would belong to, so up to 3 slots around
    the end or start of a run of unsynchronized idle cells can count a
    discard that did not happen or miss one that did (design review, P8).
12. Every K30.7 fill counts as a cut cell, so a loss in the last cycles of a
    slot counts a discard for a cell that the next stage corrects and
    receives whole (design review, P9).
13. A pair update still pending when clk_dec goes into reset is dropped, so
    that slot's cell or discard is not counted (doc/interface.rst).
14. The top-level comparison accepts a range for a pair counter where the
    model cannot fix the outcome: up to three values for a read during
    traffic, and up to one wrap's worth of cells (10 to 24 counts) on the
    counters fed by a link that rejoins at an uncertain wrap in loss,
    loss_phase, release_access, capture_release and pair_loss. The discard
    counters stay exact there (tb/top/testbench.rst, Pair counter results).
15. In the netlist of runs 10 and 11, 455 flip-flops carry the names of
    link 6's transmitter against 313 to 340 for each other link, because
    synthesis names a flip-flop after a net, and after flattening some of
    those nets belong to link 6. The floorplan places a flip-flop by its
    name, so a flip-flop of another link among them would sit in the right
    half. No worst path of runs 10 to 12 shows such a crossing, but the
    names were not traced back to their links.
16. `make -j8 ci` takes 9 to 20 minutes with the pair read-out in every
    top-level scenario, depending on the machine's load.
