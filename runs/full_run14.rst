Full-size run 14
================

Run 14 took commit 6a9ac8e through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. It is the planned run for the two
closure faults of run 13, the clk_sym margin and the seed 3 placement miss,
and carries only their fixes on top of release 1.3. Synthesis gave 54,427
LUT4, 2,808 CCU2C, 36,033 TRELLIS_FF and 120 DP16KD, 63,593 TRELLIS_COMB
(76 %) after packing. ``make full`` ended with status 0 after 66 min, beside
the unit and top-level work of the calendar edits.

Cause
-----

We read the worst clk_sym path of every seed of run 13 against run 12. All
four were the same shape inside one transmitter, from the stage-2 byte
register through 8 or 9 LUT levels of the 8b/10b encoder into the running
disparity flop or the pair code:

::

   seed 2, run 13, link 5
   clk-to-q 0.40  0.40 (68,7)   s2_byte_TRELLIS_FF_Q_4.Q
   routing  1.96  2.35 (68,7)->(99,8)    lane1_encoder.rd_next_..._LUT4_Z_A_LUT4_Z.D
   routing  1.22  9.11 (104,11)->(118,5) lane1_encoder.rd_next_LUT4_Z_A_LUT4_C_Z_LUT4_Z_12.D
   setup    0.00  9.41 (118,5)  gearbox.chunk_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.DI
   1.84 ns logic, 7.57 ns routing

The logic depth was that of run 12, where the same path reached 126.9 MHz.
What moved was the placement. In run 13 the gearboxes sit at the pin edge
(columns 3 to 28 and 95 to 123, against 22 to 52 and 88 to 112 in run 12),
next to the receiver's ring that feeds far-end loopback, and the encoders
follow them, while the byte stage stays by the crossbar. The long route
therefore landed on the deepest register-to-register path. The kept
transmitter hierarchy changed no LUT depth, and no cell of these paths was
outside its region.

The seed 3 cell was a receiver LUT (``framed & ... & !rx_test``), not a
core cell as the run 13 record says. The floorplan hook counted the core
flip-flops on its input nets and sent it to the centre band, and the
annealing refinement then pulled it 19 tiles toward its receiver, because a
swap checks the region of the moved cell only.

Fix
---

* The disparity-independent part of the 8b/10b code moves ahead of the
  stage-2 register (``enc_8b10b_form``), so two to four LUT levels are left
  after it. Output and latency are unchanged bit for bit, and the
  transmitter alone reaches 187 MHz on clk_sym against 159.6 to 163.4.
* The hook gives a centre-band LUT the half that holds all but one of the
  cells wired to it (229 LUTs in this netlist).

Results
-------

.. list-table:: Four seeds of run 14 (Fmax in MHz)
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
     - 113.7
     - 98.0
     - 172.0
     - 169.0
     - 95.9
     - none
     - 60
     - 0
     - pass
   * - 2
     - 129.0
     - 102.9
     - 182.6
     - 178.3
     - 93.9
     - none
     - 53
     - 0
     - pass
   * - 3
     - 127.0
     - 109.4
     - 167.4
     - 175.6
     - 93.9
     - none
     - 60
     - 0
     - pass
   * - 4
     - 129.3
     - 104.2
     - 176.5
     - 181.9
     - 93.9
     - none
     - 51
     - 0
     - pass

::

   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 38 of 99974 constrained cells outside their region, at most 8 tiles
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation

Every seed passes the placement check now, at most 8, 6, 5 and 4 tiles out
on seeds 1 to 4. Seeds 2 to 4 gained 11 to 23 MHz on clk_sym. On seed 1 the
transmitter is no longer the limit. Its worst path starts at ``dec_ready[3]``
of the core's reset tracking (named by synthesis after a management reset
net), which the placer left alone at (54,30) while its 18 loads lie around
rows 37 to 60, and runs through the acquisition logic into the header-load
carry chain, 1.65 ns logic and 7.14 ns routing. The flip-flop is in its
right region, so the hook cannot help it.

The run was not a release run. The transmitter and hook changes go into
run 15 unchanged.
