Design review
=============

The plan was read against the requirements for ordinary operation, for
limits, errors and mode changes, and for budgets. Each finding below was
shown with a concrete failing case and then fixed in the specification. The
last column names the test or run that covers it, and says so where that
test does not exist yet. Later findings come from a second reading of the
plan, from the flip protocol model, from the reference model and from the
review of the clock crossings as built. The P rows cover the per-pair
counters. P1 to P4 come from the review of their plan, and P5 on from
working their rules through resets and the update schedule while they were
specified. L1 comes from a full-size run whose placement did not finish,
and H1 from the review of the hold check on the clock crossings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bit error in a cell-start comma, or an 8-symbol burst on one lane,
       dropped the link although RS(126,110) corrects the cell.
     - critical
     - Framing is locked while live. Loss only on the two rules of
       'Loss of link' (see S2 for the final thresholds).
     - rx unit testbench (burst across a comma, comma hits), model test
       ``test_receive``, top-level scenario ``inbound_errors``
   * - R2
     - A clk_dec-only reset, or an uncorrectable cell, left a ring entry
       from 16 slots earlier valid, and it was sent again.
     - critical
     - Tag holds the header slot, entries invalidated on read, on loss and
       on a clk_dec reset.
     - core unit testbench (clk_dec reset mid-traffic), top-level scenario
       ``dec_reset``
   * - R3
     - Reference loss cleared the page select while the host was writing
       the shadow page, so the remaining writes hit the active page.
     - critical
     - Page state cleared only by the board reset. Writes refused while
       armed or while clk_sym is in reset.
     - flip protocol model, core unit testbench (clk_sym reset on the commit
       edge), top-level scenario ``ref_loss``
   * - R4
     - A clk_sym-only reset replayed the last register access, and accesses
       hung during a reference outage.
     - major
     - Reset state mirrored in clk_mgmt, accesses to a domain in reset end
       at once with an error, handshake flops reload from the other side.
     - mgmt unit testbench (each reset with accesses during and in the first
       cycle after), top-level scenarios ``domain_resets`` and ``ref_loss``
   * - R5
     - One uncorrectable slot-0 cell blocked a flip for a whole wrap.
     - major
     - Abstain rule.
     - model tests ``EpochFlip``, core unit testbench, flip protocol model
   * - R6
     - A host counter read met an update on the other RAM port and read
       garbage, and a two-word counter tore.
     - major
     - Reads served as snapshots in a reserved update cycle, direct RAM
       reads only while clk_dec is in reset.
     - mgmt unit testbench (RAM model returns X on collisions, counters
       polled across 0x3FFFF to 0x40000)
   * - R7
     - The left banks' edge clock had no dedicated source.
     - major
     - A second PLL at a left corner drives the left ECLKSYNCB.
     - pinout probe placement, full placement and route
   * - R8
     - A loss just after a forwarding decision let a whole cell of the lost
       link leave, so the first idle began 1.5 slots after the loss.
     - major
     - Live cleared at once, K30.7 fill of the cell in progress.
     - core unit testbench (loss mid-cell), top-level scenario
       ``loss_phase`` (first fill 1,019 to 1,052 ns after the input stops)
   * - R9
     - Crossbar events and eye-training counts crossed clocks without a
       listed mechanism.
     - minor
     - Both crossings listed and built.
     - crossing document and ``crossings.py`` on the routed full-size run
   * - S1
     - After a shelf restart the timer locked to idle cells of an upstream
       stage that had not acquired yet, and never moved again.
     - critical
     - Unsynchronized idle type that never acquires. Timer dropped after a
       wrap with no live link.
     - core unit testbench, model tests, top-level scenario ``upstream``
   * - S2
     - A burst over the end of one cell, the comma and the start of the next
       gave 17 violations in 17 symbols, and two single-bit comma hits in a
       row dropped the link.
     - critical
     - Loss above 34 violations in 64 lane symbols. Missing commas count
       only in uncorrectable cells.
     - rx unit testbench, fec unit testbench (comma rule), model
       ``LossRules``
   * - S3
     - Output phase moved by up to 1.5 slots when another link trained
       first after a restart.
     - major
     - Per-link arrival offsets kept through fabric resets and applied at
       acquisition.
     - core unit testbench (re-acquisition from another link), top-level
       scenario ``sym_reset_phase`` (phase kept within 25 ns, see the known
       issues)
   * - S4
     - The management domain saw the flip disarmed one cycle before it saw
       the new page select, and let a write into the active page.
     - critical
     - Only the active page bit crosses. Armed state and shadow page derived
       from it in clk_mgmt.
     - flip protocol model (ownership assertion), core unit testbench
   * - S5
     - A fabric reset on the commit edge flipped the page but left the flip
       armed, and a later commit flipped it back.
     - critical
     - A commit changes one flop. Armed is derived from requested versus
       active page.
     - flip protocol model, core unit testbench (reset on the commit edge)
   * - S6
     - A reset of one clk_link domain restarted the transmit ring's read
       pointer at an arbitrary distance from its write pointer.
     - major
     - A reset on either side stops both pointers, and the synchronized
       start runs again.
     - rx and tx unit testbenches (each side's reset alone, pointer
       assertion)
   * - M1
     - The host told the cards to stamp the new epoch before the arm
       reached clk_sym, so the wrap's cells were all discarded.
     - major
     - Fabric echoes the arm in bit 19 of the flip register; the host waits
       for it.
     - flip protocol model (planted fault caught), top-level scenario
       ``flip_echo``
   * - M2
     - Synchronizer flops carrying the requested page were cleared by a
       fabric reset, which armed a flip back to the old page.
     - critical
     - Those flops are cleared only by the board reset.
     - flip protocol model (planted fault caught), core unit testbench,
       top-level scenario ``flip_sym_reset``
   * - F1
     - A K30.7 fill of 8 or fewer symbols is corrected by the next stage,
       so the claim that a filled cell is always discarded was wrong.
     - minor
     - Specification corrected. The corrected cell is the one that had
       arrived whole, so no bad data passes.
     - reference model (fill from symbol 120)
   * - C1
     - The slot-event strobe into the statistics rose and fell on common
       clk_sym and clk_dec edges, leaving only clock skew as hold margin.
     - major
     - The strobe now changes at the end of a cycle with ``dec_phase`` set.
     - core unit testbench; no check of the edge placement yet
   * - C2
     - For two or three clk_mgmt cycles after clk_dec leaves reset, a host
       read of the capture metadata can use another entry's address.
     - minor
     - The metadata read port follows the clk_mgmt address only in the
       cycle of a direct read, which clk_mgmt decides from its own view of
       the reset.
     - mgmt unit testbench (``test_metadata_first_cycle``, reads decided
       from 6 cycles before to 3 cycles after clk_mgmt sees the release)
   * - C3
     - The reset release of the dec_phase falling-edge sampler was a
       half-cycle path, which set clk_sym's Fmax at 81 MHz in one routed run.
     - major
     - The sampler has no reset.
     - routed crossing check on the next full-size run
   * - P1
     - Output 3 carried input 5 for 1 s (cell counter 781,250), then the
       calendar named input 2 and the host cleared output 3's pair counters.
       The planned clear rewrote only the pair with an event in the clear
       sweep, so (5, 3) kept its count. A board reset kept all 16, because
       block RAM keeps its contents.
     - major
     - A pair clear, and the clear after a board reset, zero all 16 pair
       words in steps 24 to 31 of one sweep. Step 19 of that sweep writes
       its pending update without reading.
     - top-level scenario ``pair_clear`` (clear while other pairs of the
       output hold counts, board reset with counts held), mgmt unit
       testbench pair tests, model tests ``test_pairs``
   * - P2
     - Outputs 1 and 2 both name input 5 with entry sources 0x123 and 0x124,
       and the cell carries 0x123. Output 1 forwards it and output 2
       discards it by source. Link 5 reports input code 1, so its discard
       counters stay still while the pair discards of input 5 rise by one,
       and the planned input-side identity for discards fails.
     - minor
     - Identity dropped. The model computes every pair counter from the
       calendar and the cells, and the testbench compares all 128.
     - top-level scenario ``pair_multicast``, model tests ``test_pairs``
   * - P3
     - Output 3 forwards input 6 in slot s and link 6 is lost in cycle 9.
       The code says forwarded, but K30.7 replaces the cell from symbol 2
       and the next stage discards it. A loss in about 121 of the 128 cycles
       of a slot cuts a forwarded cell, so almost every loss booked an
       undelivered cell as sent.
     - major
     - Each decision is counted one slot later with its cell's fill flag,
       and a cut cell counts as a discard. The slot event carries the
       entry's port.
     - top-level scenario ``pair_loss`` (loss with the cell in flight at
       several phases), mgmt unit testbench pair tests, model tests
       ``test_pairs``
   * - P4
     - The upstream stage feeding link 4 loses its inputs and, after a wrap,
       sends unsynchronized idle cells. Link 4 stays framed and live but
       sets no tag, so every output naming input 4 counted a discard in
       every slot, 781,250 per second with no cell lost.
     - major
     - A flag per link, set by an unsynchronized idle cell and cleared by a
       synchronized one, turns a missing entry of a live link into output
       code 5, which counts nothing.
     - top-level scenario ``pair_unsync``, model tests ``test_pairs``
   * - P5
     - Pair (5, 3) holds 781,250 when the board reset is pulsed. During the
       1.31 ms lock hold a read is served on the clk_mgmt port and returns
       781,250. After the release the clear runs in the second sweep and
       zeroes the pair words only in steps 24 to 31, after the host steps,
       so reads in the first two sweeps return 781,250 too. Per-link
       counters read stale in the first sweep. The model reads 0.
     - major
     - Until the board clear has written its last zero, every counter read
       returns 0 on both ports. clk_mgmt takes the board-clear flag through
       a two-flop synchronizer for its direct reads.
     - mgmt unit testbench, board clear cut short (direct reads of pair and
       per-link counters return 0 before the board clear while the RAM still
       holds counts) and board reset with every word holding counts
   * - P6
     - The board-clear flag was dropped when the clear sweep started. A
       clk_dec reset inside that sweep (a DOMAIN_RST hold or a lock loss in
       its 1.28 µs) ended it, and every pair word not yet zeroed, with every
       per-link counter after the step reached, kept its count from before
       the board reset until a host clear.
     - major
     - The flag is dropped only when a clear sweep has written its last
       zero, so the sweep runs again after the release.
     - mgmt unit testbench, board clear cut short (a reference loss placed
       inside the board clear sweep, a probe confirming the placement, and
       every word reading 0 after the clear has run again)
   * - P7
     - A clk_sym reset that starts after the strobe of slot s and ends about
       113 clk_sym cycles after it brings the next strobe exactly 64 clk_dec
       cycles later. The kept decision of a forwarded cell that the reset
       stopped on the wire then counts as a cell, with the fill flag of 0
       that the reset left. The element itself cannot make so short a
       clk_sym reset, which takes two register writes more than 5 µs apart.
     - minor
     - A kept decision is also dropped at a strobe that carries code 8 for
       its output, which after a usable slot only a clk_sym reset brings.
     - mgmt unit testbench, codes test (every counting code is also
       followed once by a strobe 64 cycles later that carries code 8, and
       the scoreboard checks that nothing counts), model tests
       ``test_pairs``
   * - P8
     - Link 4 runs 1.5 slots ahead of the acquiring link. When its upstream
       stage returns to synchronized cells from slot h, the first of them
       clears the flag before slots h - 3 to h - 1 are decided, and each
       output naming input 4 there counts a discard although link 4 carried
       unsynchronized idle cells. The other way round, a cell lost in the 3
       slots before the first unsynchronized idle cell counts nothing.
     - minor
     - None in the RTL, because an unsynchronized idle cell names no slot to
       tie the flag to. The specification states the bound of 3 slots at
       D = 245, and the model takes every link's flag in cycle 8 from the
       testbench.
     - model tests ``test_pairs`` (flag override); top-level scenario
       ``pair_unsync``, whose runs of unsynchronized idle cells on the
       acquiring link and on a link 530 ns later each end with one discard,
       and on a link 1,690 ns later with none
   * - P9
     - Output 3 forwards input 6 in slot s and link 6's lost register is
       first set in cycle 5 of slot s + 1. K30.7 replaces symbols 123 to 127,
       which the next stage corrects, so the cell arrives whole while pair
       (6, 3) counts a discard.
     - minor
     - None. Every fill counts as a cut, as in counter 17, and the
       specification says so. Telling a short fill apart would need the
       fill length in the slot event.
     - model tests ``test_pairs`` (cut cell counts a discard); top-level
       scenario ``pair_loss``, whose first stop sets the lost register in
       cycle 8 and counts exactly one discard
   * - P10
     - The plan put the host read wait at about 42 clk_dec cycles and the
       fallback of separate pair RAMs at 138 of 208 DP16KD. With host reads
       only in steps 20 to 23, a read that arrives just after step 23 waits
       for the next sweep and is answered after 58 cycles. The release uses
       120 DP16KD, not the estimated 122, so the fallback needed 136.
     - minor
     - Figures corrected. A counter read takes about 1.6 µs, inside the
       2.3 µs before the data latch, and the pair counters add no DP16KD.
     - arithmetic, and synthesis of the 64-word counter RAM alone (one
       DP16KD). No test measures the worst read wait.
   * - L1
     - Seed 2 of full-size run 10 never finished placement. The QSPI input
       flip-flops have a small box of their own inside the right and centre
       boxes, and the static placer had filled every logic tile of it with
       LUT and flip-flop pairs on other clocks or set/reset nets, which its
       legaliser neither rips up nor shares a tile with. It has no way out
       for a cell that no bel can take, so the seed ran until the flow's
       time-out.
     - major
     - The right and centre boxes start below the QSPI box, logic cells
       without a region are held in a rest box that leaves it out, and a
       LUT that feeds a flip-flop takes that flip-flop's region when their
       boxes do not meet (Floorplan, Regions).
     - repeats of seed 2 on the netlist of run 10 probed under a debugger;
       full-size run 11, all four seeds placed and routed
   * - H1
     - Run 12 reported no hold violation on any seed, but nextpnr checks
       hold only within one clock, with zero skew on global nets. None of
       the listed crossing paths had been checked for hold, so a crossing
       routed shorter than its mechanism allows would have passed.
     - major
     - The routed crossing check also reports the shortest delay of each
       listed crossing path against a hold bound taken from its mechanism,
       and fails a path below it.
     - ``crossings.py --selftest`` with planted inputs; the routed crossing
       check on the full-size runs

