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

Release 1.5 is commit 3745af6 (runs/release_1_5.rst). The current image is
commit a514a96, VERSION still 0x00010500. Against release 1.5 it keeps every
output lane's code-group boundary through an acquisition (the slot timer
keeps one parity), takes a live link that has had no tag of its own for a
whole wrap out of live, so the wrap drop recovers from an upstream
renumbering with the links up, drops the timer when a framed link's cells
land just outside the tag window for a whole wrap while other links hold
it, so a renumbering that splits skewed links across the window's end is
recovered too, confirms every eye sweep before it places a lane, so line
errors that end or pause during a sweep no longer leave a lane at an eye
edge, marks every capture entry unwritten at a board reset, and gives
stored cells the ring entries in arrival order with each tag naming its
cell's entry, so a cell renumbered upstream can no longer overwrite a cell
still to be read. The restart step is bounded at 40 ns and derived in the
specification (known issue 3). The place-and-route figures come from
full-size run 21 on a514a96, and the release items ran from clean clones of
a514a96 or of later commits that change only tests and documents
(runs/full_run21.rst, which lists each). The image is laid out from its RTL
by `make full`, and no ECO or patch script exists.

| Item | Result |
|---|---|
| Pin and bank plan | generated from the Trellis database, frozen at commit f3e0615; every port at its ball and IO type on all four seeds of run 21 |
| Timing closure | met on all four seeds of run 21 with no relaxing option; committed seed 1: clk_sym 125.3, clk_dec 78.3, clk_link left 161.8 and right 170.4, clk_mgmt 80.3 MHz; seeds 2 to 4 reach clk_sym 117.2, 131.7 and 121.4 MHz, every seed above the 115 MHz aimed for; every seed routed in 39 to 40 min |
| Hold | no hold violation within each clock on all four seeds of run 21 (nextpnr); every listed crossing path's shortest delay above its hold bound on every seed, with routed delays scaled by an assumed fast-corner factor of 0.5 (doc/crossings.rst, Shortest delays) |
| Floorplan | applied and pictured in run 21 (doc/floorplan.rst, runs/full_run21_placement.png), with the 64 calendar RAMs on fixed sites; placement check passed on all four seeds (21 to 42 cells outside their region, at most 8 tiles) |
| Crossings | every clock pair and every listed crossing path within its setup and hold bounds on all four seeds of run 21 |
| I/O budgets | QSPI and reference budgets have margin on every line with the routed figures of run 21, seed 1, 0.863 ns at least (`io_budget.py`; doc/crossings.rst, I/O budgets) |
| Latency | 6 whole slots on every input-output pair, checked in every CI, release and full-length scenario; 7,666.2 to 7,678.1 ns in the full-length runs on a514a96 |
| Output code groups | every output lane keeps the group boundary of its first comma and a continuous running disparity in every top-level scenario outside the restart windows of a board reset, reference outage, clk_sym or clk_link reset; acquire_odd (the power-up that moved the timer by an odd count before) and acquire_even pass on a514a96 |
| Renumbering | renumber and renumber_4 (every far end labels its cells 19 or 4 slots lower with every link live) and renumber_split, renumber_split_6 and renumber_split_early (links 1.45 slots apart, a jump of 5, 6 or 7 slots higher that leaves one group just outside the tag window and the other inside) resume forwarding on every output without a host command on a514a96; renumber_lower_17 and renumber_lower_20 (every far end 17 or 20 slots lower, links up to 1.45 slots apart) send every forwarded cell whole under its own header on de956d0 (RTL of a514a96) and fail on 74c5c8f (RTL of 4068225) with one cell's header and another's payload |
| Training after line errors | eye_return, eye_return_late and eye_return_right (line errors ending during the sweep, then ±320 ps of wander at ±275 ps of jitter) keep the 13-tap wander margin with no uncorrectable cell or violation, with eye_return_clean and a planted copy, on a514a96 |
| Capture after a board reset | capture_board: the capture cut by a clk_dec reset after a board reset fails step 2 and no earlier capture passes, on a514a96 |
| Restart step | every restart in every top-level scenario within the specification's 40 ns; restart_step (seven reference outages around commits) passes on a514a96 with 56 steps measured, the largest 24 ns; its planted copy asks for the 10 ns aimed for and fails on it (known issue 3) |
| Utilisation | 55,608 LUT4 and 3,185 CCU2C (65,884 TRELLIS_COMB, 79 %), 41,220 FF, 120 of 208 DP16KD, 2 PLLs, 32 IOLOGIC (run 21) |
| Bitstream | 1,588,949 bytes from seed 1 of run 21 in 3 s, USERCODE 0xa514a960 (not committed) |
| Units alone | `scripts/ooc/units.sh` passed on a514a96 in 317 s: every unit meets every target a third above its clock on all three seeds, the core's clk_sym 140.4 to 157.3 MHz (127.4 to 145.1 MHz on 4068225), the receiver's 152.5 to 157.6 MHz |
| Random soak | CI seeds 1 and 4 of 3 ms (draw version 7) and the planted copy pass on de956d0; of the 24 release seeds of 5 ms (version 7) on de956d0, 18 pass and 6 fail on the testbench's latency window after a restart, and 6 of the 23 committed cases pass (known issue 20) |
| Line coverage | `make coverage` passed from a clean clone of 145a949 (RTL of a514a96) in 3,475 s: 98.1 % at the top level over 68 scenarios, 99.3 % with the 22 Verilator unit testbench runs, 95.5 % without the 123 excluded lines |
| Release scenarios | `tb/top/run_release.sh` passed from a clean clone of a514a96 in 6,311 s: the CI set, then 35 release scenarios pass and all 19 planted inputs fail on their own checks; renumber_lower_17 and renumber_lower_20, added later, passed from a clean clone of de956d0 |
| Full-length runs | clean, flip and link loss at 4,096 slots passed on a514a96 (5,566 s): 100.00 MB/s per output, 6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link, latency 7,666.2 to 7,678.1 ns, all 128 pair counters within the model's range after two wraps, every output lane on one code-group boundary |
| Netlist smoke test | passed on a514a96 in 2,669 s, its planted fault caught on the same netlist |
| Planted bugs | the CI set (5 of 5) caught on de956d0, with the receiver's and transmitter's planted faults inside CI's unit testbenches; all 97 rows of the core's `tb/unit/core/mutate.sh`, six of them on the arrival-order ring and `read_next_entry` following the rewritten read line, caught from a clean clone of d34496b (RTL of a514a96) in 702 s, with the RAM collision model's own check; the management unit's planted faults and the soak against the planted rows not run (known issue 25) |
| Model tests | 217 tests pass on de956d0, five of them on the missing-slot count and six on the outside count |
| Murphi models | both clean, six planted faults caught (`make model`, 90 s on de956d0) |
| CI | `make -j8 ci` passed from a clean clone of de956d0 in 1,874 s beside the other release items (30 top-level scenarios with 18 planted copies and the planted cell fault, the core's ring tests among the unit tests), and alone on an idle machine from a clean clone of 5d4fcae in 1,816 s, over the 20 minutes aimed for (known issue 25) |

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
   40 ns (specification, Latency). The top-level testbench measures every
   restart's step against that figure. On a514a96, as on 7910f83, the
   largest in the CI set is 24 ns (cal_resets, a clk_sym reset), 18 ns in
   soak seed 1 and 14 ns in cal_ref_loss, and restart_step, seven
   reference outages around commits, reaches 24 ns on a514a96. Its planted
   copy asks for the 10 ns aimed for and fails. The steps of restarts
   taken by different links add up, so a run can leave the ±25 ns latency
   window of the testbench after several reference outages, as a soak draw
   of this commit's generator did before its last change (item 20).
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
20. The random soak does not pass. `make soak` ran from a clean clone of
    de956d0 (RTL of a514a96) in 7,343 s: its 24 release seeds of 5 ms (draw
    version 7) and the 23 committed cases. 18 seeds pass, and 1003, 1005,
    1009, 1010, 1021 and 1024 fail first on the latency check after a
    restart, with first failing latencies of 7,635.0 to 7,710.9 ns outside
    the testbench's ±25 ns window (for example ``latency 7644.778 ns from
    the acquiring link after the restart`` in 1003), the same seeds and
    figures as on bb42146 (RTL of 4068225). Single restart steps of up to 32
    ns were measured in these seeds (item 3), but the cause was not traced
    seed by seed. 1005 also misplaces two stops of link 7 by 5 and 6 cycles
    against their 4-cycle slack. Of the committed cases, 1004_v5, 1008,
    1018, 1020, 1020_v5 and 1024 pass and 17 fail first: on the latency
    after a restart (1005, 1006, 1007, 1007_v5, 1014, 1021, 1021_v5), on a
    power-up latency beyond 6 slots from any input (1, 1010, 1013), on the
    acquiring link (1003, 1009, 1009_v5), on a late host transfer (1001), an
    unsynchronized idle cell after synchronized cells (1002), a register
    read (1004) and an event landing while the timer was not acquired
    (1017). The committed cases keep real cells from cell 64, which the
    confirmed sweep can outlast at power-up, so they may fail at the
    acquisition. These failures were not traced case by case. The seeds and
    cases reached 82 of 217 crosses of event kind and state.
