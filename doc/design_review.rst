Design review
=============

The plan was read against the requirements for ordinary operation, for
limits, errors and mode changes, and for budgets. Each finding below was
shown with a concrete failing case and then fixed in the specification. The
last column names the test or run that covers it, and says so where that
test does not exist yet. Later findings come from a second reading of the
plan, from the flip protocol model, from the reference model and from the
review of the clock crossings as built.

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