Lane diagnostics and test modes
-------------------------------

The plan for the lane diagnostics and test modes was read against the same
requirements, with every mode change worked through the resets, flips and
link losses, and its tests through the time that CI and the release run
allow. Each finding was shown with a concrete failing case and fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Link 2 was in hold at tap 70 and sent PRBS. After a reference outage
       it came back in its reset modes, trained from tap 0, went live and
       sent cells, while its register still read hold and PRBS send.
     - critical
     - The modes are copied into clk_sym all the time through a toggle
       handshake whose clk_sym side is cleared with that domain. After a
       clk_sym reset the trainer and the transmitter wait for the first
       copy, so the link comes back in its modes with no sweep and no cell
       in between.
     - top-level scenario ``mode_hold``
   * - D2
     - A receive test mode entry was treated as a link loss and filled every
       output whose current cell came from the link. In all but about 8 of
       the 128 cycles of a slot the fill covers more than 8 codeword
       symbols, so one host command sent an uncorrectable cell on up to
       eight downstream links and counted a discard in each of their pairs.
     - major
     - The entry takes effect at cycle 0 of a slot and takes the link out of
       live without a loss. The framer finishes its current cell and goes
       idle without a loss pulse, no cell is cut, and outputs naming the
       link send idle cells with code 3, which counts nothing.
     - top-level scenario ``test_entry``
   * - D3
     - Link 3 was in loopback with a normal receiver and lost framing when
       the upstream stage switched to PRBS-31. The trainer swept the 128
       taps at about 22 µs a tap and never found a clean one, so the looped
       bits were sampled across both edges of the eye.
     - major
     - Loopback suspends training, so the receiver keeps the taps it
       trained on cells, or its host taps. The specification gives the
       order of use: train on cells, select loopback, then start the far
       end's pattern.
     - top-level scenario ``loopback``
   * - D4
     - A test set running free 20 ppm off the reference slips a bit about
       every 100 µs, and the checker counted about half the bits as errors
       until it was seeded again. A test set set to O.150 PRBS-31 never
       locked to the non-inverted stream.
     - major
     - The far end must be locked to the shelf reference. The checker loses
       lock after 8 errored cycles in a window of 32 and seeks again, so a
       slip shows as a lock loss and a burst of errors. Each direction has
       an invert bit, and PRBS-31 with invert set is the O.150 sequence.
     - top-level scenario ``slip``; model tests ``test_prbs`` (polarity)
   * - D5
     - The top-level simulation runs about 9 µs of chip time a second and CI
       already takes about 17 minutes. A million bits a lane is 2 ms, about
       4 minutes, and a 128-tap scan takes 11 to 13 minutes. The CI build
       trains in steps of 8 taps, so a trained eye compared with a full scan
       to within one tap fails whatever the RTL does.
     - minor
     - Each scenario has a short CI form and a release form with a million
       bits a lane and the full scan. The trained eye is compared with the
       scan to within one training step of the build.
     - top-level scenarios ``prbs_self`` and ``eye_scan`` in CI and
       ``prbs_self_release`` and ``eye_scan_release`` in the release run,
       each with a planted copy that must fail
   * - D6
     - A lane stuck at the level of the pattern's all-zero state (low, or
       high with invert set) satisfies the PRBS recurrence, so the checker
       locked on a dead line and reported no errors. Found while the
       checker was written.
     - major
     - A cycle whose last N received bits, after the invert, are all zero is
       never clean, so a static line never locks.
     - model test of the stuck line in ``tests/model/test_prbs.py``, the
       receiver unit testbench
   * - D7
     - Link 2 in hold, lane 0 at host tap 70 and lane 1 at its trained tap
       72. After a reference outage the tap controller, which forgets its
       taps at a clk_link reset, loaded tap 0 into both lines on the command
       that moved lane 0 back to 70, so lane 1 lost its tap. Found by the
       top-level ``mode_hold`` scenario.
     - major
     - Tap commands carry a hold flag per lane, and a held lane is neither
       loaded nor stepped.
     - top-level scenario ``mode_hold`` (tap watch on every held pair)

