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
32-slot calendar (the cell scenarios each ending with a read-out of all 128
pair counters against the model, eight lane diagnostics scenarios and seven
calendar edit scenarios, each of the last two groups with planted copies,
the tap upset and kept pair update scenarios with planted copies, and two
random soak seeds of about 3 ms with a planted copy of the first),
synthesizes the whole design,
packs it for the device with nextpnr and the committed LPF, sizes the
floorplan regions on the netlist, runs the four-state power-up run in
Icarus, and runs the planted-bug check.

Outside CI:

| Command | What it runs |
|---|---|
| `make model` | both Murphi models with rumur (from apt), then their six planted faults |
| `make full` | whole-design synthesis, nextpnr on four seeds side by side, ecppack, report checks |
| `tb/top/run_release.sh` | the CI set and the top-level scenarios that are too long for CI |
| `make soak` | 24 random soak seeds of 5 ms side by side and every committed soak case, with the crosses that no seed reached (tb/top/testbench.rst, Random soak) |
| `make soak-mutants` | the planted-bug rows of the core and management, each against soak seeds until one fails |
| `tb/top/run_full.sh` | full-length runs: 4,096-slot calendar, full training and lock wait, two wraps of full traffic |
| `make netlist` | the clean scenario on a netlist made with the flow's synthesis passes |
| `scripts/release.sh` | every release item in turn, with its log, status and wall time in build/release |
| `make coverage` | line coverage of the RTL over the top-level scenarios and the Verilator unit testbenches |
| `scripts/ooc/units.sh` | each unit placed and routed alone on three seeds, every clock checked against a target a third above its rate |
| `python3 scripts/flow/crossings.py build/flow/seed<N>/report.json --dump build/flow/seed<N>/crossing_dump.json` | routed crossing delays, path by path, against their bounds |
| `python3 scripts/flow/check_hold.py build/flow/seed<N>/pnr.log` | nextpnr's hold result of a routed run |
| `python3 scripts/flow/io_budget.py build/flow/seed<N>` | QSPI and reference budgets with the routed pin figures |

## Status

Release 1.4 is commit 578a3e8. Its release record is runs/release_1_4.rst.
It adds calendar edits for restoration with no new pin: a page copy from
the active into the shadow page in clk_mgmt with its parity figures, QSPI
burst write and burst read commands, a packed shadow window of two entries
a word, and a LAST_STATUS burst record with a reset bit (doc/interface.rst,
Burst transfers and Calendar edits). It also fixes the loss after a short
receive test mode, makes the lane window report the tap each line holds,
trims the lane diagnostics, moves the transmitter's 8b/10b form ahead of
its stage-2 register, and gives each calendar output's block RAMs fixed
sites in one RAM row (doc/floorplan.rst, Calendar RAM sites). VERSION reads
0x00010400. The place-and-route figures come from full-size run 16 on
578a3e8 (runs/full_run16.rst), and every item ran on 578a3e8 from a clean
clone. The commits after it change documents, run records and the shared
steps of the core and transmitter unit testbenches.

Main has moved on from release 1.4 towards release 1.5, and no full-size
run or release item has been made on it yet. The figures below are those of
release 1.4 unless a line says otherwise. Since release 1.4:

* A measured arrival offset later than 237 cycles drops the timer and
  invalidates every stored offset, so a link whose delay changed while
  every link was down rejoins with no host command (doc/specification.rst,
  Acquisition). The acquisition choice no longer waits for `dec_ok`, and
  the core alone reaches 147.9 to 166.1 MHz on clk_sym against 138.1 to
  153.4 on three seeds out of context.
* After a clk_link reset or a reference outage only lanes that train again
  are loaded with LOADN, and suspended lanes return to their host or kept
  tap (doc/specification.rst, Taps through resets).
* A pair update pending at a clk_dec reset is kept and written by the first
  sweep after the release (doc/interface.rst, Pair updates at a clk_dec
  reset).
