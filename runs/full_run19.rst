Full-size run 19
================

Run 19 took commit 2c332da through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. Against run 18 (3745af6) the RTL
changes in four places, all laid out together in this one run:

* The slot timer keeps one parity against ``dec_phase`` from its reset, so
  no acquisition moves ``tx_start`` by an odd count and no output lane moves
  its code-group boundary (specification, Acquisition, drop and output
  timing).
* Each link has a missing-slot count, and a live link with no tag of its
  own for a whole wrap leaves live, so the wrap drop recovers a timer after
  an upstream renumbering with every link up (Live links).
* The eye trainer keeps a map of its sweep and confirms it before placing a
  lane: the middle of the widest run is measured again and every dirty tap
  beside a run, and one in w of each dirty row, is probed (Eye training).
* The board reset marks every capture entry unwritten, and word 63 of an
  unwritten entry reads a value that no sequence number matches
  (interface, Errored-cell capture).

Synthesis gave 55,187 LUT4 (run 18: 53,163), 3,080 CCU2C, 40,955 TRELLIS_FF
(35,881) and 120 DP16KD, 65,137 TRELLIS_COMB (77 %, run 18 74 %) after
packing. The trainer's tap maps add most of the flip-flops (1,910 a
receiver out of context against 1,304). The run went beside CI and the
full-length and netlist runs at a load of 20 to 41 on 15 cores, with
nextpnr at normal priority, and ``make full`` ended with status 0 after
4,308 s. Commit 7910f83, on which the other release items ran, changes only
the soak generator, the testbench notes and documents against 2c332da, so
the layout is that of 7910f83 too.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 127.4 | 97.9 | 170.7 | 168.9 | 84.5 | 646.8 | none | 56 | 0 | PASS
   2 | 132.7 | 81.1 | 167.6 | 162.0 | 89.0 | 754.1 | none | 56 | 0 | PASS
   3 | 128.7 | 81.1 | 168.2 | 175.7 | 82.4 | 737.5 | none | 56 | 0 | PASS
   4 | 110.0 | 86.2 | 167.8 | 184.7 | 85.7 | 724.1 | none | 61 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 60 of 106433 constrained cells outside their region, at most 9 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   io_budget: every line has margin   (seed 1, least 0.842 ns)
   bitstream of seed 1: 1575526 bytes in 7 s, USERCODE 0x2c332da0 (commit 2c332dacdab1..., clean tree)

Every seed meets every clock with no relaxing option and passes the pin,
I/O, placement, crossing (setup and hold) and hold checks. The placement
check found 60, 70, 41 and 69 cells outside their regions, at most 9, 7, 5
and 5 tiles. The shortest hold arrival on seed 1 is 0.579 ns (clk_sym). The
I/O budgets of doc/crossings.rst are recomputed from seed 1. Their least
margin is 0.842 ns on the QSPI pad to first flop line and the IO hold
(run 18: 1.009 ns), because the ``qspi_cs_n`` input route grew from 0.991
to 1.158 ns.

Seeds 1 to 3 keep clk_sym above the 115 MHz aimed for. Seed 4 reaches
110.0 MHz, above the 100 MHz clock but under that aim. Its worst path runs
from a core flop through the acquisition candidates and the first-link
chain into the acquisition position (``start_pos``), 9.09 ns of which 7.07
routing, with the new parity term on the request. Seed 1's worst clk_sym
path runs from the core's live register through the same candidate chain
into the enable of a slot register, and seed 2's from a flop named after a
receiver's tap map into a carry chain named after the acquisition link
register. The acquisition chain was the worst path of run
16 too, and the core alone reaches 149.1 to 161.8 MHz on clk_sym out of
context on 7910f83, so the shortfall is placement across the die, not
logic depth.

.. list-table:: Before and after, run 18 (3745af6) and run 19 (2c332da), MHz
   :header-rows: 1

   * - Seed
     - clk_sym 18
     - clk_sym 19
     - clk_dec 18
     - clk_dec 19
     - clk_link left 18
     - clk_link left 19
     - clk_link right 18
     - clk_link right 19
     - clk_mgmt 18
     - clk_mgmt 19
   * - 1
     - 127.3
     - 127.4
     - 80.4
     - 97.9
     - 162.5
     - 170.7
     - 182.7
     - 168.9
     - 83.8
     - 84.5
   * - 2
     - 136.1
     - 132.7
     - 87.7
     - 81.1
     - 156.4
     - 167.6
     - 191.9
     - 162.0
     - 80.8
     - 89.0
   * - 3
     - 124.5
     - 128.7
     - 101.9
     - 81.1
     - 175.3
     - 168.2
     - 178.2
     - 175.7
     - 81.4
     - 82.4
   * - 4
     - 129.4
     - 110.0
     - 87.0
     - 86.2
     - 158.9
     - 167.8
     - 176.7
     - 184.7
     - 85.4
     - 85.7