Calendar edits for restoration
------------------------------

The plan for the page copy, the burst transfers and the packed shadow window
was read against the requirements, the whole plan and the specification of
the register port, the calendar windows, the flip and the resets of release
1.3. Its budgets were recomputed and hold: 43.7 ms for a page by burst at
3 MHz, about 0.2 ms for a copy, and a burst word every 2.67 µs against an
access of a few clk_mgmt cycles. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Page 1 active, a copy into page 0 running, and the board reset at slot
       2,000. The reset made page 0 active with slots 0 to 1,999 from page 1
       and the rest from an old calendar, and cleared every status bit. A
       host that copied again spread the torn page. A board reset 20 ms into
       a 44 ms page burst likewise left about 8,000 words unwritten with
       LAST_STATUS clean.
     - major
     - After a board reset both pages count as unknown (COPY_STATUS bit 2)
       and a copy is refused until the first commit. LAST_STATUS bit 3 is
       set by every board and soft reset and cleared by a read. A soft reset
       keeps the copy running with its state.
     - top-level scenarios ``cal_refusals`` (copy refused after a board
       reset until the first commit) and ``cal_resets`` (board and soft
       reset in the middle of a copy and of a page burst)
   * - E2
     - A burst read of the last slot of page 1 fetched the next word, outside
       the page window, so the refusal showed in LAST_STATUS after a clean
       read-back and was kept for 164 µs as a read result.
     - minor
     - No fetch starts past a window's end, and a fetched word counts in
       LAST_STATUS only when the host clocks out its first nibble. Burst
       words are never kept.
     - top-level scenario ``cal_burst`` (a burst read ending on the last
       word of each window reads LAST_STATUS clean)
   * - E3
     - An upset corrupted slot 1,000 of output 3 in the active page. The
       copy carried it into every later page, and finding it from a count
       alone meant reading 4,096 entries, about 36 ms.
     - minor
     - The copy keeps the slot and output of the first corrupt word in
       COPY_FIRST, so the host rewrites it before it arms.
     - top-level scenario ``cal_copy`` (a planted corrupt word carried
       across, counted, located, rewritten, and the flip committing with no
       parity alarm)
   * - E4
     - A soft reset during a copy would have cleared the copy's status beside
       LAST_STATUS, and the host would have edited and armed a half-copied
       page. The clk_sym reset and the reference loss during a copy or a
       burst, and an access in the first clk_mgmt cycle after each reset,
       had no test.
     - minor
     - The copy's state sits on the board reset only. A clk_sym reset stops
       the copy and sets COPY_STATUS bit 1. The outcome of every reset is
       given in the interface description (Where requests meet).
     - top-level scenario ``cal_resets`` (each reset alone in a copy and in
       a burst, and a copy, a burst write and a burst read in the first
       clk_mgmt cycle after each reset)