* The transmitter's RS encoder, code form and stage-2 register sit in
  regions of their own beside the pins behind a hop register. A trial of
  seeds 1 and 4 reached clk_sym 116.1 and 121.9 MHz with every check passed
  (runs/full_trial_tx.rst).
* The random soak draws a program from a seed and runs it through the
  ordinary scenario path, with delay changes, landing probes and outcomes
  held per disturbance (tb/top/testbench.rst, Random soak). The stale
  offset scenarios were written from the rule before the fix and failed on
  36d9000.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on all four seeds of run 16 |
| Timing closure | met on all four seeds of run 16 with no relaxing option; committed seed 1: clk_sym 113.8, clk_dec 87.3, clk_link left 156.1 and right 160.9, clk_mgmt 87.6 MHz; seeds 2 to 4 reach clk_sym 109.9, 117.2 and 118.0 MHz; every seed routed in 49 to 52 min |
| Hold | no hold violation within each clock on all four seeds of run 16 (nextpnr); every listed crossing path's shortest delay above its hold bound on every seed, with routed delays scaled by an assumed fast-corner factor of 0.5 (doc/crossings.rst, Shortest delays) |
| Floorplan | applied and pictured in run 16 (doc/floorplan.rst, runs/full_run16_placement.png), with the 64 calendar RAMs on fixed sites; placement check passed on all four seeds (30 to 56 cells outside their region, at most 9, 6, 7 and 6 tiles) |
| Crossings | every clock pair and every listed crossing path within its setup and hold bounds on all four seeds of run 16; QSPI inputs 0.923 ns against 2.0 ns, `qspi_io` drivers 2.344 ns against 4.0 ns, slot-event strobe 1.147 ns against 9.5 ns (seed 1) |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 16, seed 1, 1.077 ns at least (`io_budget.py`; doc/crossings.rst, I/O budgets) |
| Latency | 6 whole slots on every input-output pair, checked in every CI, release and full-length scenario; 7,675.1 to 7,677.7 ns in the full-length runs on 578a3e8, 2.3 to 4.9 ns under 6 slots (doc/specification.rst, Latency) |
| Utilisation | 52,933 LUT4 and 2,840 CCU2C (62,179 TRELLIS_COMB, 74 %), 35,734 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC (run 16); the lane diagnostics now cost 5,671 LUT4 and 6,145 FF, the page copy 596 LUT4 and the bursts 195 LUT4, no new block RAM (runs/ooc_units.rst) |
| Bitstream | 1,519,792 bytes from seed 1 of run 16 in 2 s, USERCODE 0x578a3e80 (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 578a3e8; management's clk_mgmt 91.2 to 99.5 MHz and the core's 117.8 to 122.0 MHz against 33.4, the core's clk_sym, the closest, 138.1 to 153.4 MHz against 133.4 (runs/ooc_units.rst, Calendar edits) |
| Calendar edits | seven CI scenarios with planted copies, from the model: a copy checked entry by entry with a planted corrupt word carried, counted, located and rewritten before a flip with no parity alarm (E3), a copy and burst edit committing under traffic with every cell and all 128 pair counters checked, a page by burst and read back, a cut word, burst reads ending on each window's last word reading clean (E2), every refusal, the board, soft, clk_sym and reference-loss resets in a copy and in a page write and a copy and bursts in the first clk_mgmt cycle after each (E1, E4) |
| Port time at the top level | copy 178.7 µs (limit 1 ms), edit of 512 scattered one-word bursts with LAST_STATUS read and arm 2.96 ms (limit 5 ms), whole page by one packed burst 43.78 ms (limit 50 ms) and its burst read-back, at the testbench's 2.994 MHz SCLK; the model gives 178.4 µs, 2.96 ms and 43.69 ms at 3 MHz |
| Lane diagnostics | eight CI scenarios and two release forms, each with a planted copy that fails, now with receive test modes of 1 to 12 cycles followed by a loss (rx_short) and the tap read-back through clk_link and clk_sym resets (tap_readback) |
| Pair counters | all 128 read over QSPI and compared with the model at the end of the cell scenarios, cal_edit, rx_short, test_entry and the full-length runs |
| Line coverage | 98.3 % at the top level (all 49 top-level scenarios passed and merged, the copy and burst RTL included: core 100 %, management 96.4 %), 99.4 % with the 22 Verilator unit testbench runs, 94.5 % without the 117 excluded lines; `make coverage` passed on 578a3e8 in 4,179 s |
| Release scenarios | all 18 and their 13 planted inputs pass on 578a3e8, with the 26 CI scenarios, their 15 planted copies and the planted cell fault (4,960 s), among them cal_page_release |
| Full-length runs | clean, flip and link loss at 4,096 slots passed on 578a3e8 (4,173 s): 100.00 MB/s per output, 6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link, latency 7,675.1 to 7,677.7 ns, all 128 pair counters within the model's range after two wraps; the flip run's second page loaded by a copy and 512 scattered one-word bursts over QSPI |
| Netlist smoke test | passed on 578a3e8 in 2,301 s, its planted fault caught on the same netlist |
| Planted bugs | the CI set (5 of 5) caught; the new rows M024 (copy count), M025 (copy refusal), M026 (burst record) and M027 (burst read status) caught on 578a3e8 in 605 s; row M020 left the table with its line, an update of the decided cut that no port or counter could show; rows M028 to M033 in the stale offset check, the tap reload and the kept pair update all caught on 8328679 in 588 s, M031 (a reloaded lane keeps its count) having passed the receiver unit testbench on 9398140 |
| Model tests | 191 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 138 s) |
| CI | `make -j8 ci` passed in 889 s from a clean clone of 3e90dc0 on an otherwise idle machine, within the 20 minutes aimed for, and in 3,342 s on 578a3e8 beside the other release items; 3e90dc0 adds to 578a3e8 only documents and the shared copy steps of the core unit testbench |