21. The soak's draw is restricted (tb/top/testbench.rst, Random soak): no
    board reset after power-up, no delay change of the acquiring link or
    during an outage of every link, at most one directly loaded page after
    the first, per-link counters checked only from a clear after the last
    disturbance, no overlapping disturbances apart from a read or a
    single-link loss while a flip is armed or a copy runs, no clear while
    the timer may be lost and no clk_dec release near a slot-0 cell (version
    5). A stop drawn among a flip's late-link cells names no output, so its
    fill is not checked (version 6). The seeds and committed cases of the
    run on de956d0 reached 82 of 217 crosses of event kind and state;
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
25. Release items not run on a514a96 or its test-only successors: `make
    soak-mutants` and the management unit testbench's planted faults
    (`mgmtplants`), none of which completed on 3745af6 either, so no planted
    row (M016, M017 and M024 among them) is reported against the soak. The
    receiver's and transmitter's planted faults of earlier changes run
    inside CI's unit testbenches. `make -j8 ci` took 1,411 s alone on an
    idle machine from a clean clone of 7e63136, over the 20 minutes aimed
    for, and 1,816 s from a clean clone of 5d4fcae. The core's outside tests
    add about 2 minutes to its unit testbench, and its five ring tests take
    25 to 35 s each. The last change to the core's unit testbench (one
    shared task for the wrap drop and rejoin, f82dd82) came after the CI run
    on de956d0. `make lint model-test unit-core` passed on it from a clean
    clone of 118de36 in 1,040 s, and all its planted rows were caught on
    d34496b.
