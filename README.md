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

Release 1.5 is commit 3745af6. Its release record is runs/release_1_5.rst.
It lets the chip recover without a board reset from a link delay changed
while every link was down (a stale arrival offset drops the timer), from a
tap upset while the reference is lost (only lanes that train again are
reloaded, suspended lanes return to their host or kept tap) and from a
clk_dec reset with a pair update pending (kept and written after the
release). The eye sweep no longer places a lane from a sweep in which its
input was static at some tap. The transmitter's parity stage sits beside
the pins and the acquisition choice no longer waits on a flop with a reset
of its own, so clk_sym reaches 124.5 to 136.1 MHz on all four seeds. A
constrained-random soak of the whole chip runs in CI and as a release item
(tb/top/testbench.rst, Random soak). VERSION reads 0x00010500. The
place-and-route figures come from full-size run 18 on 3745af6
(runs/full_run18.rst), and every release item ran on 3745af6 from a clean
clone. The commits after it change the testbench (soak generator version 6,
the coverage runner's soak seeds and three coverage exclusions that had
moved with their lines), documents and run records. The restart step of
known issue 3 is not fixed.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on all four seeds of run 18 |
| Timing closure | met on all four seeds of run 18 with no relaxing option; committed seed 1: clk_sym 127.3, clk_dec 80.4, clk_link left 162.5 and right 182.7, clk_mgmt 83.8 MHz; seeds 2 to 4 reach clk_sym 136.1, 124.5 and 129.4 MHz, all above the 115 MHz aimed for; every seed routed in 34 to 44 min |
| Hold | no hold violation within each clock on all four seeds of run 18 (nextpnr); every listed crossing path's shortest delay above its hold bound on every seed, with routed delays scaled by an assumed fast-corner factor of 0.5 (doc/crossings.rst, Shortest delays) |
| Floorplan | applied and pictured in run 18 (doc/floorplan.rst, runs/full_run18_placement.png), with the 64 calendar RAMs on fixed sites and the transmitter's parity stage in the outer regions; placement check passed on all four seeds (54 to 66 cells outside their region, at most 13 tiles) |
| Crossings | every clock pair and every listed crossing path within its setup and hold bounds on all four seeds of run 18; QSPI inputs 0.991 ns against 2.0 ns, `qspi_io` drivers 2.182 ns against 4.0 ns, slot-event strobe 0.943 ns against 9.5 ns (seed 1) |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 18, seed 1, 1.009 ns at least (`io_budget.py`; doc/crossings.rst, I/O budgets) |
| Latency | 6 whole slots on every input-output pair, checked in every CI, release and full-length scenario; 7,675.4 to 7,677.7 ns in the full-length runs on 3745af6 |
| Utilisation | 53,163 LUT4 and 2,872 CCU2C (62,505 TRELLIS_COMB, 74 %), 35,881 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC (run 18) |
| Bitstream | 1,528,389 bytes from seed 1 of run 18 in 3 s, USERCODE 0x3745af60 (not committed) |
| Units alone | every unit meets a third above each of its clocks out of context on three seeds of 3745af6; the core's clk_sym 147.9 to 166.1 MHz and the receiver's 151.5 to 167.3 MHz against 133.4 (runs/ooc_units.rst, Release 1.5) |
| Recovery without a board reset | stale_offset, stale_offset_sym and stale_offset_drop (links at 0, 1.5 and 1.5 slots, a delay moved during an outage of every link, a clk_sym hold and a timer drop) pass on 3745af6 with a planted copy; tap_upset and tap_hold_outage (a spurious DELAYF move during a reference outage, loopback and eye-scan taps held through an outage and a clk_link hold) and pair_dec_kept (a pair counter read exactly after a kept update) pass with planted copies |
| Random soak | CI seeds 1 and 4 of 3 ms and the planted copy pass on 3745af6; release set: 15 of 24 seeds of 5 ms pass, seven fail on the restart step of known issue 3 and two failed in the scenario generator (draw version 5, fixed in version 6); 3 of the 16 committed cases pass and 13 fail on their listed causes (known issue 20) |
| Calendar edits | seven CI scenarios with planted copies and cal_page_release, as in release 1.4, all passed on 3745af6 |
| Lane diagnostics | eight CI scenarios and two release forms, each with a planted copy that fails, all passed on 3745af6 |
| Pair counters | all 128 read over QSPI and compared with the model at the end of the cell scenarios, the soak, cal_edit, rx_short, test_entry and the full-length runs |
| Line coverage | 98.2 % at the top level over 55 passing scenarios of 3745af6 (receiver 98.7, decoder 98.6, core 99.7, transmitter 100, management 96.2 %), 99.4 % with the 22 Verilator unit testbench runs, 94.5 % without the 117 excluded lines; the `make coverage` item itself failed, see the release record |
| Release scenarios | all 22 and their 18 planted inputs pass on 3745af6, with the 30 CI scenarios, their 18 planted copies and the planted cell fault (8,937 s) |
| Full-length runs | clean, flip and link loss at 4,096 slots passed on 3745af6 (9,081 s): 100.00 MB/s per output, 6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link, latency 7,675.1 to 7,677.7 ns, all 128 pair counters within the model's range after two wraps; the flip run's second page loaded by a copy and 512 scattered one-word bursts over QSPI |
| Netlist smoke test | passed on 3745af6 in 6,421 s, its planted fault caught on the same netlist |
| Planted bugs | the CI set (5 of 5) caught on 3745af6; rows M028 to M033 in the stale offset check, the tap reload and the kept pair update all caught by their unit testbenches on 8328679 in 588 s; the soak was not run against the planted rows (known issue 25) |
| Model tests | 206 tests pass |
| Murphi models | both clean, six planted faults caught (`make model`, 276 s on 3745af6) |
| CI | `make -j8 ci` passed in 1,411 s from a clean clone of 7e63136 alone on an idle machine, over the 20 minutes aimed for (known issue 25), and on 3745af6 in 4,851 s beside the other release items |