## Known issues

Each item below is open.

1. nextpnr checks hold only within a clock domain, with zero skew on global
   nets. The routed crossing check bounds the shortest delay of every listed
   crossing path, but from nextpnr's single timing model, with its routed
   delays scaled by an assumed fast-corner factor of 0.5 and its minimum
   cell delays unscaled. Every mechanism's hold bound is 0 ns or below, so a
   race on an unlisted path, or a fast corner faster than assumed, would not
   be caught (doc/crossings.rst, Shortest delays).
2. The static placer still leaves 30 to 56 cells outside their regions
   (at most 9 tiles in run 16). The heap placer does not place the design
   with regions at all, and a cell that no bel of its region can take would
   show as a seed stopped by the time-out (design review, L1). The calendar
   RAMs take their fixed sites in name order, and no other order within a
   group was tried.
3. clk_sym reaches 109.9 MHz on seed 2 and 113.8 MHz on the committed seed
   1 of run 16, under the 115 MHz aimed for (117.2 and 118.0 on seeds 3 and
   4). Two path shapes set it: the transmitter's RS encoder feedback reached
   from the centre band in one 3.0 to 3.1 ns hop (seeds 1 and 4), and the
   core's `dec_ready[3]` flop through nine LUT levels of the acquisition
   (seeds 2 and 3) (runs/full_run16.rst). On main both shapes are reworked:
   the trial of the transmitter change reached 116.1 and 121.9 MHz on seeds
   1 and 4 (runs/full_trial_tx.rst) and was then limited by the core's
   acquisition, which the next commit reshaped and timed out of context
   only. No full-size run covers main as it stands.