26. Planted-bug row M014's anchor line appears in both pack_check.sh and
    pnr.sh, and the runner finds it only because it looks in the named file
    first. Half of M031 (an unreloaded lane's count cleared) cannot occur,
    because both lanes of a link are always reloaded together.
27. A present tag that cannot be used (a stray epoch, idle cells only) keeps
    a link live. A renumbering J slots higher that leaves every link inside
    the tag window keeps the timer, so by the slot rules the cells leave J
    slots later than 6 slots after their arrival. No scenario runs that
    jump. A link whose good cells keep landing just outside the window for
    other reasons than a renumbering (more than 1.5 slots ahead of the
    others, or fed by an upstream stage whose slot numbers happen to fall
    there) drops every acquisition under which another link is live for a
    whole wrap, so forwarding stops on every output until it leaves
    (specification, Acquisition). No scenario runs that case either.
28. The reference model has no tag window of its own. When a scenario fixes
    its acquiring link, the generator places every cell event on the timer
    and gives the model where each landed, which it needs for the outside
    count. Without a fixed acquiring link it withholds every data or idle
    cell labelled 8 to 2^SLOT_BITS − 4 slots ahead while the timer is
    acquired, leaves cells 5 to 7 slots ahead, and the model keeps no
    outside count. The testbench keeps the output phase that each output
    first synchronized at, so the generator refuses an outside drop after
    which a link more than 20 ns away would take the timer, and no scenario
    checks such a move. The Murphi models leave out the leave on a
    missing-slot count and the outside count (specification, Model
    checking).
29. In capture_board the host holds clk_dec in reset for 7,850 ns, because
    two QSPI writes take about 6 µs, not the 0.3 to 3 µs of the shortest
    hold. A capture procedure that spans a board reset can still pass with a
    newer cell, because the count starts again at 0, and the interface asks
    the host to start the procedure again after a board reset.
30. When clk_dec leaves its reset more than 3 clk_sym cycles after clk_sym
    (for example when the host holds clk_dec across a clk_sym reset), every
    acquisition up to the next clk_sym reset rounds the timer up by one
    cycle and the outputs leave 10 ns earlier. Only the core's unit
    testbench reaches this (test latedec), and no top-level scenario does.
31. A stop of a link that is still training may or may not start its sweep
    again, so the testbench cannot place its rejoin wrap, and no top-level
    check covers it; the soak draws none (item 20). The top-level check of
    unsynchronized idle cells fails an idle cell cut by K30.7 at a
    reacquisition even inside a line window, which one restart series draw
    showed (tb/top/testbench.rst, Renumbering and restart step results).
32. A link whose stored offset is the largest that O_max allows places the
    timer, when it takes it, at cycle 1 of its cell's slot, so cycle 0 of
    that slot never comes and forwarding starts only when the slot comes
    round a wrap later (design review, R3). At read delay 400 this is an
    offset of 392 cycles. At the product's read delay of 245 it needs an
    offset of 236 and an acquisition that rounds up (item 30). Both lie
    outside the 1.5-slot rule's 192 cycles. The case was found by reasoning,
    and no test runs it.
