Release 1.2
===========

Release 1.2 is commit affb7c1. It adds a cell counter and a discard counter
for each of the 64 input-output pairs to the statistics units and closes
the image again on the pins of commit f3e0615. We cloned the tree afresh
into empty folders, linked each ``build/`` to an empty cache folder and ran
the release items with ``scripts/release.sh ITEM`` and an empty ``HOME``,
several side by side on the 15-core machine.

The items ran on four commits with the same RTL and testbench:

* 010fb75: every item. ``make coverage`` failed there on a stale entry of
  the exclusion list (its line had moved with the pair-counter changes),
  and seed 2 of ``make full`` (run 10) never finished placement.
* b5b2310: moves that exclusion entry to its line; ``make coverage`` and
  ``make -j8 ci`` ran again.
* fa614f5: changes the floorplan plan and hook so that the QSPI flip-flop
  box no longer lies inside other regions (design review, L1; floorplan
  notes, Regions) and names an unfinished placement in the flow summary;
  ``make full`` (run 11) and ``make -j8 ci`` ran again. Two seeds of run 11
  failed the placement check, which its summary did not read.
* affb7c1: sends LUTs with neighbours in both halves to the centre band and
  counts a seed only when its pin, I/O and placement checks passed;
  ``make full`` (run 12) and ``make -j8 ci`` ran again.

The netlist item synthesizes with the flow's passes but does not place, and
the unit runs out of context use their own constraints, so neither depends
on the floorplan. The simulation items read no file that changed after
010fb75 except the exclusion list, which only ``make coverage`` reads.

Since release 1.1 the design changed in three ways:

* Each output's statistics unit keeps a cell and a discard counter per
  input at unused words of its counter RAMs, updated one slot after the
  decision with that cell's fill flag, and the slot event carries the
  entry's input number (doc/specification.rst, Pair counters;
  doc/interface.rst).
* Each link has its own ``tx_start`` flop beside its transmitter.
* The right and centre floorplan boxes start below the QSPI box, a LUT
  that feeds a flip-flop takes that flip-flop's region when their boxes do
  not meet, and a LUT with neighbours in both halves goes to the centre
  band.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Wall time
     - Result
   * - ``make -j8 ci``
     - 689 s (affb7c1), 565 s (fa614f5), 726 s (b5b2310), 1,170 s (010fb75)
     - passed on all four: lint, pin plan and flow checks, check selftests,
       the framer proof and its planted fault, 110 model tests, five unit
       testbenches, the 11 top-level CI scenarios with their planted fault
       and a read-out of all 128 pair counters in each, synthesis, packing,
       floorplan sizing, the four-state run and the planted-bug check (5 of
       5 caught)
   * - ``make model``
     - 146 s
     - passed on 010fb75: both Murphi models clean, six planted faults
       caught
   * - ``make full`` (run 10)
     - 2 h 36 min (seed 2 to the 9,000 s time-out)
     - failed on 010fb75: seeds 1, 3 and 4 met every clock (clk_sym 118.0
       to 126.6 MHz) with no hold violation and passed their placement
       checks, and seed 2 never finished placement and was stopped by the
       flow's time-out (runs/full_run10.rst)
   * - ``make full`` (run 11)
     - 42 min
     - status 0 on fa614f5, but not closed: all four seeds met every clock
       with no hold violation and passed the crossing check, and seeds 2
       and 4 failed the placement check with one LUT 18 and 19 tiles
       outside its region (runs/full_run11.rst)
   * - ``make full`` (run 12)
     - 39 min
     - met on affb7c1: every clock on all four seeds with no relaxing option,
       clk_sym 125.2 MHz at worst and 129.5 MHz on the committed seed 1, no
       hold violation, pin, I/O, placement and crossing checks passed on
       every seed, bitstream of seed 1 1,401,561 bytes in 2 s
       (runs/full_run12.rst)
   * - ``tb/top/run_release.sh``
     - 1,860 s
     - passed on 010fb75: the CI set with its planted fault, all 15 release
       scenarios and the 10 planted inputs, each planted input failing on
       its own checks, every scenario with its pair read-out; the six pair
       scenarios are pair_multicast and pair_unsync in the CI set and
       pair_discards, pair_loss, pair_clear and pair_resets among the
       release scenarios
   * - ``tb/top/run_full.sh``
     - 3,107 s
     - passed on 010fb75: clean, flip and a link lost and rejoining at
       4,096 slots with full training and lock wait (1,425 to 1,493 s of
       simulation each); 8,193 data cells on every output over two wraps
       and one slot, 100.00 MB/s per output and 6.4 Gb/s in all, 94.03 to
       94.07 MB/s with the lost link, no cell missing or wrong, latency
       6 slots − 4.9 to − 2.3 ns; all 128 pair counters within the model's
       range after two wraps (103 to 108 exact, the widest range 3)
   * - ``make coverage``
     - 1,660 s
     - passed on b5b2310: all 31 top-level scenarios passed and are in the
       merge; line coverage 98.5 % at the top level after 116 excluded
       lines with reasons (93.9 % without exclusions) and 99.4 % with the
       22 Verilator unit testbench runs; one line of the pair-counter RTL
       is reached by no test (tb/top/testbench.rst, Line coverage)
   * - ``make netlist``
     - 1,775 s
     - passed on 010fb75: the clean scenario on a netlist synthesized with
       the flow's passes (372 s of synthesis, 939 s of Verilator build,
       451 s of simulation), every output cell and all 128 pair counters
       checked against the model; the planted copy on the same netlist
       failed at output 0, index 1158, as it must
   * - ``scripts/ooc/units.sh``
     - 503 s
     - passed on 010fb75: every clock of every unit a third above its rate
       on three seeds; the core reaches 144.0 to 151.6 MHz on clk_sym
       against 133.4, management 101.3 to 115.7 MHz on clk_dec against 67
       (runs/ooc_units.rst, Pair counters and per-link tx_start)
   * - four-state run
     - inside ``make -j8 ci``
     - passed on all four commits: no X or Z on a control pin after reset,
       and its planted fault caught
   * - planted bugs M016 and M017
     - 168 s
     - ``scripts/mutants/run.sh M016 M017`` on 010fb75: both rows, in the
       pair-counter RTL, caught by the management unit testbench

Not met
-------

No release item of affb7c1 fails. Runs 10 and 11 are kept as records of
the two floorplan faults that they found. The README's known issues list
what stays open, among them the hold analysis that nextpnr gives only
within one clock, the pair-counter read that no test reaches, and the
bounds of findings P8 and P9 of the design review.
