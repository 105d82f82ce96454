Full-size run 16
================

Run 16 took commit 578a3e8 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. It is the closure run of release 1.4.
Its RTL is that of run 15 and of 6448e89, and its one change is in the
floorplan: each calendar output's eight block RAMs sit on fixed sites in
one RAM row (doc/floorplan.rst, Calendar RAM sites). Synthesis gave the
netlist of run 15 again, 52,933 LUT4, 2,840 CCU2C, 35,734 TRELLIS_FF and
120 DP16KD, 62,179 TRELLIS_COMB (74 %) after packing. It ran beside the
other release items, with a load of 20 to 46 on 15 cores, and ``make full``
ended with status 0 after 3,552 s.

Cause
-----

Seed 3 of run 15 did not route within the flow's 9,000 s, and every seed of
run 15 needed about 30 % more router iterations than in run 14 (719,545 to
741,091 on the seeds that finished, against 534,758 to 568,135). The
iteration count does not depend on the machine's load. To check that the
miss was not the load of the release items, we ran ``make full`` on 6448e89
again on a quiet machine and stopped it by hand once this fix was ready. Its
placements were those of run 15, and seed 3 routed at the same pace per
iteration, with 165,611 arcs left after 303,000 iterations and 3,993 s. At
the 46 iterations a second it made by then, it could not have reached the
720,000 or more that the other seeds of run 15 needed within the limit.

The routing arcs in the configurations of seed 1 of runs 14 and 15 barely
changed in total (717,055 against 721,616), but in 8 by 8 tile blocks they
rose by up to 1,400 in the bands around RAM rows 22 and 46, which held 43
of the 64 calendar RAMs in run 15. The calendar RAMs were placed freely, and on the four seeds of run 15 the eight
RAMs of one output lay 13 to 60 columns apart over two to four of the four
RAM rows. Before the copy, port A carried one 18-bit word to all 64 RAMs
and one gathered word back. With the copy it carries each output's own
18-bit store word to its 8 RAMs and gathers 144 bits, so every output
crossed the die on its own.

Fix
---

The floorplan now gives each output's RAMs the eight sites of one box in one
RAM row, outputs 0 to 3 in columns 40 to 55 and outputs 4 to 7 in columns 69
to 84, one output per row. A region box one row high did not work: on seed 3
the static placer's analytic stage kept 15.8 % RAM overlap for 3,900
iterations and was stopped. The hook therefore sets each RAM's ``BEL``
attribute, which the static placer binds before it starts.

On run 15's netlist, the trial took seeds 2 and 3 with the fix before the
commit, beside the quiet run above:

.. list-table:: Calendar RAM sites on run 15's netlist
   :header-rows: 1

   * - Seed
     - Wirelength after placement
     - Router iterations
     - Router1 time
     - clk_sym
   * - 2, run 15
     - 447,856
     - 741,091
     - 3,782 s (loaded machine)
     - 112.2
   * - 2, trial
     - 368,751
     - 405,677
     - 503 s
     - 109.9
   * - 3, run 15
     - 436,948
     - not finished, 81,403 arcs left after 530,000
     - stopped after 7,674 s
     -
   * - 3, trial
     - 370,180
     - 409,394
     - 545 s
     - 117.2

Run 16 reproduced both trial seeds exactly, since its netlist and flow are
the same.

Results
-------

.. list-table:: Four seeds of run 16 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - Hold
     - Minutes
     - Unrouted arcs
     - Checks
   * - 1 (committed)
     - 113.8
     - 87.3
     - 156.1
     - 160.9
     - 87.6
     - none
     - 51
     - 0
     - pass
   * - 2
     - 109.9
     - 92.4
     - 162.3
     - 165.6
     - 85.6
     - none
     - 49
     - 0
     - pass
   * - 3
     - 117.2
     - 88.6
     - 170.7
     - 185.7
     - 82.8
     - none
     - 50
     - 0
     - pass
   * - 4
     - 118.0
     - 78.0
     - 158.5
     - 169.2
     - 82.5
     - none
     - 52
     - 0
     - pass

::

   seed 2: status 0 / seed 3: status 0 / seed 1: status 0 / seed 4: status 0
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 30 of 98280 constrained cells outside their region, at most 9 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   bitstream of seed 1: 1519792 bytes in 2 s, USERCODE 0x578a3e80 (commit 578a3e8ea727..., clean tree)

Every seed meets every clock with no relaxing option and passes the pin,
I/O, placement, crossing (setup and hold) and hold checks. The router took
553 to 608 s a seed against 3,310 to 7,348 s in run 15, and the placement
check found 30, 34, 56 and 54 cells outside their regions, at most 9, 6, 7
and 6 tiles. On seed 1 the QSPI inputs take 0.923 ns against 2.0 ns, the
``qspi_io`` drivers 2.344 ns against 4.0 ns and the slot-event strobe
1.147 ns against 9.5 ns. The I/O budgets of doc/crossings.rst are
recomputed from seed 1 and keep 1.077 ns at least.

clk_sym stays under the 115 MHz aimed for on seeds 1 and 2. Two path shapes
set it, each on two seeds:

::

   seed 1, link 1 RS encoder, 1.65 ns logic, 7.13 ns routing
   clk-to-q 0.40  0.40 (45,51) transmitter.core.encoder.remainder_next_..._TRELLIS_FF_Q.Q
   routing  3.14  3.53 (45,51) -> (48,6)
   setup    0.00  8.79 (55,2)  transmitter.core.encoder.remainder_next_LUT4_Z_113_D_TRELLIS_FF_Q.DI

   seed 2, reset tracking into the acquisition, 2.02 ns logic, 7.08 ns routing
   clk-to-q 0.40  0.40 (65,38) management.u_reset_ctrl.u_dec.stage_..._TRELLIS_FF_LSR.Q   (dec_ready[3])
   routing  2.26  2.65 (65,38) -> (74,65)  core.live_next_LUT4_Z_2_B[1]
   setup    0.00  9.10 (66,61) core.u_calendar.read_en_..._TRELLIS_FF_Q_1.DI

Seeds 1 and 4 end on the transmitter's first hop from the centre band to its
pins, as in run 15. Seeds 2 and 3 start at the last flop of the core's
``dec_ready`` chain, which has an asynchronous reset of its own and was
placed 2.1 to 2.3 ns away from its loads, and run through nine LUT levels of the acquisition
into the calendar read request. Seed 1 of run 14 showed the same start.

.. list-table:: Before and after (worst to best of the seeds that routed)
   :header-rows: 1

   * - Run
     - Commit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
   * - 13
     - 831786b
     - 54,718
     - 2,808
     - 35,889
     - 120
     - 106.3 to 118.3
     - 102.4 to 107.8
     - 167.5 to 182.5
     - 173.9 to 178.5
     - 87.7 to 98.3
   * - 15 (seeds 1, 2, 4)
     - 4441dd9
     - 52,933
     - 2,840
     - 35,734
     - 120
     - 112.2 to 125.4
     - 93.4 to 100.0
     - 153.6 to 180.3
     - 146.9 to 156.1
     - 81.8 to 87.2
   * - 16
     - 578a3e8
     - 52,933
     - 2,840
     - 35,734
     - 120
     - 109.9 to 118.0
     - 78.0 to 92.4
     - 156.1 to 170.7
     - 160.9 to 185.7
     - 82.5 to 87.6

Not checked: the stopped quiet run on 6448e89 has no timing or check
figure, and the trial seeds ran ``pnr.sh`` without the flow summary, the
crossing check or the hold check (run 16 then ran all of them on the same
placements).
