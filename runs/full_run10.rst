Full-size run 10
================

Run 10 took commit 010fb75 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. It is
the first full-size run with the per-pair counters; the flow and floorplan
are those of run 9. The netlist (sha256 ``71dfd9fb...``) has 46,926 LUT4,
1,848 CCU2C, 29,112 TRELLIS_FF and 120 DP16KD, 53,812 TRELLIS_COMB (64 %)
after packing. The machine ran the other release items of the same commit
beside it, at a load of 4 to 29 on 15 cores.

Seed 2 never left placement, and ``make full`` failed on it. Run 11
(runs/full_run11.rst) is the closure run, on a floorplan that removes the
cause.

Results
-------

.. list-table:: Four seeds of run 10 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - ref monitor
     - Hold
     - Minutes
     - Unrouted arcs
   * - 1 (committed)
     - 126.6
     - 102.9
     - 189.6
     - 195.5
     - 83.0
     - 692.5
     - none
     - 39
     - 0
   * - 2
     - not placed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 150 (time-out)
     - all
   * - 3
     - 118.0
     - 107.6
     - 181.5
     - 186.7
     - 85.3
     - 722.5
     - none
     - 46
     - 0
   * - 4
     - 123.6
     - 101.9
     - 175.2
     - 200.6
     - 92.4
     - 660.9
     - none
     - 35
     - 0

::

   seed 2: status 1
   2 | - | - | - | - | - | - | - | 150 | - | FAIL (routing did not finish)
   PASS: seed 1 and 2 other seed(s) meet every clock
   crossings.py: unparsable: cannot read build/flow/seed2/report.json
   check_hold.py: unfinished: the log has no 'Routing complete.' line
   bitstream of seed 1: 1403044 bytes in 2 s

``make full`` ended with status 2 after 2 h 36 min. The summary of commit
010fb75 calls seed 2 "routing did not finish"; it never reached routing,
and the summary of fa614f5 on names that case "placement did not finish".
On seeds 1, 3 and 4 the crossing check passed, with QSPI inputs 0.84 to
1.05 ns against 2.0 ns, ``qspi_io`` drivers 2.17 to 2.35 ns against
4.0 ns and the slot-event strobe 0.94 to 1.16 ns against 9.5 ns, and
``check_hold.py`` found no hold violation.

Seeds 1, 3 and 4 met every clock, passed the pin, I/O and placement checks
(119 to 135 of 83,112 constrained cells outside their region, at most 14
tiles out) and had no hold violation. Seed 2 spent from its 10th minute to
the flow's time-out of 9,000 s in the static placer's strict legalisation
of 60,812 cells and wrote no report, so its placement, crossing and hold
checks could not run and count as failed.

Seed 2
------

A repeat of seed 2 on the same netlist stopped at the same point. Python
code run inside it under a debugger, once it had made no progress for
several minutes, found 41,488 cells still to place, among them six QSPI
input flip-flops of the ``qspi_pins`` region, and every one of the 27 logic
tiles of that region's box holding a flip-flop on another clock or
set/reset net: 84 LUT and flip-flop pairs of the right region on clk_sym,
and the QSPI output flip-flops on the soft reset. The box lay inside the
right and centre boxes, and nextpnr's legaliser lets the flip-flops of a
tile use one clock and one set/reset net, rips up neither a carry chain nor
a LUT and flip-flop pair, and has no way out for a cell that no bel can
take. Finding L1 of the design review and the floorplan notes (Regions)
give the fix that run 11 uses.

Worst path
----------

On seeds 1 and 4 the worst clk_sym path is the timer acquisition in the
fabric core, as on seeds 1 and 2 of run 9: from the synchronizer that
releases clk_dec's reset (seed 1) or from the tag-write logic (seed 4)
through the acquisition request into the registered header load (seed 1,
7.90 ns, 1.84 ns logic and 6.07 ns routing)::

   clk-to-q  0.40  0.40 Source management.u_reset_ctrl.u_dec.stage_..._TRELLIS_FF_LSR.Q
   setup     0.00  7.90 Source core.header_load_..._TRELLIS_FF_Q.DI

On seed 3 it runs from link 6's own ``tx_start`` into its RS encoder, inside
the right region (8.47 ns, 2.27 ns logic and 6.20 ns routing)::

   clk-to-q  0.40  0.40 Source g_link[6].transmitter.core.tx_start_TRELLIS_FF_Q.Q
   setup     0.00  8.47 Source g_link[6].transmitter.core.encoder.remainder_next_..._TRELLIS_FF_Q.DI

Not checked
-----------

* Seed 2: no placement, so no timing, crossing, hold or placement figure.
* Hold between clocks and the IOLOGIC and edge-clock paths, as in run 8.