4. A domain restart moves the output phase by up to 24 ns, against the
   10 ns aimed for. The cause was found with probes in capture_release on
   36d9000 but not fixed. The right PLL divides its reference by 2, so after
   a relock clk_dec can start on either clk_sym edge and the decoder's input
   queue waits one clk_sym cycle more or less (every cell event moved
   10 ns). Each receive ring restart also picks a new read distance and
   group phase, which delays a link's finished symbol by 0 to 2 more clk_sym
   cycles. The moves do not return to the first phase: cal_resets reaches
   -25.1 ns on outputs 4 to 7 and passes only on the 0.15 ns drift
   allowance, and several soak seeds fail when the phase leaves the ±25 ns
   window after three or four reference outages (tb/top/testbench.rst,
   Random soak). A fix that carries the lateness of each cell to the core
   was begun and is not on main.
5. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
6. The lane diagnostics take 5,671 LUT4 and 6,145 FF against the plan's
   3,000 to 4,000 LUTs and 3,000 flip-flops; the 16 checkers' specified
   counts alone hold 1,552 flip-flops. The receiver (1,696 LUT4 a link) and
   decoder (2,696) are above their estimates. The estimates are not
   targets and nothing was padded or cut.
7. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F,
   ODDRX2F and, for the netlist smoke test, DP16KD are our own. The IOLOGIC
   and edge-clock timing are not timed by nextpnr and rest on the
   arithmetic in doc/crossings.rst.
8. A QSPI read that completes after its transfer is returned to the next
   read of the same address, up to 164 µs later.
9. CI packs the design with nextpnr (`--pack-only`); the bitstream itself
   is written only by `make full`.
10. The full-length runs write all but 80 entries of the first page
    straight into the shadow RAMs, because the first commit after a board
    reset needs a page written whole and a whole page takes 43.7 ms even as
    one packed burst. full_flip builds its second page over QSPI by a copy
    and 512 scattered one-word edits, and has one wrap under each page. The
    whole page by burst runs only in the release scenario cal_page_release,
    with no cell traffic, on the 32-slot build and without output checks
    (tb/top/testbench.rst, Full-length runs and Calendar edit scenarios).
11. A few lines stay uncovered at the top level (QSPI corners the host
    cannot produce, the framer's alignment time-out, races at a clk_dec
    reset, a calendar parity error); they are listed with reasons in
    tb/top/testbench.rst, Line coverage. The pair-counter read served while
    the board clear is still pending is reached by the management unit
    testbench only.
12. The unsynchronized idle flag of a link is taken when its idle cell
    arrives, not for the slot it would belong to, so up to 3 slots around
    the end or start of a run of unsynchronized idle cells can count a
    discard that did not happen or miss one that did (design review, P8).
13. Every K30.7 fill counts as a cut cell, so a loss in the last cycles of a
    slot counts a discard for a cell that the next stage corrects and
    receives whole (design review, P9).
14. The top-level comparison accepts a range for a pair counter where the
    model cannot fix the outcome: up to three values for a read during
    traffic, and up to one wrap's worth of cells (10 to 24 counts) on the
    counters fed by a link that rejoins at an uncertain wrap in loss,
    loss_phase, release_access, capture_release and pair_loss. The discard
    counters stay exact there (tb/top/testbench.rst, Pair counter results).
15. Synthesis still names some cells after another unit's nets. The
    floorplan now gives 41 flip-flops and 10 LUTs so named the region of
    their wiring, but the rule leans on the names of neighbouring cells
    (doc/floorplan.rst).
16. A PRBS checker locks after 16 clean cycles and counts only while locked,
    so the first 80 or more bits after a clear or a slip are not compared.
    A lane whose line is stuck never locks, which shows as a compared-bit
    count of 0, not as errors (design review, D6).
17. In the slip scenario the error count during the slip is compared with
    the model's range over all five chunk phases and 32 window positions
    (26 to 45), because the testbench does not know the phase. No scenario
    writes a reserved mode or reads STATUS bit 10, which the management
    unit testbench covers. The eye model of the DELAYF simulation model is
    idealised (one inverted bit every 256 ns outside the eye).