Random soak and recovery without a board reset
----------------------------------------------

The plan for the random soak, the stale offset, the tap reload, the kept
pair update, the restart step and the two clk_sym path shapes was read
against the requirements, the whole plan and the specification, interface,
clock and reset, crossing and testbench documents of release 1.4. The kept
pair update was found sound: counter writes are allowed again about 10
clk_dec cycles after the release, so step 19 of the first sweep writes the
kept update before a new one can arrive. The budget of 24 soak seeds of
5 ms, about 11 minutes in two waves at 15 µs of simulated time a second,
holds. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Links 0, 1 and 2 arrive at 0, 1.5 and 1.5 slots and link 0 takes the
       timer. A reference outage takes every link down and link 1's delay
       moves to 0. Link 1 trains first and takes the timer with its stored
       offset of +192 cycles, so link 2 arrives 384 cycles late, is framed
       and never joins until a board reset.
     - major
     - A measured offset later than 237 cycles, the latest at which a link's
       cells are still read at D = 245, drops the timer and invalidates every
       stored offset. The next counted event acquires with no offset and the
       links join at the next wrap (specification, Acquisition).
     - core unit tests ``stale``, ``staledrop``, ``offsetmove`` and
       ``threshold``, model tests ``test_offsets``, top-level scenarios
       ``stale_offset``, ``stale_offset_sym`` and ``stale_offset_drop`` with a
       planted copy, all passing at release 1.5 once the eye sweep stopped
       placing lanes from a sweep with a static input; soak delay changes
       (not yet during an outage of every link)
   * - S2
     - In the tap read-back scenario link 2 is in hold with lane 0 at host
       tap 70 and lane 1 at its trained tap 72. Loading both lines to tap 0
       after a 50 µs clk_link hold would leave lane 1 at 0, and a link in
       PRBS check or loopback would leave a reference outage at tap 0,
       outside the eye.
     - major
     - After any clk_link reset, a reference outage included, only a lane
       that will train again is loaded with LOADN, by its first training
       command. A suspended lane goes to its host tap or keeps its counted
       tap, and the echo waits until the last tap command has settled. A
       runt edge on a suspended lane stays a stated limit.
     - rx unit test ``tap_reload`` (normal, hold, PRBS check, loopback),
       top-level scenarios ``tap_upset`` and ``tap_hold_outage`` with planted
       copies, ``tap_readback`` and ``mode_hold`` unchanged
   * - S3
     - A seed fails because a link loss lands in cycle 10 of a slot. A phase
       change of the same release moves the loss to cycle 9 or 11, and a new
       event kind reorders the draw, so the listed seed passes without
       reaching its corner.
     - minor
     - A failing program is committed as a case that states every event
       against the acquiring link's slot and cycle, and landing probes fail
       the run when an event lands elsewhere.
     - top-level planted case ``landings_planted``, the committed
       ``top_soak_*`` cases in the release set
   * - S4
     - The first draw had no counter clear, no corrupt calendar entry and no
       board reset, so planted rows M016, M017 and M024 could not fail.
     - minor
     - The draw gains per-link and pair clears, some just after a clk_dec
       release, and corrupt entries planted before some copies. Board resets
       are drawn only at power-up so far. Planted rows run on a few seeds
       each and stop at the first failure.
     - ``tb/top/run_soak.sh mutants``, started at release 1.5 and stopped
       before it judged a row, so M016, M017 and M024 are not yet shown
       caught

