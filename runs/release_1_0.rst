Release 1.0
===========

Release 1.0 is commit 2aaee76. We cloned it afresh into an empty folder,
linked ``build/`` to an empty cache folder and ran each release item with
``scripts/release.sh ITEM`` and an empty ``HOME``, several items side by
side on the 15-core machine. The place-and-route item is full-size run 3 on
commit 451f8e1, which has the same RTL, constraints and flow scripts as
2aaee76. The CI synthesis of the clone produced the netlist of run 3 byte
for byte (sha256 3202ca74...), so ``make full`` on 2aaee76 runs the same
placement and routing.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Wall time
     - Result
   * - ``make -j8 ci``
     - 996 s
     - passed: lint, pin plan and flow checks, check selftests, 82 model
       tests, five unit testbenches, the top-level CI set with its planted
       fault, synthesis, packing, floorplan sizing, four-state run (334 s
       of simulation) and the planted-bug check
   * - ``make model``
     - 249 s
     - passed: both Murphi models clean, six planted faults caught
   * - ``make full`` (run 3)
     - 65 to 77 min per seed, four seeds side by side
     - not met: seed 4 meets every clock with no hold violation, seeds 1
       (committed), 2 and 3 miss clk_sym at 99.69, 95.45 and 98.97 MHz;
       bitstream of seed 1 1,389,352 bytes in 7 s (runs/full_run3.rst)
   * - ``tb/top/run_release.sh``
     - 1,130 s
     - failed on two of 20 scenarios: ``release_access`` and
       ``domain_resets`` leave 6 slots + 27.1 and + 36.8 ns after a restart,
       outside the ±25 ns window; every other scenario and every planted
       input behaves as required
   * - ``tb/top/run_full.sh``
     - 3,546 s
     - passed: clean, flip with links 1.498 slots apart, and a link lost and
       rejoining at the next wrap, at 4,096 slots with full training and
       lock wait, three runs side by side (3,160 to 3,200 s of simulation
       each); 8,193 data cells on every output over two wraps and one slot,
       100.00 MB/s per output and 6.4 Gb/s in all, 94.03 to 94.07 MB/s with
       the lost link, no cell missing or wrong
   * - ``make coverage``
     - 1,642 s
     - failed because the two failing release scenarios are left out of the
       merge; over the other 23 top-level scenarios line coverage is 98.2 %
       after 111 excluded lines with reasons (93.5 % without exclusions),
       and 99.4 % with the Verilator unit testbenches; by unit at the top
       level: receiver 99.0, decoder 98.2, core 99.8, transmitter 100,
       management 95.6, clocking and top 100 %
   * - ``make netlist``
     - 4,447 s
     - passed: the clean scenario on the netlist of a synthesis with the
       testbench's parameters (1,021 s of synthesis, 2,743 s of Verilator
       build, 674 s of simulation), every output cell checked
       against the model, with the yosys ECP5 cell models and our own
       DP16KD, I/O gearing and clock models
   * - ``scripts/ooc/units.sh``
     - 1,215 s
     - passed: every clock of every unit a third above its rate on three
       seeds; the core reaches 150.4 to 150.9 MHz on clk_sym against 133.4

The four-state run is part of ``make ci``. It runs the whole chip in Icarus
from power-up with every flop at X through board reset, PLL lock, eye
training with the testbench's short training and lock wait, and
acquisition, and checks the transmit pads, the alarms and the QSPI lines
and enables from the clk_mgmt edge on which ``rst_mgmt_n`` rises. It leaves
out crossbar traffic, flips, losses and the product training and lock
lengths. The planted register that keeps its X through reset was caught in
the same CI run.

Not met
-------

Timing closure and the two restart-latency scenarios stay open, with the
QSPI input paths, which miss their 2 ns routed bound by up to 0.51 ns. Their
causes and the fixes that follow are in the README's known issues and in
the run record of run 3.
