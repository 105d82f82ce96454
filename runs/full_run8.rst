Full-size run 8
===============

Run 8 took commit 65b0250 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. The
only change to the design since run 7 is the read delay of 245 cycles in
place of 247 (doc/specification.rst, Latency), which changes constants in
the fabric core. The flow and floorplan are those of run 7. The netlist
(sha256 ``bca19da2...``) has 46,499 LUT4, 1,828 CCU2C, 256 TRELLIS_DPR16X4,
28,710 TRELLIS_FF and 120 DP16KD, 53,309 TRELLIS_COMB (64 %) after packing.
The machine ran the release items of the same tree beside it, at a load of
4 to 11 on 15 cores. ``make full`` took 1 h 06 min and ended with status 0.

Results
-------

.. list-table:: Four seeds of run 8 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - ref monitor
     - Setup
     - Hold
     - Minutes
     - Unrouted arcs
   * - 1 (committed)
     - 111.6
     - 105.7
     - 192.4
     - 185.9
     - 92.7
     - 649
     - met
     - none
     - 54
     - 0
   * - 2
     - 116.8
     - 104.5
     - 178.9
     - 190.9
     - 88.8
     - 704
     - met
     - none
     - 53
     - 0
   * - 3
     - 116.3
     - 101.8
     - 193.1
     - 191.5
     - 88.2
     - 627
     - met
     - none
     - 40
     - 0
   * - 4
     - 118.9
     - 102.2
     - 177.1
     - 204.8
     - 90.7
     - 708
     - met
     - none
     - 49
     - 0

::

   PASS: seed 1 and 3 other seed(s) meet every clock
   crossings.py: every clock pair and every crossing path within its bound
   check_hold.py: no hold violation
   bitstream of seed 1: 1393997 bytes in 3 s

Every clock is met on all four seeds, with 11.6 % margin on clk_sym at
worst. Router1 took 1,329 to 2,170 s. ``check_hold.py`` found no hold
violation on any seed, with shortest arrivals of 0.41 to 1.09 ns per capture
clock on seed 1. ``ecppack`` wrote the bitstream of seed 1, 1,393,997 bytes,
in 3 s.

.. list-table:: Before and after (MHz, worst to best seed)
   :header-rows: 1

   * - Run
     - Commit
     - clk_sym
     - clk_link left
     - clk_link right
     - Seeds meeting every clock
   * - 3
     - 451f8e1
     - 95.45 to 103.52
     - 150.3 to 164.4
     - 155.6 to 172.4
     - 1 of 4
   * - 7
     - cd9f058
     - 109.0 to 123.6
     - 164.4 to 192.5
     - 166.9 to 184.9
     - 4 of 4
   * - 8
     - 65b0250
     - 111.6 to 118.9
     - 177.1 to 193.1
     - 185.9 to 204.8
     - 4 of 4

Checks
------

The placement check passed on every seed, with 73 to 82 of 82,194
constrained cells outside their region and none more than 14 tiles out.
The crossing check passed on every seed. The QSPI inputs reach their first
flops in 0.99 to 1.09 ns against 2.0 ns, the ``qspi_io`` drivers and enables
their pads in 2.17 to 2.56 ns against 4.0 ns, and the slot-event strobe
takes 1.15 to 1.35 ns against 9.5 ns. ``io_budget.py`` on seed 1 finds
margin on every line (doc/crossings.rst, I/O budgets), 0.914 ns at least,
on the QSPI pad to first flop and IO hold lines. ``check_io.py`` found every
port at its ball and IO type.

Worst path
----------

All four seeds end on the merged ``tx_start`` flop of the transmitters,
which drives the RS encoder of link 6 on the right side (seed 1, 8.96 ns,
1.84 ns logic and 7.12 ns routing)::

   clk-to-q  0.40  0.40 Source g_link[0].transmitter.core.tx_start_TRELLIS_FF_Q.Q
   setup     0.00  8.96 Source g_link[6].transmitter.core.encoder.remainder_next_..._TRELLIS_FF_Q.DI

This is the path that run 7 showed on three seeds. Keeping one
``tx_start`` per link would remove the crossing of the die.

Placement
---------

.. image:: full_run8_placement.png

Seed 1 before routing, coloured by unit as in run 3.

Not checked
-----------

* Hold between clocks, which nextpnr does not analyse (doc/crossings.rst,
  Hold), and the IOLOGIC and edge-clock paths, which rest on the arithmetic
  of doc/crossings.rst.
* Timing at the fast corner. nextpnr has one timing model for this device.