The placement of seed 1 is pictured in runs/full_run19_placement.png.

Release items on 7910f83
------------------------

We cloned the tree afresh into empty folders, linked each ``build/`` to an
empty cache folder and ran each item with ``scripts/release.sh ITEM`` and an
empty ``HOME``, side by side at a load of 12 to 41. The full-length runs and
the netlist smoke test ran on 2c332da, whose testbench and RTL are those of
7910f83.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Item
     - Wall time
     - Result
   * - ``make full`` on 2c332da
     - 4,308 s
     - passed, the run above
   * - ``make -j8 ci`` on 7910f83
     - 2,775 s
     - passed: 211 model tests, five unit testbenches with their new
       planted faults, the framer proof, 30 top-level scenarios with 18
       planted copies and the planted cell fault (soak seeds 1 and 4 of
       version 7 among them), synthesis, packing, floorplan sizing, the
       four-state run and the planted-bug check (5 of 5 caught). On 2c332da
       the same item failed on soak seed 1 alone, whose version 6 draw held
       real cells only to cell 64, which the confirmed sweep outlasts at
       power-up, so another link took the timer
   * - ``make -j8 ci`` on 5d4fcae
     - 1,816 s
     - passed alone on an idle machine, over the 20 minutes aimed for
   * - ``make model`` on 7910f83
     - 242 s
     - passed: both Murphi models clean (flip_pipeline 6,809,731 states in
       179 s), six planted faults caught
   * - ``scripts/ooc/units.sh`` on 7910f83
     - 676 s
     - passed: every clock of every unit a third above its rate on three
       seeds; core clk_sym 149.1 to 161.8 MHz, receiver 152.5 to 157.6,
       transmitter 180.8 to 183.8 against 133.4
   * - release scenarios on 7910f83
     - 2,940 s
     - the CI set passed as the first part of ``tb/top/run_release.sh``,
       which was then stopped; the release list ran from its own clean clone
       six at a time: 31 of 32 scenarios and all 19 planted inputs pass
       (restart_step_planted fails on the 10 ns step, as it must). acquire_odd
       failed: ``the first acquisition moved the timer 4095 clk_sym cycles
       back, an even count is stated``. That move is the timer's parity skip
       after its reset, not an acquisition. 4798473 passes over it, and there
       acquire_odd and acquire_even pass
   * - ``tb/top/run_full.sh`` on 2c332da
     - 9,316 s
     - passed: clean, flip and link loss at 4,096 slots; 8,193 data cells on
       every output over two wraps and one slot, 100.00 MB/s per output,
       94.03 to 94.07 MB/s with the lost link, latency 7,666.2 to
       7,678.1 ns, all 128 pair counters in range, no code-group error
   * - ``make netlist`` on 2c332da
     - 5,808 s
     - passed, its planted fault caught on the same netlist (output 0,
       index 1158)
   * - ``make coverage`` on 7910f83
     - 6,013 s
     - failed as an item on acquire_odd (above). The 62 scenarios and 22
       unit testbench runs that passed give 98.1 % at the top level and
       99.3 % with the unit testbenches (95.4 % without the 123 excluded
       lines)
   * - ``make soak``, ``make soak-mutants``, ``mgmtplants``
     - not run
     - left out for time on this machine

Restart steps measured on 7910f83, against the specification's 40 ns:

::

   restart_step   -20/-22, +8, +14, -24, +12/+14, 0/-4, +10/+14 ns   (56 steps, largest 24.000 ns)
   cal_resets     +18, -16/-24 ns
   soak seed 1    -4, +7 to +10, +2 to +6, -14 to -18 ns
   cal_ref_loss   -12/-14, +2, +10 ns

restart_step gave exactly the steps it gave on 2e9cc64, before the timer's
parity rule, and cal_resets moved from −22 and +4/−4 ns there to the steps
above. Nothing here removes the causes of
the step (README, known issue 3).