## Known issues

Each item below is open.

1. nextpnr checks hold only within a clock domain, with zero skew on global
   nets. The routed crossing check bounds the shortest delay of every listed
   crossing path, but from nextpnr's single timing model, with its routed
   delays scaled by an assumed fast-corner factor of 0.5 and its minimum
   cell delays unscaled. Every mechanism's hold bound is 0 ns or below, so a
   race on an unlisted path, or a fast corner faster than assumed, would not
   be caught (doc/crossings.rst, Shortest delays).
2. The static placer still leaves 54 to 66 cells outside their regions (at
   most 13 tiles in run 18). The heap placer does not place the design with
   regions at all, and a cell that no bel of its region can take would show
   as a seed stopped by the time-out (design review, L1). The calendar RAMs
   take their fixed sites in name order, and no other order within a group
   was tried.
3. A domain restart can move the output phase by up to 40 ns, against the
   10 ns aimed for, and the moves do not return to the first phase. The
   timer is placed from the acquiring link's cell event and stored offset,
   so a restart moves the outputs by the change in that link's own latency
   since its offset was measured. Each receive ring restart picks a new read
   distance and group phase, which delays a link's finished symbol by 0 to 2
   more clk_sym cycles, and the right PLL divides its reference by 2, so
   after a relock clk_dec can start on either clk_sym edge and the cell
   event is taken one clk_sym cycle earlier or later. With the transmit
   gearbox start (one clk_link cycle) and the retrained tap this comes to
   40 ns (specification, Latency). In the restart scenarios of the
   top-level testbench the largest step is 22 ns (cal_resets and
   stale_offset, both at a clk_sym reset). The steps of restarts taken by
   different links add up, so most failing soak runs leave the latency
   window after several reference outages (item 20).
   Removing the step needs each cell's ring read distance, lane alignment
   and queue wait measured and carried to the core.
4. The DELAYF tap delay at the fast corner, the input jitter, the cable and
   lane skew and the QSPI board delays are assumed figures
   (doc/crossings.rst). Eye training relies on input jitter: with ideal
   edges a failing tap can fall between two measured taps.
5. The lane diagnostics take 5,671 LUT4 and 6,145 FF against the plan's
   3,000 to 4,000 LUTs and 3,000 flip-flops; the 16 checkers' specified
   counts alone hold 1,552 flip-flops. The receiver (1,899 LUT4 a link) and
   decoder (2,696) are above their estimates. The estimates are not targets
   and nothing was padded or cut.
