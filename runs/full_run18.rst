Full-size run 18
================

Run 18 took commit 3745af6 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. It is the closure run of release 1.5.
Against run 17 it adds the eye sweep's input check in the receiver and
VERSION 0x00010500. Synthesis gave 53,163 LUT4, 2,872 CCU2C, 35,881
TRELLIS_FF and 120 DP16KD, 62,505 TRELLIS_COMB (74 %) after packing. It
ran beside the other release items at a load of 40 to 63 on 15 cores, with
nextpnr at normal priority and the simulations lowered, and ``make full``
ended with status 0 after 3,719 s.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 127.3 | 80.4 | 162.5 | 182.7 | 83.8 | 662.7 | none | 44 | 0 | PASS
   2 | 136.1 | 87.7 | 156.4 | 191.9 | 80.8 | 646.8 | none | 36 | 0 | PASS
   3 | 124.5 | 101.9 | 175.3 | 178.2 | 81.4 | 650.2 | none | 35 | 0 | PASS
   4 | 129.4 | 87.0 | 158.9 | 176.7 | 85.4 | 765.7 | none | 34 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 54 of 98754 constrained cells outside their region, at most 8 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   bitstream of seed 1: 1528389 bytes in 3 s, USERCODE 0x3745af60 (commit 3745af605a7c..., clean tree)

Every seed meets every clock with no relaxing option and passes the pin,
I/O, placement, crossing (setup and hold) and hold checks. The router took
640 to 1,271 s a seed. The placement check found 54, 66, 65 and 54 cells
outside their regions, at most 8, 5, 13 and 5 tiles. On seed 1 the QSPI
inputs take 0.991 ns against 2.0 ns, the ``qspi_io`` drivers 2.182 ns
against 4.0 ns and the slot-event strobe 0.943 ns against 9.5 ns. The I/O
budgets of doc/crossings.rst are recomputed from seed 1 and keep 1.009 ns
at least.

Every seed reaches the 115 MHz aimed for on clk_sym. The two path shapes of
run 16 are gone. On seeds 1, 2 and 4 the worst path now runs from the
core's receive test request register (``rx_test``) into a receiver's eye
trainer (7.35 to 7.85 ns, 6 logic cells), and on seed 3 from the trainer's
tap command register into the loopback enable of link 2 (8.03 ns, 7 logic
cells). Both stay inside each receiver's own logic after one hop from the
core.

.. list-table:: Before and after, run 16 (578a3e8) and run 18 (3745af6), MHz
   :header-rows: 1

   * - Seed
     - clk_sym 16
     - clk_sym 18
     - clk_dec 16
     - clk_dec 18
     - clk_link left 16
     - clk_link left 18
     - clk_link right 16
     - clk_link right 18
     - clk_mgmt 16
     - clk_mgmt 18
   * - 1
     - 113.8
     - 127.3
     - 87.3
     - 80.4
     - 156.1
     - 162.5
     - 160.9
     - 182.7
     - 87.6
     - 83.8
   * - 2
     - 109.9
     - 136.1
     - 92.4
     - 87.7
     - 162.3
     - 156.4
     - 165.6
     - 191.9
     - 85.6
     - 80.8
   * - 3
     - 117.2
     - 124.5
     - 88.6
     - 101.9
     - 170.7
     - 175.3
     - 185.7
     - 178.2
     - 82.8
     - 81.4
   * - 4
     - 118.0
     - 129.4
     - 78.0
     - 87.0
     - 158.5
     - 158.9
     - 169.2
     - 176.7
     - 82.5
     - 85.4

The targets are 100, 50, 125, 125 and 25 MHz, and 115 MHz is aimed for on
clk_sym. Run 16 routed each seed in 49 to 52 min, run 18 in 34 to 44 min.

The placement picture of seed 1 is runs/full_run18_placement.png.
