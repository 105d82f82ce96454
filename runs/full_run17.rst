Full-size run 17
================

Run 17 took commit 50fa2f1 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. It is the first full-size run with the
transmitter's stage-2 regions, the reshaped acquisition choice, the stale
offset rule, the tap reload and the kept pair update together. Synthesis
gave 53,008 LUT4, 2,872 CCU2C, 35,849 TRELLIS_FF and 120 DP16KD, 62,350
TRELLIS_COMB (74 %) after packing. The machine ran top-level simulations
beside it at a load of 18 to 26 on 15 cores, and ``make full`` ended with
status 0 after 3,740 s, each seed routing in 43 to 45 min.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 133.4 | 80.4 | 155.2 | 168.2 | 84.1 | 760.5 | none | 45 | 0 | PASS
   2 | 129.9 | 77.1 | 169.6 | 175.1 | 80.3 | 707.2 | none | 45 | 0 | PASS
   3 | 123.2 | 81.2 | 164.4 | 162.0 | 82.4 | 648.5 | none | 45 | 0 | PASS
   4 | 130.5 | 100.8 | 170.9 | 172.6 | 83.8 | 736.4 | none | 43 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   bitstream of seed 1: 1526759 bytes in 2 s, USERCODE 0x50fa2f10

Every seed now reaches 115 MHz on clk_sym. Neither path shape of run 16
limits it any more. The worst clk_sym paths are a receiver framer path of
link 5 on seed 1 (7.50 ns, 4 logic cells) and of link 0 on seed 2 (7.70 ns,
7 cells), and on seeds 3 and 4 the clk_dec reset stage of the reset
controller into the acquisition's ``acquire_now`` and ``acquire_first``
(8.12 and 7.66 ns, 8 cells). That path has 0.58 ns of slack at 115 MHz
on seed 3 and was left alone.

The placement check passed on every seed, with 44 to 66 of 98,567
constrained cells outside their region, at most 10 tiles away. The pin,
I/O, crossing and hold checks passed on every seed.

.. list-table:: Before and after, clk_sym in MHz
   :header-rows: 1

   * - Seed
     - Run 16 (578a3e8)
     - Run 17 (50fa2f1)
   * - 1
     - 113.8
     - 133.4
   * - 2
     - 109.9
     - 129.9
   * - 3
     - 117.2
     - 123.2
   * - 4
     - 118.0
     - 130.5

No placement picture was kept from this run. It is not the release run,
because the receiver and the core changed after it.
