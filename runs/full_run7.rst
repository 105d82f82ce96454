Full-size run 7
===============

Run 7 took commit cd9f058 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. It
has the RTL of run 6 (each receiver mapped on its own, registered framer
read addresses) and the two floorplan fixes that runs 5 and 6 called for
(runs/full_run5_6.rst): a LUT that drives a wide net goes with the flops of
that net, and the ``qspi_pins`` region also holds the ``qspi_io`` output and
enable flops. The netlist is that of run 6 (sha256 ``518423c4...``): 46,298
LUT4, 1,820 CCU2C, 256 TRELLIS_DPR16X4, 28,689 TRELLIS_FF and 120 DP16KD,
53,092 TRELLIS_COMB (63 %) after packing. The machine also ran the
full-length and release runs, at a load of 7 to 11 on 15 cores. ``make
full`` took 1 h 18 min and ended with status 0.

Results
-------

.. list-table:: Four seeds of run 7 (Fmax in MHz)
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
     - 123.6
     - 103.2
     - 192.5
     - 177.6
     - 94.0
     - 737
     - met
     - none
     - 56
     - 0
   * - 2
     - 120.3
     - 100.0
     - 186.7
     - 177.2
     - 88.0
     - 647
     - met
     - none
     - 68
     - 0
   * - 3
     - 109.0
     - 101.6
     - 164.4
     - 184.9
     - 89.8
     - 649
     - met
     - none
     - 69
     - 0
   * - 4
     - 115.6
     - 103.3
     - 187.5
     - 166.9
     - 91.4
     - 692
     - met
     - none
     - 57
     - 0

Every clock is met on all four seeds, with 9 % margin on clk_sym at worst.
Router1 took 2,435 to 3,184 s. ``check_hold.py`` found no hold violation on
any seed. The shortest arrivals it lists per capture clock are 0.41 to 0.93
ns (seed 1), which nextpnr checks against zero hold within each clock.
``ecppack`` wrote the bitstream of seed 1, 1,390,701 bytes, in 6 s::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 123.6 | 103.2 | 192.5 | 177.6 | 94.0 | 737.5 | none | 56 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock
   bitstream of seed 1: 1390701 bytes in 6 s

.. list-table:: Before and after (MHz, worst to best seed)
   :header-rows: 1

   * - Run
     - Commit
     - clk_sym
     - clk_link left
     - clk_link right
     - Seeds meeting every clock
     - Checks
   * - 1, no floorplan
     - 494d4b8
     - 106.2 to 112.4
     - 136.4 to 149.9
     - 169.4 to 174.9
     - 2 of 2 finished
     - none then
   * - 3, LUTs by register majority
     - 451f8e1
     - 95.45 to 103.52
     - 150.3 to 164.4
     - 155.6 to 172.4
     - 1 of 4
     - QSPI inputs, placement seed 1
   * - 5, receivers mapped alone
     - 99d3de7
     - 114.7 to 119.3
     - 181.3 to 205.0
     - 168.5 to 184.7
     - 4 of 4
     - placement all seeds, QSPI enable
   * - 7
     - cd9f058
     - 109.0 to 123.6
     - 164.4 to 192.5
     - 166.9 to 184.9
     - 4 of 4
     - all pass

Checks
------

The placement check passed on every seed, with 63 to 79 of 82,136
constrained cells outside their region and none more than 13 tiles out. The
crossing check passed on every seed, pair by pair and path by path::

   unclocked        clk_mgmt              6     1.045     2.000  ``management.u_qspi.u_pins.meta*``
   clk_mgmt         unclocked             8     2.375     4.000  ``qspi_io[*]$tr_io.*``
   strobe: core.ev_strobe_TRELLIS_FF_Q -> core.ev_strobe_TRELLIS_FF_DI.M 0.971 ns, bound 9.500 ns
   crossings.py: every clock pair and every crossing path within its bound

The QSPI inputs reach their first flops in 1.05 to 1.08 ns and the
``qspi_io`` drivers and enables their pads in 2.16 to 2.38 ns over the four
seeds. ``io_budget.py`` on seed 1 finds margin on every line of the QSPI
and reference budgets (doc/crossings.rst, I/O budgets), including the 45 ns IO hold that run 3 missed. ``check_io.py``
found every port at its ball and IO type.

Worst path
----------

The framer path of runs 1 to 4 no longer appears. Seeds 1, 3 and 4 end on
the transmitters' ``tx_start``, which synthesis merged into one flop for all
eight links and named after link 0. On seed 3 it drives link 4's RS encoder
across the die (9.17 ns, 2.34 ns logic and 6.84 ns routing)::

   clk-to-q  0.40  0.40 Source g_link[0].transmitter.core.tx_start_TRELLIS_FF_Q.Q
   setup     0.00  9.17 Source g_link[4].transmitter.core.encoder.remainder_next_..._TRELLIS_FF_Q_1.DI

Seed 2 ends inside link 1's transmitter header select (8.31 ns). The merged
``tx_start`` is the next path to treat if a later change costs margin, for
example by keeping one copy per link.

Placement
---------

.. image:: full_run7_placement.png

Seed 1 before routing, coloured by unit as in run 3. The receivers (orange)
and transmitters (green) sit along the top and bottom of each half, the
decoders (blue) fill the sides, and the core (purple) and management (red)
the centre band, with the QSPI flops at its top edge.

Not checked
-----------

* Hold between clocks, which nextpnr does not analyse (doc/crossings.rst,
  Hold), and the IOLOGIC and edge-clock paths, which rest on the arithmetic
  of doc/crossings.rst.
* Timing at the fast corner. nextpnr has one timing model for this device.
