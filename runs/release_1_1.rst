Release 1.1
===========

Release 1.1 is commit 1b577a0. It closes timing on the frozen pins and
re-centres the output latency. We cloned the tree afresh into empty folders,
linked each ``build/`` to an empty cache folder and ran the release items
with ``scripts/release.sh ITEM`` and an empty ``HOME``, several side by side
on the 15-core machine. The place-and-route, full-length and netlist items
ran on commit 65b0250, whose RTL, testbench, constraints and flow are those
of 1b577a0. 1b577a0 adds only notes and a comment in
``tb/top/run_release.sh``.

Since release 1.0 the design changed in four ways:

* Synthesis maps every receiver to LUTs on its own before flattening
  (``scripts/flow/synth.ys``).
* The framer's delay-line read addresses are registered a cycle ahead and
  proven equal to the old addresses in every cycle (rtl/rx/link_rx.rst).
* The floorplan places LUTs by their registers only, a LUT that drives a
  wide net with that net's flops, and the QSPI flops next to their pads
  (doc/floorplan.rst).
* The read delay is 245 cycles instead of 247 (doc/specification.rst,
  Latency).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Wall time
     - Result
   * - ``make -j8 ci``
     - 607 s
     - passed on commit 5d486d4, whose RTL, testbench and flow are those of
       1b577a0: lint, pin plan and flow checks, check
       selftests, the framer proof and its planted fault, model tests, five
       unit testbenches, the top-level CI set with its planted fault,
       synthesis, packing, floorplan sizing, four-state run and the
       planted-bug check
   * - ``make model``
     - 189 s
     - passed: both Murphi models clean, six planted faults caught
   * - ``make full`` (run 8)
     - 40 to 54 min per seed, four seeds side by side, 1 h 06 min in all
     - met: every clock on all four seeds, clk_sym 111.6 MHz at worst and
       111.6 MHz on the committed seed 1, no hold violation, placement and
       crossing checks passed on every seed, bitstream of seed 1
       1,393,997 bytes in 3 s (runs/full_run8.rst)
   * - ``tb/top/run_release.sh``
     - 860 s
     - passed: the CI set, all 11 release scenarios and their 4 planted
       inputs, each planted input failing on its own check
   * - ``tb/top/run_full.sh``
     - 4,448 s
     - passed: clean, flip with links 1.498 slots apart, and a link lost and
       rejoining at the next wrap, at 4,096 slots with full training and
       lock wait (1,890 to 2,311 s of simulation each); 8,193 data cells on
       every output over two wraps and one slot, 100.00 MB/s per output and
       6.4 Gb/s in all, 94.03 to 94.07 MB/s with the lost link, no cell
       missing or wrong, latency 6 slots − 14.7 to − 2.1 ns
   * - ``make coverage``
     - 1,002 s
     - passed: every one of the 25 top-level scenarios passed and is in the
       merge; line coverage 98.3 % at the top level after 111 excluded
       lines with reasons (93.6 % without exclusions) and 99.4 % with the
       Verilator unit testbenches
   * - ``make netlist``
     - 2,750 s
     - passed: the clean scenario on a netlist synthesized with the flow's
       passes and the testbench's parameters (659 s of synthesis, 1,693 s
       of Verilator build, 392 s of simulation), every output cell checked
       against the model
   * - ``scripts/ooc/units.sh``
     - 548 s
     - passed: every clock of every unit a third above its rate on three
       seeds; the core reaches 148.4 to 154.6 MHz on clk_sym against 133.4,
       the receiver 160.2 to 173.0 MHz

Not met
-------

No release item fails. The README's known issues list what stays open,
among them the merged ``tx_start`` flop on the worst clk_sym path of run 8
and the hold analysis that nextpnr gives only within one clock.
