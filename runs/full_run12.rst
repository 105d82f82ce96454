Full-size run 12
================

Run 12 took commit affb7c1 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. It is
the closure run of release 1.2. Synthesis gave the netlist of runs 10 and 11
byte for byte (sha256 ``71dfd9fb...``): 46,926 LUT4, 1,848 CCU2C, 256
TRELLIS_DPR16X4, 29,112 TRELLIS_FF and 120 DP16KD, 53,812 TRELLIS_COMB
(64 %) after packing. Against run 11 only the floorplan hook and the flow
summary changed: a LUT whose neighbours lie in both halves goes to the
centre band, and a seed counts only when its pin, I/O and placement checks
passed (floorplan notes, Regions and Placement check). ``make full`` took
39 min, with ``make -j8 ci`` of the same commit beside it, and ended with
status 0.

Results
-------

.. list-table:: Four seeds of run 12 (Fmax in MHz)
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
     - 129.5
     - 103.3
     - 183.7
     - 210.6
     - 92.9
     - 722.5
     - met
     - none
     - 32
     - 0
   * - 2
     - 126.9
     - 103.7
     - 183.0
     - 193.2
     - 87.3
     - 709.2
     - met
     - none
     - 29
     - 0
   * - 3
     - 125.2
     - 101.2
     - 176.7
     - 195.1
     - 94.3
     - 736.4
     - met
     - none
     - 29
     - 0
   * - 4
     - 130.4
     - 99.5
     - 184.5
     - 203.1
     - 95.4
     - 630.5
     - met
     - none
     - 29
     - 0

::

   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   crossings.py: every clock pair and every crossing path within its bound
   check_hold.py: no hold violation
   bitstream of seed 1: 1401561 bytes in 2 s

The targets are clk_sym 100, clk_dec 50, clk_link 125 and clk_mgmt 25 MHz,
with no relaxing option; clk_sym keeps 25.2 % margin at worst. Every seed
passed the pin and I/O checks and the placement check, with 69 to 91 of
83,112 constrained cells outside their region and none more than 5 tiles
out (at most 14 in run 8). The crossing check passed on every seed: QSPI
inputs 1.05 ns against 2.0 ns, ``qspi_io`` drivers 2.18 to 2.36 ns against
4.0 ns, slot-event strobe 0.78 to 1.13 ns against 9.5 ns. ``check_hold.py``
found no hold violation on any seed. ``io_budget.py`` on seed 1 finds
margin on every line of the QSPI and reference budgets, 0.955 ns at least
(pad to first flop and IO hold).

.. list-table:: Before and after (worst to best seed)
   :header-rows: 1

   * - Run
     - Commit
     - LUT4
     - TRELLIS_FF
     - DP16KD
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
   * - 8 (release 1.1)
     - 65b0250
     - 46,499
     - 28,710
     - 120
     - 111.6 to 118.9
     - 101.8 to 105.7
     - 177.1 to 193.1
     - 185.9 to 204.8
     - 88.2 to 92.7
   * - 12
     - affb7c1
     - 46,926
     - 29,112
     - 120
     - 125.2 to 130.4
     - 99.5 to 103.7
     - 176.7 to 184.5
     - 193.2 to 210.6
     - 87.3 to 95.4

The pair counters, the eight ``tx_start`` flops and the input numbers of
the slot events add 427 LUT4 and 402 flip-flops and no block RAM.

Worst path
----------

No seed has a clk_sym path that crosses the die. Seeds 3 and 4 end on the
timer acquisition in the fabric core, from the synchronizer that releases
clk_dec's reset into the registered header load (seed 4, 7.67 ns, 1.84 ns
logic and 5.83 ns routing)::

   clk-to-q  0.40  0.40 Source management.u_reset_ctrl.u_dec.stage_..._TRELLIS_FF_LSR.Q
   setup     0.00  7.67 Source core.header_load_..._TRELLIS_FF_Q.DI

Seeds 1 and 2 end inside one transmitter, in its byte selection (seed 1,
link 3, 7.72 ns, 1.65 ns logic and 6.07 ns routing) or from its byte stage
into the gearbox (seed 2, link 7, 7.88 ns)::

   clk-to-q  0.40  0.40 Source g_link[3].transmitter.core.select_byte_..._TRELLIS_FF_Q.Q
   setup     0.00  7.72 Source g_link[3].transmitter.core.select_byte_..._TRELLIS_FF_Q.DI

Placement
---------

.. image:: full_run12_placement.png

Seed 1 before routing, coloured by unit as in run 3.

Not checked
-----------

* Hold between clocks, which nextpnr does not analyse (doc/crossings.rst,
  Hold), and the IOLOGIC and edge-clock paths, which rest on the arithmetic
  of doc/crossings.rst.
* Timing at the fast corner. nextpnr has one timing model for this device.
