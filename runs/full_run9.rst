Full-size run 9
===============

Run 9 took commit 03287a2 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. The
only change since run 8 is in the fabric core: each link now has its own
``tx_start`` flop, kept apart in synthesis and placed with the link, where
run 8 had one merged flop driving all eight transmitters across the die.
The flop is loaded from a registered decode of the slot cycle, which a
simulation check compares with the cycle counter. The netlist has 46,539
LUT4, 28,790 TRELLIS_FF and 120 DP16KD, 53,349 TRELLIS_COMB (63 %) after
packing. ``make full`` took 66 min and ended with status 0.

Results
-------

.. list-table:: Four seeds of run 9 (Fmax in MHz)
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
   * - 1 (committed)
     - 129.0
     - 100.0
     - 184.8
     - 194.2
     - 90.6
     - none
     - 49
     - 0
   * - 2
     - 124.9
     - 102.7
     - 179.2
     - 175.9
     - 90.8
     - none
     - 51
     - 0
   * - 3
     - 132.5
     - 103.0
     - 186.7
     - 184.4
     - 91.8
     - none
     - 55
     - 0
   * - 4
     - 127.8
     - 103.4
     - 189.3
     - 192.6
     - 91.5
     - none
     - 54
     - 0

::

   PASS: seed 1 and 3 other seed(s) meet every clock
   crossings.py: every clock pair and every crossing path within its bound
   check_hold.py: no hold violation
   bitstream of seed 1: 1392768 bytes in 5 s

clk_sym gains 10 to 17 MHz on every seed, and its worst margin grows from
11.6 % to 24.9 %. The placement check passed on every seed, with 65 to 99 of
82,496 constrained cells outside their region and none more than 9 tiles
out. The crossing check passed on every seed, with the slot-event strobe at
0.94 to 1.12 ns against 9.5 ns.

.. list-table:: Before and after (MHz, worst to best seed)
   :header-rows: 1

   * - Run
     - Commit
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
   * - 8
     - 65b0250
     - 111.6 to 118.9
     - 101.8 to 105.7
     - 177.1 to 193.1
     - 185.9 to 204.8
     - 88.2 to 92.7
   * - 9
     - 03287a2
     - 124.9 to 132.5
     - 100.0 to 103.4
     - 179.2 to 189.3
     - 175.9 to 194.2
     - 90.6 to 91.8

Worst path
----------

No seed has a clk_sym path that crosses the die any more. On seeds 1 and 2
the worst path is the timer acquisition in the fabric core, from the
synchronizer that releases clk_dec's reset through the tag-write and
acquisition-request logic to the slot timer load (seed 1, 7.75 ns, 1.65 ns
logic and 6.10 ns routing)::

   clk-to-q  0.40  0.40 Source management.u_reset_ctrl.u_dec.stage_..._TRELLIS_FF_LSR.Q
   setup     0.00  7.75 Source core.header_load_..._TRELLIS_FF_Q.DI

On seeds 3 and 4 it runs from link 6's own ``tx_start`` into its RS encoder,
inside the right region (seed 3, 7.55 ns, 1.65 ns logic and 5.89 ns
routing)::

   clk-to-q  0.40  0.40 Source g_link[6].transmitter.core.tx_start_TRELLIS_FF_Q.Q
   setup     0.00  7.55 Source g_link[6].transmitter.core.encoder.remainder_next_..._TRELLIS_FF_Q.DI

Not checked
-----------

* Hold between clocks and the IOLOGIC and edge-clock paths, as in run 8.
* The per-pair counters are not in this run. Run 10 closes the image with
  them.
