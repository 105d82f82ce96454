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

Release items
-------------

We cloned the tree afresh into empty folders, linked each ``build/`` to an
empty cache folder and ran each item with ``scripts/release.sh ITEM`` and an
empty ``HOME``, side by side at a load of 5 to 40. The full-length runs and
the netlist smoke test ran on 4068225 itself. The later commits add only
tests, the planted-fault rows, coverage exclusions and documents, and their
RTL is that of 4068225: 307c59d adds the model's outside count and the
split renumbering scenarios, 5da721f the core's unit tests and planted
faults, and b3edab3 moves three coverage exclusions to the lines that the
outside count shifted.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Item
     - Wall time
     - Result
   * - ``make full`` on 4068225
     - 4,725 s
     - passed, the run above
   * - ``make -j8 ci`` on 5da721f
     - 3,280 s
     - passed beside the other items: 217 model tests, five unit
       testbenches (the core's with outside, outside@245, outsidecount,
       outsidefar and outsidelate@400), the framer proof, 30 top-level
       scenarios with 18 planted copies and the planted cell fault (soak
       seeds 1 and 4 among them), synthesis, packing, floorplan sizing, the
       four-state run and the planted-bug check (5 of 5 caught)
   * - ``make model`` on 5da721f
     - 125 s
     - passed: both Murphi models clean (flip_pipeline 6,809,731 states),
       six planted faults caught
   * - ``scripts/ooc/units.sh`` on 5da721f
     - 311 s
     - failed on the core's seed 2: clk_sym 127.37 MHz against 133.4, worst
       path 7.85 ns with 6.20 ns of routing from the timer state through the
       event qualification into an outside-count flag's clock enable.
       Seeds 1 and 3 reach 145.1 and 141.4 MHz, and every other unit meets
       every target on all three seeds (receiver clk_sym 152.5 to 157.6,
       transmitter 180.8 to 183.8 MHz)
   * - ``tb/top/run_full.sh`` on 4068225
     - 8,558 s
     - passed: clean, flip and link loss at 4,096 slots; 8,193 data cells on
       every output over two wraps and one slot, 100.00 MB/s per output,
       94.03 to 94.07 MB/s with the lost link, latency 7,666.2 to
       7,678.1 ns, all 128 pair counters in range, no code-group error
   * - ``make netlist`` on 4068225
     - 6,065 s
     - passed, its planted fault caught on the same netlist (output 0,
       index 1158)
   * - ``tb/top/run_release.sh`` on 307c59d
     - 9,290 s
     - passed: the CI set first, then 35 release scenarios pass and all 19
       planted inputs fail on their own checks. renumber_split,
       renumber_split_6 and renumber_split_early drop the timer on the
       outside count in read 258, 63 slots after the jump, the timer is
       taken again from link 4, 4 and 0, STATUS reads 0xFFFF0287 six wraps
       after the jump and every output forwards again with no phase step.
       restart_step measures 56 restart steps, the largest 24 ns, as on
       7910f83, and restart_step_planted fails on the 10 ns aim
   * - ``make coverage`` on b3edab3
     - 3,010 s
     - passed: 98.1 % at the top level over 66 scenarios, 99.3 % with the
       22 unit testbench runs (95.5 % without the 123 excluded lines). The
       same item on 307c59d failed after 7,268 s, because three exclusion
       entries of the core still named the lines that the outside count
       moved down. The check reports such an entry as stale, and b3edab3
       moves them
   * - ``make soak`` on bb42146
     - stopped
     - the 24 release seeds of 5 ms (draw version 7) ran, 18 pass, and
       1003, 1005, 1009, 1010, 1021 and 1024 fail first on the latency
       check after a restart (first failing latencies 7,635.0 to
       7,710.9 ns, outside the testbench's ±25 ns window). No draw dropped the timer on an outside count. The
       item was stopped for time before the committed cases
   * - ``make soak-mutants``, ``mgmtplants``
     - not run
     - left out for time on this machine

The core's planted faults of the outside count (``tb/unit/core/mutate.sh``,
seven rows) were run on the RTL of 4068225 and all seven are caught, with
the RAM collision model. Row M028 of the planted-fault table follows the
rewritten ``stale`` line and is caught by the core's unit testbench
(``scripts/mutants/run.sh M028``, clean run 1,091 s).

Trial on the core alone
-----------------------

A copy of 4068225 that registers each link's counted event before the
outside and inside flags, and lets the registered pulse of cycle 9 count in
cycle 10, gave the core alone 145.9, 143.2 and 160.4 MHz on clk_sym on the
same three seeds. It passed the core's renumber and late-offset tests but
was not run with the outside tests, not laid out at full size, and is not
in the tree (README, known issues).
