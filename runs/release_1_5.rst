Release 1.5
===========

Release 1.5 is commit 3745af6. It lets the chip recover from a stale arrival
offset, a tap upset and a clk_dec reset without a board reset, reaches
115 MHz on clk_sym on every seed, adds the random soak of the whole chip,
and closes the image again on the pins of commit f3e0615. We cloned the
tree afresh into empty folders, linked each ``build/`` to an empty cache
folder and ran the release items with ``scripts/release.sh ITEM`` and an
empty ``HOME``, side by side on the 15-core machine at a load of 30 to 63,
which stretched their wall times. nextpnr ran at normal priority and the
simulations one nice level group lower.

Since release 1.4 the design changed in these ways:

* A measured arrival offset later than 237 cycles drops the timer and
  invalidates every stored offset, so a link whose delay changed while
  every link was down rejoins with no host command (design review, S1).
* After a clk_link reset or a reference outage only the lanes that train
  again are loaded with LOADN, and a suspended lane returns to its host or
  kept tap before loopback echoes again (S2).
* The eye sweep marks a tap at which a lane's bits never change, places no
  lane from such a sweep and starts again from tap 0 once the input is
  back. Without it, links whose inputs returned during a sweep were centred
  in a run a few taps wide and lost framing later (stale_offset).
* A pair update pending at a clk_dec reset is kept and written by the first
  sweep after the release (known issue 14 of release 1.4).
* The transmitter's RS encoder, code form and stage-2 register sit in
  regions beside the pins behind a hop register, and the core's acquisition
  choice no longer waits on a flop with its own reset.
