Full-size run 21
================

Run 21 took commit a514a96 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. Against run 20 (4068225) the RTL
changes in the core alone. The write side used to put every stored cell's
words at ring entry h mod 16 as they arrived, while only the tag write was
gated by the tag window. A cell renumbered upstream far outside the window
(17 to 20 slots lower on the 32-slot build) then overwrote the words of an
entry whose tag was valid and still to be read, and the output sent one
cell's header with another cell's payload. A jump of 1 to 3 slots lower
could write the entry of the slot being read.

Stored cells now take each link's 16 ring entries in arrival order, and the
tag of slot h mod 16 records the entry with the other fields (specification,
Deskew buffer). The read of slot s takes the entry from the tag read in
cycle 0. An entry is written again at least 2,048 clk_sym cycles after its
cell started, and a tagged cell's last byte is read at most 1,144 cycles
after its event. The change adds a 4-bit pointer and entry field per link
on clk_dec, 4 bits to each tag (one more 16 × 4 LUT RAM per link) and a
4-bit read entry register per link. No block RAM and no crossing is added.

Synthesis gave 55,608 LUT4 (run 20: 55,518), 3,185 CCU2C (3,185), 41,220
TRELLIS_FF (41,096), 264 TRELLIS_DPR16X4 (256) and 120 DP16KD, 65,884
TRELLIS_COMB (79 %, run 20 78 %) after packing. The run went beside the
full-length, netlist, out-of-context and release scenario runs at a load of
15 to 28 on 15 cores, with nextpnr at normal priority, and ``make full``
ended with status 0 after 2,767 s.

::

   seed | clk_sym | clk_dec | clk_link_left | clk_link_right | clk_mgmt | reference monitor | hold | minutes | unrouted | result
   1 | 125.3 | 78.3 | 161.8 | 170.4 | 80.3 | 722.5 | none | 40 | 0 | PASS
   2 | 117.2 | 97.6 | 163.3 | 177.4 | 86.6 | 736.4 | none | 40 | 0 | PASS
   3 | 131.7 | 87.9 | 165.2 | 169.1 | 83.5 | 754.1 | none | 40 | 0 | PASS
   4 | 121.4 | 97.8 | 166.0 | 174.7 | 90.0 | 758.2 | none | 39 | 0 | PASS
   PASS: seed 1 and 3 other seed(s) meet every clock and pass their checks
   floorplan: 42 of 107447 constrained cells outside their region, at most 7 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   io_budget: every line has margin   (seed 1, least 0.863 ns)
   bitstream of seed 1: 1588949 bytes in 3 s, USERCODE 0xa514a960 (commit a514a9681f21..., clean tree)

Every seed meets every clock with no relaxing option and passes the pin,
I/O, placement, crossing (setup and hold) and hold checks. The placement
check found 42, 36, 42 and 21 cells outside their regions, at most 7, 8, 7
and 5 tiles. The I/O budgets of doc/crossings.rst are recomputed from
seed 1 of this run. Their least margin is 0.863 ns on the QSPI pad to first
flop line and the IO hold (run 20: 0.855 ns), set by the ``qspi_sclk``
input route of 1.137 ns.

