Release 1.4
===========

Release 1.4 is commit 578a3e8. It adds calendar edits for restoration, a
page copy, QSPI burst transfers and a packed shadow window, with no new pin,
fixes two corners of the lane test modes and one planted-bug row, trims the
lane diagnostics, and closes the image again on the pins of commit f3e0615.
We cloned the tree afresh into empty folders, linked each ``build/`` to an
empty cache folder and ran the release items with ``scripts/release.sh
ITEM`` and an empty ``HOME``, side by side on the 15-core machine, which
stretched their wall times. Every item ran on 578a3e8.

The first release record named 6448e89, whose closure run (run 15, on
4441dd9 with the same netlist) left seed 3 unrouted. 578a3e8 adds one
change to 6448e89, the fixed calendar RAM sites in the floorplan, with its
checks and documents. Its RTL and testbenches are those of 6448e89.

Since release 1.3 the design changed in these ways:

* A FLIP write with bit 9 set copies the active page into the shadow page
  in clk_mgmt, one slot of eight entries a cycle (4,098 cycles), moving the
  stored words with their parity. COPY_STATUS and COPY_FIRST report it busy,
  stopped unfinished, the pages unknown after a board reset, the parity
  errors met and the first corrupt entry.
* Burst write (0x32) and burst read (0x6B) move consecutive words of the
  shadow, packed shadow and page windows at 8 SCLK cycles a word, and a
  packed window takes two entries a word.
* LAST_STATUS keeps refused and dropped burst words with the first address,
  and a bit that every board and soft reset sets, until it is read.
  VERSION reads 0x00010400.
* A loss after a receive test mode of fewer than about 12 cycles now cuts
  and fills, and the ``pend_cut`` update after the decision is gone.
* The lane window reports the tap each DELAYF line holds through clk_link
  and clk_sym resets.
* The lane diagnostics lost 2,121 LUT4 and 632 flops with every specified
  count kept, and the transmitter registers its symbols in their
  disparity-free 8b/10b form.
* The floorplan gives boundary LUTs and cells named after another unit the
  region of their wiring, and binds each calendar output's eight block
  RAMs to the eight sites of one box in one RAM row.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Wall time
     - Result
   * - ``make -j8 ci``
     - 3,342 s
     - passed beside the other release items: lint, pin plan and flow
       checks, check selftests (the floorplan selftest now with a calendar
       RAM in the wrong row), the framer proof, 191 model tests, five unit
       testbenches with the copy, packed window, burst and tap read-back
       tests, 26 top-level scenarios with 15 planted copies and the planted
       cell fault, synthesis, packing, floorplan sizing with the eight RAM
       groups and the two planted plans, the four-state run and the
       planted-bug check (5 of 5 caught). Alone on the machine, ``make -j8
       ci`` took 889 s from a clean clone of 3e90dc0, which adds documents
       and the shared copy steps of the core unit testbench to 578a3e8.
   * - ``make model``
     - 138 s
     - passed: both Murphi models clean, six planted faults caught
   * - ``make full`` (run 16)
     - 3,552 s
     - passed: all four seeds meet every clock with no relaxing option,
       clk_sym 113.8 MHz on the committed seed 1 and 109.9, 117.2 and
       118.0 MHz on seeds 2 to 4, no hold violation, pin, I/O, placement
       and crossing checks passed on every seed, each seed routed in 49 to
       52 min; bitstream of seed 1 1,519,792 bytes in 2 s with USERCODE
       0x578a3e80 (runs/full_run16.rst)
   * - ``tb/top/run_release.sh``
     - 4,960 s
     - passed: the CI set with its planted copies and fault, and all 18
       release scenarios with their 13 planted inputs, each planted input
       failing on its own check; cal_page_release wrote the whole page by
       one packed burst of 16,384 words and read it back word for word
       against the model with LAST_STATUS clean after both, and
       prbs_self_release and eye_scan_release passed as in release 1.3
   * - ``tb/top/run_full.sh``
     - 4,173 s
     - passed: clean, flip and a link lost and rejoining at 4,096 slots with
       full training and lock wait (2,047 to 2,070 s of simulation each);
       8,193 data cells on every output over two wraps and one slot,
       100.00 MB/s per output and 6.4 Gb/s in all, 94.03 to 94.07 MB/s with
       the lost link, no cell missing or wrong, latency 7,675.1 to 7,677.7
       ns, all 128 pair counters within the model's range after two wraps.
       The flip run copies its active page and writes 512 scattered entries
       over QSPI before the second flip (below).
   * - ``make coverage``
     - 4,179 s
     - passed: all 49 top-level scenarios passed and are in the merge; line
       coverage 98.3 % at the top level after 117 excluded lines with
       reasons (94.5 % without them), the core at 100 % and management at
       96.4 % with the copy and burst logic, and 99.4 % with the 22
       Verilator unit testbench runs
   * - ``make netlist``
     - 2,301 s
     - passed: the clean scenario on a netlist synthesized with the flow's
       passes, every output cell and all 128 pair counters checked against
       the model, and the planted copy on the same netlist failed on its
       planted cell
   * - ``scripts/ooc/units.sh``
     - 880 s
     - passed: every clock of every unit a third above its rate on three
       seeds; management's clk_mgmt 91.2 to 99.5 MHz, the core's clk_mgmt
       117.8 to 122.0 MHz, the core's clk_sym 138.1 to 153.4 MHz against
       133.4, the receiver 160.0 to 174.2 and the transmitter 176.4 to
       183.7 MHz (runs/ooc_units.rst, Calendar edits)
   * - four-state run
     - inside ``make -j8 ci``
     - passed: no X or Z on a control pin after reset, and its planted
       fault caught
   * - planted bugs M024 to M027
     - 605 s
     - ``scripts/mutants/run.sh M024 M025 M026 M027`` on 578a3e8: M024
       (copy parity count), M025 (copy refusal), M026 (burst write record)
       and M027 (burst read status) caught

Port time
---------

Measured at the top level with the testbench's SCLK of 2.994 MHz, against
the specification's derivation at 3 MHz (doc/interface.rst, Port time):

.. list-table::
   :header-rows: 1

   * - Operation
     - Measured
     - Derived at 3 MHz
     - Limit
     - Scenario
   * - copy, start write and 19 COPY_STATUS reads
     - 178.68 µs
     - 178.40 µs
     - 1 ms
     - full_flip, cal_copy
   * - edit of 512 scattered entries, each its own one-word burst, one
       LAST_STATUS read and the arm
     - 2,964.49 µs
     - 2,960.55 µs
     - 5 ms
     - full_flip
   * - whole page, one packed burst of 16,384 words
     - 43,781.14 µs
     - 43,693.75 µs
     - 50 ms
     - cal_page_release
   * - whole page read back, one packed burst read
     - 43,783.81 µs
     -
     -
     - cal_page_release

In full_flip the host's STATUS read first showed the commit 5,236.4 µs after
the copy's first transfer, most of it the wait for the next slot 0 of the
stamped epoch. Each limit is a check of its scenario, and each was seen to
fail once with a tighter limit.

Not met
-------

* clk_sym reaches 109.9 MHz on seed 2 and 113.8 MHz on the committed seed
  1 of run 16, under the 115 MHz aimed for, though every seed meets its
  100 MHz (README, known issue 3).
* ``make -j8 ci`` was timed alone on 3e90dc0, not on 578a3e8 itself,
  whose only CI run shared the machine with the other release items.