Ring entries in arrival order
-----------------------------

The plan to give stored cells the ring entries in arrival order, with each
tag naming its cell's entry, was read against the requirements and the
specification of 4068225, with the decoder's output spacing taken from its
RTL. The reuse arithmetic holds. A whole cell needs 64 in-order captures
at the decoder, so stored cells start at least 128 clk_sym cycles apart and
an entry is written again at least 2,048 cycles after its cell's word 0.
That word is written 125 cycles before the event, and the last byte of a
tagged cell is read at most 1,144 cycles after it, which leaves 779 cycles.
A clk_dec reset during a read leaves about 109 cycles of the read, while
the first write after the release comes at least 362 cycles later. The
entry crosses with the other held fields into the tag RAM, already a listed
crossing. Three faults were shown, the first in the plan of 4068225.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight links live at delays within 1.5 slots on the 32-slot build,
       and every far end numbers its cells 17 slots lower from one slot on.
       On input 0 the cell of slot 9 is followed by one numbered 25, which
       lies outside the tag window and writes no tag, but its words go to
       entry 25 mod 16 = 9, whose tag is valid and still to be read. Every
       output sends the slot-9 header with the slot-25 payload. A jump of 1
       to 3 slots lower writes the entry of the slot being read.
     - critical
     - Stored cells take the ring entries in arrival order and the tag
       records the entry, so an entry changes only 16 stored cells later,
       whatever the header slots (specification, Deskew buffer).
     - top-level scenarios ``renumber_lower_17`` and ``renumber_lower_20``,
       which fail on 74c5c8f (RTL of 4068225) with one cell's header and
       another's payload; core unit tests ``ringfar`` (400 and 245),
       ``ringhigh`` and ``ringread`` (400 and 245), which fail on 74c5c8f,
       with six planted rows of ``tb/unit/core/mutate.sh``
   * - R2
     - The planted row ``read_next_entry`` of the core's unit testbench
       anchors on the read-address line that the change rewrites, so it can
       no longer be planted and the run fails.
     - minor
     - The same fault (the read takes the next entry) follows the line that
       loads the read entry from the tag.
     - ``tb/unit/core/mutate.sh``, row ``read_next_entry`` caught by
       ``basic@224``
   * - R3
     - At D = 400 a link whose stored offset is exactly O_max (392 cycles)
       takes the timer. The timer is then placed at cycle 1 of the
       acquiring slot h, so cycle 0 of slot h never comes, forwarding waits
       a whole wrap for slot h to come round, and the acquiring cell's tag
       stays valid for 2,047 cycles. It is never used, because the next read
       of that tag is for slot h + 16.
     - minor
     - None. An offset of O_max lies outside the 1.5-slot rule's 192
       cycles, and the ring is safe because the tag cannot be present
       again. Listed in the README's known issues.
     - not run, by reasoning