18. The two lanes of a link share one capture for lane window words 1 to 3,
   which belong to the lane whose word 0 was read last. A runt clk_link
   edge on a lane whose training is suspended (hold, PRBS check, loopback)
   is not corrected until that lane's next sweep. The echo gate after a
   reset applies to every link, so a link whose loopback was just withdrawn
   may send zeros in its first sweep after a reset.
19. rx_short forces the core's receive test request for 1 to 12 cycles,
    because no host write makes a mode that short; the mode register copy
    is bypassed there. Where a reset stops a copy, cal_resets, cal_ref_loss
    and cal_board accept either value for the 13 to 28 slots around the
    estimated stop and check only that no copied slot follows an uncopied
    one. The first clk_mgmt cycle after a DOMAIN_RST clk_sym release cannot
    be reached by the host; it is reached after a reference outage instead.
20. A burst read fetches up to two words past the last one the host takes
    (never past the window's end), which costs bus time but no status.
21. The random soak does not pass yet. Of the 24 seeds drawn by earlier
   versions of the generator, 15 failed and are kept as
   tests/cases/top_soak_1.json and top_soak_1001 to 1021 (1001 to 1004,
   1006 to 1010, 1013, 1014, 1017, 1020 and 1021). Seven show the restart
   step of item 4 (1, 1001, 1003, 1004, 1006, 1009, 1020); 1002, 1013, 1003,
   1004, 1007 and 1014 came from faults of the generator that its version 4
   avoids, but their cases stay in the release set as they failed; 1008 (four
   links rejoining a wrap late after a clk_dec release), 1010 (a cell cut
   by a clk_sym hold just before its window) and 1017 and 1021 (two clears
   landing 1.9 µs early and 2.5 µs late by probe) are not explained. The
   committed cases have not been run on main, and seeds 1023 and 1024 were
   not run. CI runs seeds 1 and 4 drawn by version 4, which both passed on
   main (run by hand, not yet by `make -j8 ci` in full).
22. The soak's draw is restricted (tb/top/testbench.rst, Random soak): no
   board reset after power-up, no delay change of the acquiring link or
   during an outage of every link, at most one directly loaded page after
   the first, per-link counters checked only from a clear after the last
   disturbance, and no overlapping disturbances apart from a read or a
   single-link loss while a flip is armed or a copy runs. The seeds reached
   83 of 217 crosses of event kind and state; among those never reached are
   every event during a reference outage or a domain reset hold other than
   host reads and clears, losses of several or all links and errors in any
   state, and board resets. `make soak-mutants` has not been run, so no
   planted row is reported against the soak yet (M016, M017, M024 among
   them).
23. Outcomes are held per disturbance only where a single disturbance can
   reach a cell and only in scenarios that ask for it (`hold_outcomes`).
   The soak's pair read-outs still accept a range per disturbance stretch,
   up to 40 to 108 on an output not cleared at the end, and ALARM bits that
   a disturbance may set are masked.
24. stale_offset, the reference outage form of the stale offset scenarios,
   fails on main, while stale_offset_sym and stale_offset_drop pass. The
   stale timer is dropped and taken again as specified (link 1 acquires at
   428.2 µs, the drop comes 13.4 µs later, every link is live at 460.0 µs),
   but later link 5 loses its framing at 882.7 µs and link 0 at 983.7 µs with
   no stop in the scenario, and 13 pair counter reads come out low. With the
   release 1.4 receiver RTL in place of the new tap reload only link 5's loss
   remains (7 reads fail). The cause was not found.
25. Management and the receiver were not rerun out of context after the
   kept pair update, and the receiver's clk_sym on one seed fell from 174.2
   to 149.0 MHz (target 133.4) with the tap reload.
26. A pair entry kept through a board reset cannot be seen over QSPI,
   because the board clear sweep zeroes every pair word after the first
   sweep and reads return 0 until then. Only a probe of the counter RAM
   writes of the first sweep can check the rule, as the management unit
   testbench does.