* VERSION reads 0x00010500.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Wall time
     - Result
   * - ``make -j8 ci``
     - 4,851 s
     - passed beside the other release items: lint, pin plan and flow
       checks with their selftests, the framer proof, 206 model tests, five
       unit testbenches with the new input check of the eye sweep and its
       planted copy, the top-level set of 30 scenarios with 18 planted
       copies and the planted cell fault, among them soak seeds 1 and 4 of
       3 ms and the planted copy of seed 1, synthesis, packing, floorplan
       sizing, the four-state run and the planted-bug check (5 of 5 caught)
   * - ``make model``
     - 276 s
     - passed: both Murphi models clean (flip_pipeline 6,809,731 states in
       207 s), six planted faults caught. A first run at a load of 63 cut
       flip_pipeline at its 300 s limit and failed.
   * - ``make full`` (run 18)
     - 3,719 s
     - passed: all four seeds meet every clock with no relaxing option,
       clk_sym 127.3 MHz on the committed seed 1 and 136.1, 124.5 and
       129.4 MHz on seeds 2 to 4, no hold violation, pin, I/O, placement and
       crossing checks passed on every seed; bitstream of seed 1 1,528,389
       bytes in 3 s with USERCODE 0x3745af60 (runs/full_run18.rst)
   * - ``tb/top/run_release.sh``
     - 8,937 s
     - passed: the CI set with its planted copies and fault, and all 22
       release scenarios with their 18 planted inputs, each planted input
       failing on its own check; stale_offset now passes (link 2 drops the
       stale timer and every link rejoins with no host command), with
       stale_offset_sym, stale_offset_drop and tap_hold_outage
   * - ``make soak``
     - 6,169 s, then 4,789 s and 920 s for the cases
     - failed: 15 of the 24 seeds of 5 ms passed, seven failed on the restart
       step and two (1008, 1011) in the scenario generator, a fault of draw
       version 5 fixed by version 6; of the 16 committed cases three pass
       and 13 fail on their listed causes (below). The item's runner was
       stopped after its seeds, and the cases and the last six seeds were
       run from the same commit by hand (tb/top/testbench.rst, Release set
       on commit 3745af6)
   * - ``tb/top/run_full.sh``
     - 9,081 s
     - passed: clean, flip and a link lost and rejoining at 4,096 slots with
       full training and lock wait; 8,193 data cells on every output over
       two wraps and one slot, 100.00 MB/s per output and 6.4 Gb/s in all,
       94.03 to 94.07 MB/s with the lost link, no cell missing or wrong,
       latency 7,675.1 to 7,677.7 ns, all 128 pair counters within the
       model's range after two wraps, the flip run's second page loaded by
       a copy and 512 scattered one-word bursts over QSPI
   * - ``make coverage``
     - 7,065 s
     - failed as an item, on two faults of the testbench that its own
       checks caught: three exclusion entries no longer named their lines,
       which had moved with the kept pair update and the acquisition change,
       and the runner resolved the CI seeds soak_1 and soak_4 to the
       committed case top_soak_1 and to no file. Every other run, 55
       scenarios and 22 unit testbench runs, passed. Merging those runs with
       the exclusion file as corrected in 5c85af5 gives 98.2 % at the top
       level (94.5 % without the 117 excluded lines) and 99.4 % with the
       unit testbenches, the new RTL included (receiver 98.7, core 99.7,
       management 96.2 %). Commit 22dba8c draws the soak seeds for the
       coverage run as CI does. A full rerun was started and stopped unfinished
       for lack of time, so the soak seeds add no coverage here
   * - ``make netlist``
     - 6,421 s
     - passed: the clean scenario on a netlist synthesized with the flow's
       passes, every output cell and the pair counters checked against the
       model, and the planted copy on the same netlist failed on its planted
       cell (output 0, index 1158)
   * - ``scripts/ooc/units.sh``
     - 1,590 s
     - passed: every clock of every unit a third above its rate on three
       seeds; the core's clk_sym 147.9 to 166.1 MHz against 133.4, the
       receiver's 151.5 to 167.3 (runs/ooc_units.rst, Release 1.5)
   * - four-state run
     - inside ``make -j8 ci``
     - passed: no X or Z on a control pin after reset, and its planted
       fault caught
   * - ``make soak-mutants``
     - not completed
     - not run to a result: the clean tree's runs of seeds 1, 4 and 1001
       had not finished after 75 minutes at a load of 40, and the item was
       stopped to let the soak set finish, so no planted row (M016, M017
       and M024 among them) was judged by the soak. The management unit
       testbench's own planted faults (``mgmtplants``) were likewise stopped
       before their report
   * - planted-bug rows M028 to M033
     - 588 s
     - caught, each by its unit testbench, on 8328679, whose RTL is that of
       3745af6 less the eye sweep's input check and the VERSION value; M031
       passed the receiver
       testbench first and was caught after its reload check learned to
       fail a step down at tap 0

Random soak
-----------

The 22 seeds that ran reach 81 of the 217 crosses of event kind and state
(82 with the committed cases), so 135 crosses were reached by no seed. The
unreached crosses are mostly events inside another disturbance's reset,
outage or copy, which the draw keeps apart. The seven failing draws are
committed as cases (``top_soak_1005``, ``top_soak_1018`` and five with a
``_v5`` suffix). Every failure seen in the set is either the restart step
or a fault of an earlier draw that its case keeps, apart from one per-link
counter of seed 1009 read one above the model after the step, which was
not traced.

::

   soak_1001..1024: 15 pass, 7 fail (restart step), 2 fail in the scenario generator
   crosses of 22 files: 81 of 217 reached
   crosses of 38 files: 82 of 217 reached
   cases: top_soak_1008, 1010, 1024 pass; 1, 1001-1004, 1006, 1007, 1009, 1013, 1014, 1017, 1020, 1021 fail

Not met
-------

* The restart step is not cut to 10 ns. cal_resets moves up to 26 ns and
  passes only on the drift allowance, and seven soak seeds fail on the step
  (README, known issue 3).
* ``make soak`` does not pass, and the soak's planted rows and the
  management unit testbench's planted faults were not run to a result, so
  no row is reported caught or missed by the soak.
* ``make coverage`` failed as an item. The figures above come from its
  passing runs with the corrected exclusion file.
* ``make -j8 ci`` took 1,411 s alone on an idle machine from a clean clone
  of 7e63136 (3745af6 with the testbench and document commits after it),
  over the 20 minutes aimed for.