All four seeds keep clk_sym above the 115 MHz aimed for. The worst clk_sym
paths are 7.6 to 8.5 ns, 5.7 to 7.2 ns of it routing: on seed 1 from the
core's timer position through a tag RAM read into the tag stage, on seed 2
from the core's receive test register into link 0's trainer, and on seeds
3 and 4 inside the receiver of link 4 (its lane decoder, and its loss flag
into the framer's toggle synchronizer).

.. list-table:: Before and after, run 20 (4068225) and run 21 (a514a96), MHz
   :header-rows: 1

   * - Seed
     - clk_sym 20
     - clk_sym 21
     - clk_dec 20
     - clk_dec 21
     - clk_link left 20
     - clk_link left 21
     - clk_link right 20
     - clk_link right 21
     - clk_mgmt 20
     - clk_mgmt 21
   * - 1
     - 119.9
     - 125.3
     - 86.3
     - 78.3
     - 162.3
     - 161.8
     - 177.1
     - 170.4
     - 83.0
     - 80.3
   * - 2
     - 118.3
     - 117.2
     - 82.6
     - 97.6
     - 161.0
     - 163.3
     - 176.0
     - 177.4
     - 84.3
     - 86.6
   * - 3
     - 122.8
     - 131.7
     - 80.9
     - 87.9
     - 183.3
     - 165.2
     - 191.2
     - 169.1
     - 80.8
     - 83.5
   * - 4
     - 117.6
     - 121.4
     - 79.9
     - 97.8
     - 179.9
     - 166.0
     - 178.2
     - 174.7
     - 82.2
     - 90.0

The placement of seed 1 is pictured in runs/full_run21_placement.png.

Units alone
-----------

``scripts/ooc/units.sh`` passed on a514a96 in 317 s. The core alone reaches
154.4, 140.4 and 157.3 MHz on clk_sym on seeds 1 to 3 against the
133.4 MHz target (run 20's RTL: 145.1, 127.4 and 141.4 MHz), and every
other unit meets every target on all three seeds, the receiver's clk_sym at
152.5 to 157.6 MHz and the transmitter's at 180.8 to 183.8 MHz.

Release items
-------------

We cloned the tree afresh into empty folders, linked each ``build/`` to an
empty cache folder and ran each item with ``scripts/release.sh ITEM`` and an
empty ``HOME``, side by side. Items on later commits than a514a96 ran on
trees whose RTL is that of a514a96, with tests and documents added.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Item
     - Wall time
     - Result
   * - ``make full`` on a514a96
     - 2,767 s
     - passed, the run above
   * - ``scripts/ooc/units.sh`` on a514a96
     - 317 s
     - passed, every unit and clock on all three seeds
   * - ``make netlist`` on a514a96
     - 2,669 s
     - passed, its planted fault caught on the same netlist (output 0,
       index 1158)
   * - ``tb/top/run_full.sh`` on a514a96
     - 5,566 s
     - passed: clean, flip and link loss at 4,096 slots; 8,193 data cells on
       every output over two wraps and one slot, 100.00 MB/s per output,
       94.03 to 94.07 MB/s with the lost link, latency 7,666.2 to
       7,678.1 ns, all 128 pair counters in range, no code-group error
   * - ``tb/top/run_release.sh`` on a514a96
     - 6,311 s
     - passed: the CI set first, then 35 release scenarios pass and all 19
       planted inputs fail on their own checks. renumber, renumber_4 and the
       three split renumbering scenarios recover as in run 20 with STATUS
       0xFFFF0287, and restart_step measures 56 restart steps, the largest
       24 ns. renumber_lower_17 and renumber_lower_20 were not yet in this
       tree
   * - ``tb/top/run.sh renumber_lower_17`` and ``renumber_lower_20`` on
       de956d0
     - 498 s and 503 s
     - passed from a clean clone, every forwarded cell exact in header and
       payload. Both fail on 74c5c8f, whose RTL is that of 4068225, with the
       header of one cell and the payload of the next (8 and 12 failures,
       tb/top/testbench.rst, Renumbering and restart step results)
   * - ``make coverage`` on 145a949
     - 3,475 s
     - passed: 98.1 % at the top level over 68 scenarios (renumber_lower_17
       and renumber_lower_20 among them), 99.3 % with the 22 unit testbench
       runs, 95.5 % without the 123 excluded lines
   * - ``make -j8 ci`` on de956d0
     - 1,874 s
     - passed beside the other items: 217 model tests, five unit
       testbenches (the core's with ringfar, ringfar@245, ringhigh,
       ringread and ringread@245), the framer proof, 30 top-level scenarios
       with 18 planted copies and the planted cell fault, synthesis,
       packing, floorplan sizing, the four-state run and the planted-bug
       check (5 of 5 caught)
   * - ``make model`` on de956d0
     - 90 s
     - passed: both Murphi models clean (flip_pipeline 6,809,731 states),
       six planted faults caught
   * - ``tb/unit/core/mutate.sh`` on d34496b
     - 702 s
     - all 97 planted rows and the RAM collision model's check caught. The
       six rows on the ring entries are caught by basic (the entry counter
       stuck, the event carrying the counter, the wrong tag bits) and by
       ringfar (the entry from the header slot, the tag storing the slot's
       entry), and ``read_next_entry``, which follows the rewritten read
       line, by basic@224
   * - ``make soak`` on de956d0
     - 7,343 s
     - failed, as on bb42146: of the 24 release seeds of 5 ms (draw version
       7), 18 pass and 1003, 1005, 1009, 1010, 1021 and 1024 fail first on
       the latency check after a restart, with the same first failing
       latencies as before (7,635.0 to 7,710.9 ns). 6 of the 23 committed
       cases pass and 17 fail (README, known issues). 82 of 217 crosses
       reached
   * - ``make soak-mutants``, ``mgmtplants``
     - not run
     - left out for time on this machine