6. The simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F,
   ODDRX2F and, for the netlist smoke test, DP16KD are our own. The IOLOGIC
   and edge-clock timing are not timed by nextpnr and rest on the arithmetic
   in doc/crossings.rst.
7. A QSPI read that completes after its transfer is returned to the next
   read of the same address, up to 164 µs later.
8. CI packs the design with nextpnr (`--pack-only`); the bitstream itself is
   written only by `make full`.
9. The full-length runs write all but 80 entries of the first page straight
   into the shadow RAMs, because the first commit after a board reset needs
   a page written whole and a whole page takes 43.7 ms even as one packed
   burst. full_flip builds its second page over QSPI by a copy and 512
   scattered one-word edits, and has one wrap under each page. The whole
   page by burst runs only in the release scenario cal_page_release, with no
   cell traffic, on the 32-slot build and without output checks
   (tb/top/testbench.rst, Full-length runs and Calendar edit scenarios).
10. A few lines stay uncovered at the top level (QSPI corners the host
    cannot produce, the framer's alignment time-out, races at a clk_dec
    reset, a calendar parity error); they are listed with reasons in
    tb/top/testbench.rst, Line coverage. The pair-counter read served while
    the board clear is still pending is reached by the management unit
    testbench only.
11. The unsynchronized idle flag of a link is taken when its idle cell
    arrives, not for the slot it would belong to, so up to 3 slots around
    the end or start of a run of unsynchronized idle cells can count a
    discard that did not happen or miss one that did (design review, P8).
12. Every K30.7 fill counts as a cut cell, so a loss in the last cycles of a
    slot counts a discard for a cell that the next stage corrects and
    receives whole (design review, P9).
13. The top-level comparison accepts a range for a pair counter where the
    model cannot fix the outcome: up to three values for a read during
    traffic, and up to one wrap's worth of cells (10 to 24 counts) on the
    counters fed by a link that rejoins at an uncertain wrap in loss,
    loss_phase, release_access, capture_release and pair_loss. The discard
    counters stay exact there (tb/top/testbench.rst, Pair counter results).
14. Synthesis still names some cells after another unit's nets. The
    floorplan now gives 41 flip-flops and 10 LUTs so named the region of
    their wiring, but the rule leans on the names of neighbouring cells
    (doc/floorplan.rst).
15. A PRBS checker locks after 16 clean cycles and counts only while locked,
    so the first 80 or more bits after a clear or a slip are not compared. A
    lane whose line is stuck never locks, which shows as a compared-bit
    count of 0, not as errors (design review, D6).
16. In the slip scenario the error count during the slip is compared with
    the model's range over all five chunk phases and 32 window positions (26
    to 45), because the testbench does not know the phase. No scenario
    writes a reserved mode or reads STATUS bit 10, which the management unit
    testbench covers. The eye model of the DELAYF simulation model is
    idealised (one inverted bit every 256 ns outside the eye).
17. The two lanes of a link share one capture for lane window words 1 to 3,
    which belong to the lane whose word 0 was read last. A runt clk_link
    edge on a lane whose training is suspended (hold, PRBS check, loopback)
    is not corrected until that lane's next sweep. The echo gate after a
    reset applies to every link, so a link whose loopback was just withdrawn
    may send zeros in its first sweep after a reset.
18. rx_short forces the core's receive test request for 1 to 12 cycles,
    because no host write makes a mode that short; the mode register copy is
    bypassed there. Where a reset stops a copy, cal_resets, cal_ref_loss and
    cal_board accept either value for the 13 to 28 slots around the
    estimated stop and check only that no copied slot follows an uncopied
    one. The first clk_mgmt cycle after a DOMAIN_RST clk_sym release cannot
    be reached by the host; it is reached after a reference outage instead.
