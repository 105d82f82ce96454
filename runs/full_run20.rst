Full-size run 20
================

Run 20 took commit 4068225 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. Against run 19 (2c332da) the RTL
changes in the core alone. Each link has an outside count, and a framed
link whose good cells land just outside the tag window for a whole wrap
while another link is live drops the timer as a late offset does
(specification, Acquisition and Live links). This recovers links that an
upstream renumbering splits across the window's end, which before kept
the links inside live on the timer and left the others out for good.

The first form of the count compared the event's slot with the window
twice in a row, and the core alone reached only 129.1 to 130.1 MHz on
clk_sym out of context (target 133.4), its worst path running through
both carry chains into ``just_outside``. The range is now decoded from one
subtraction against a second window base two slots back, and the core
alone reaches 151.5 to 158.0 MHz. A further commit replaced an ``inside``
set by compares, because Icarus cannot build it. That is the RTL of run 20.

Synthesis gave 55,518 LUT4 (run 19: 55,187), 3,185 CCU2C (3,080), 41,096
TRELLIS_FF (40,955) and 120 DP16KD, 65,746 TRELLIS_COMB (78 %, run 19 77 %)
after packing. The run went beside CI, coverage, the release scenarios and
the full-length and netlist runs at a load of 15 to 40 on 15 cores, with
nextpnr at normal priority, and ``make full`` ended with status 0 after
4,725 s.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 119.9 | 86.3 | 162.3 | 177.1 | 83.0 | 765.7 | none | 69 | 0 | PASS
   2 | 118.3 | 82.6 | 161.0 | 176.0 | 84.3 | 736.4 | none | 69 | 0 | PASS
   3 | 122.8 | 80.9 | 183.3 | 191.2 | 80.8 | 766.3 | none | 67 | 0 | PASS
   4 | 117.6 | 79.9 | 179.9 | 178.2 | 82.2 | 741.3 | none | 69 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 60 of 107197 constrained cells outside their region, at most 9 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   io_budget: every line has margin   (seed 1, least 0.855 ns)
   bitstream of seed 1: 1588507 bytes in 4 s, USERCODE 0x40682250 (commit 406822561fc9..., clean tree)

Every seed meets every clock with no relaxing option and passes the pin,
I/O, placement, crossing (setup and hold) and hold checks. The placement
check found 60, 55, 60 and 34 cells outside their regions, at most 9, 7, 6
and 5 tiles. The I/O budgets of doc/crossings.rst are recomputed from
seed 1 of this run. Their least margin is 0.855 ns on the QSPI pad to first
flop line and the IO hold (run 19: 0.842 ns), now set by the ``qspi_sclk``
input route of 1.145 ns.

All four seeds keep clk_sym above the 115 MHz aimed for, seed 4 among them
(110.0 MHz in run 19). The worst clk_sym paths are 8.1 to 8.5 ns, 6.5 to
7.4 ns of it routing: on seeds 1 and 2 from the core's live register into
the live and tag-write logic, on seed 3 from ``slot_usable`` into the tag
write, and on seed 4 inside the receiver of link 1 from its loss flag into
the framer's toggle synchronizer.

.. list-table:: Before and after, run 19 (2c332da) and run 20 (4068225), MHz
   :header-rows: 1

   * - Seed
     - clk_sym 19
     - clk_sym 20
     - clk_dec 19
     - clk_dec 20
     - clk_link left 19
     - clk_link left 20
     - clk_link right 19
     - clk_link right 20
     - clk_mgmt 19
     - clk_mgmt 20
   * - 1
     - 127.4
     - 119.9
     - 97.9
     - 86.3
     - 170.7
     - 162.3
     - 168.9
     - 177.1
     - 84.5
     - 83.0
   * - 2
     - 132.7
     - 118.3
     - 81.1
     - 82.6
     - 167.6
     - 161.0
     - 162.0
     - 176.0
     - 89.0
     - 84.3
   * - 3
     - 128.7
     - 122.8
     - 81.1
     - 80.9
     - 168.2
     - 183.3
     - 175.7
     - 191.2
     - 82.4
     - 80.8
   * - 4
     - 110.0
     - 117.6
     - 86.2
     - 79.9
     - 167.8
     - 179.9
     - 184.7
     - 178.2
     - 85.7
     - 82.2

The placement of seed 1 is pictured in runs/full_run20_placement.png.