19. A burst read fetches up to two words past the last one the host takes
    (never past the window's end), which costs bus time but no status.
20. The random soak does not pass. On 3745af6, 15 of the 24 release seeds of
    5 ms (version 5) pass. Seven fail on the restart step of item 3 and are
    kept as cases (top_soak_1005, top_soak_1018 and five with a _v5 suffix).
    Seeds 1008 and 1011 failed in the scenario generator, a fault of the
    draw that version 6 fixes (seed 1008 of version 6 passes, 1011 was not
    simulated). Of the 16 earlier committed cases, 1008, 1010 and 1024 pass
    and 13 fail: on the restart step (1, 1001, 1003, 1004, 1006, 1009, 1020,
    1021), on faults of their own draws that their programs keep (1002,
    1003, 1007, 1013, 1014, 1017, 1021) and on late host transfers after the
    step (1, 1001). Seed 1009 also reads one per-link counter one above the
    model after the step, which was not traced (tb/top/testbench.rst,
    Release set on commit 3745af6).
21. The soak's draw is restricted (tb/top/testbench.rst, Random soak): no
    board reset after power-up, no delay change of the acquiring link or
    during an outage of every link, at most one directly loaded page after
    the first, per-link counters checked only from a clear after the last
    disturbance, no overlapping disturbances apart from a read or a
    single-link loss while a flip is armed or a copy runs, no clear while
    the timer may be lost and no clk_dec release near a slot-0 cell (version
    5). A stop drawn among a flip's late-link cells names no output, so its
    fill is not checked (version 6). The 22 release seeds that ran reached
    81 of 217 crosses of event kind and state, 82 with the committed cases;
    `gen_soak.py --sum` lists the rest.
22. Outcomes are held per disturbance only where a single disturbance can
    reach a cell and only in scenarios that ask for it (`hold_outcomes`).
    The soak's pair read-outs still accept a range per disturbance stretch,
    up to 40 to 108 on an output not cleared at the end, a read during a
    clk_dec hold not aimed at a pending update accepts the update before or
    after, and ALARM bits that a disturbance may set are masked. The decoder
    keep bound of 4,930 ns that the bench uses after a clk_dec release rests
    on one measured release (seed 1008) and holds to about 40 ns.
23. A pair entry kept through a board reset cannot be seen over QSPI,
    because the board clear sweep zeroes every pair word after the first
    sweep and reads return 0 until then. Only a probe of the counter RAM
    writes of the first sweep can check the rule, as the management unit
    testbench does.
24. Training confirms every sweep before it places a lane (specification,
    Eye training), which costs a clean line one check and one to three
    probes. On the 32-slot build the eight links of the top-level clean
    scenario frame at 70.4 µs instead of 57.7 µs and are live at 91.4 µs as
    before, and in the loss scenario a lost link frames 61 µs after its
    loss instead of 49 µs. On the product build's training parameters
    (the receiver unit testbench's tb_link_rx built with TRAIN_SYMBOLS 1024
    and TAP_STEP 1) a steady line frames 41 to 63 µs later, at 2,857 to
    2,885 µs. With the testbench's drift of ±150 ps over 1 ms it frames 150
    to 330 µs later, because each tap that the drift has opened since the
    sweep takes a full count. The map of measured taps adds about 600
    flip-flops and 180 LUT4 to each receiver. Errors that hit the same tap
    during the sweep and again at its probe, with the line clean at the
    check between them, still leave a lane on a run cut short. A lane whose
    input never returns keeps sweeping, and a lane whose input stops near
    the end of a sweep sweeps again.
25. Release items not completed on 3745af6 (runs/release_1_5.rst): `make
    soak-mutants` (the clean seeds had not finished after 75 minutes and the
    item was stopped, so no planted row, M016, M017 and M024 among them, is
    reported against the soak), the management unit testbench's planted
    faults (`mgmtplants`, stopped before its report) and `make coverage` as
    a whole (it failed on three stale exclusion entries and on the soak seed
    names, both fixed after 3745af6, and its figures come from the 77 runs
    that passed). `make -j8 ci` took 1,411 s alone on an idle machine from a
    clean clone of 7e63136, over the 20 minutes aimed for; its two soak
    seeds of 3 ms set the length of the top-level set.
26. Planted-bug row M014's anchor line appears in both pack_check.sh and
    pnr.sh, and the runner finds it only because it looks in the named file
    first. Half of M031 (an unreloaded lane's count cleared) cannot occur,
    because both lanes of a link are always reloaded together.
