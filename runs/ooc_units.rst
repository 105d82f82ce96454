Units out of context
====================

We placed and routed each of the five units alone on the LFE5U-85F (speed 8,
CABGA381) to see how much margin each keeps before they share the device.
``scripts/ooc/units.sh`` synthesizes every unit with ``synth_ecp5
-nowidelut``, constrains its clocks through a pre-pack script and runs
nextpnr-ecp5 with ``--out-of-context --placer static`` on seeds 1, 2 and 3,
three jobs at a time. ``scripts/ooc/check_units.py`` then reads every log and
report. It fails when a log or report is missing, nextpnr did not finish
normally, a clock is missing or has no target, a constraint is below its
target, or any Fmax is below its target.

The RTL is commit 7fb18a8 with the changes to fabric_core.sv, mgmt_stats.sv
and mgmt_stats_link.sv that were in the working tree when synthesis ran. The
fabric core is built at full size (``SLOT_BITS`` 12) with the read delay of
the chip top level (``READ_DELAY`` 247). Every clock is constrained a third
above its rate, rounded up:

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate (MHz)
     - Target (MHz)
     - Units
   * - clk_sym
     - 100
     - 133.4
     - all
   * - clk_link (clk_link_left, clk_link_right in management)
     - 125
     - 167
     - receiver, transmitter, management
   * - clk_dec
     - 50
     - 67
     - decoder, core, management
   * - clk_mgmt
     - 25
     - 33.4
     - core, management
   * - ref_clk (reference monitor)
     - 100
     - 133.4
     - management

IOLOGIC left out
----------------

nextpnr will not pack the IOLOGIC of a unit without pads::

   ERROR: DELAYF 'pairs[1].delay' must be connected directly to top level input or output

The script therefore synthesizes the whole of ``link_rx`` and ``link_tx``,
removes their two DELAYF and two IDDRX2F (receiver) and two ODDRX2F
(transmitter), and turns the nets on the logic side of those cells into
ports. The link reset synchronizer and every other flop of the two units
are placed and timed. The paths between the fabric and the IOLOGIC (IDDRX2F
outputs to the ring, tap controls to DELAYF, link reset to RST, gearbox to
ODDRX2F) end at ports and are not timed, and clk_edge, which drives only
the IOLOGIC, has no load left.

Results
-------

Every clock of every unit meets its target on all three seeds. The figures
are the post-route Fmax of each report.

.. list-table:: Fmax (MHz)
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst margin
   * - Receiver (link_rx)
     - clk_sym
     - 133.4
     - 168.2
     - 161.7
     - 168.1
     - 21 %
   * -
     - clk_link
     - 167
     - 244.1
     - 266.8
     - 251.8
     - 46 %
   * - FEC decoder (fec_dec)
     - clk_sym
     - 133.4
     - 354.2
     - 431.8
     - 395.6
     - 166 %
   * -
     - clk_dec
     - 67
     - 118.8
     - 117.3
     - 120.7
     - 75 %
   * - Fabric core (fabric_core)
     - clk_sym
     - 133.4
     - 149.9
     - 137.3
     - 135.7
     - 1.8 %
   * -
     - clk_dec
     - 67
     - 219.5
     - 189.7
     - 181.0
     - 170 %
   * -
     - clk_mgmt
     - 33.4
     - 104.5
     - 105.8
     - 101.3
     - 203 %
   * - Transmitter (link_tx)
     - clk_sym
     - 133.4
     - 166.0
     - 165.7
     - 165.2
     - 24 %
   * -
     - clk_link
     - 167
     - 255.1
     - 224.5
     - 227.3
     - 34 %
   * - Management (mgmt_top)
     - clk_sym
     - 133.4
     - 356.4
     - 357.4
     - 326.8
     - 145 %
   * -
     - clk_dec
     - 67
     - 112.0
     - 115.3
     - 104.2
     - 56 %
   * -
     - clk_mgmt
     - 33.4
     - 94.1
     - 94.2
     - 93.7
     - 181 %
   * -
     - clk_link_left
     - 167
     - 1406
     - 1412
     - 1416
     - 742 %
   * -
     - clk_link_right
     - 167
     - 1412
     - 870
     - 1418
     - 421 %
   * -
     - ref_clk
     - 133.4
     - 711.2
     - 669.8
     - 702.3
     - 402 %

.. list-table:: Utilization and run time
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - DP16KD
     - TRELLIS_COMB after packing
     - nextpnr time per seed (s)
   * - Receiver
     - 1,179
     - 99
     - 16
     - 752
     - 0
     - 1,571
     - 88, 88, 85
   * - FEC decoder
     - 2,696
     - 33
     - 0
     - 1,678
     - 2
     - 2,804
     - 155, 156, 139
   * - Fabric core
     - 5,905
     - 329
     - 64
     - 3,878
     - 72
     - 7,169
     - 437, 547, 615
   * - Transmitter
     - 589
     - 7
     - 0
     - 349
     - 0
     - 613
     - 51, 50, 37
   * - Management
     - 5,164
     - 379
     - 64
     - 2,830
     - 32
     - 6,548
     - 445, 422, 630

A repeat of the receiver and transmitter on seeds 1 and 2, from the same
netlists, gave the same figures except on transmitter seed 1 (164.2 MHz
clk_sym and 234.9 MHz clk_link). The static placer started from a different
density there, so a seed does not always reproduce its figures exactly.

The cell counts are from yosys ``stat`` after the IOLOGIC cut. Synthesis of
all five units side by side took about 2 minutes and the whole script 24 min
18 s, with the machine at a load of 17 to 39 on 15 cores from other place and
route runs.

Fabric core, clk_sym
--------------------

The core's clk_sym is the only clock near its target. Its margin moves from
12 % to 1.8 % between seeds of the same netlist, and each seed ends on a
different path of six or seven LUT levels in which routing takes about
5 ns.

Seed 3, 7.37 ns against 7.50 ns, runs from a calendar entry register
through the two parity checks of output 6 (``parity_ok``) and the port
decode of ``named`` into the ``named_any`` register of the gather stage::

   Info:   clk-to-q  0.40  0.40 Source u_calendar.entry_TRELLIS_FF_Q_94.Q
   Info:    routing  1.13  1.53 Net entry[111] (60,24) -> (60,31)
   Info: 1.65 ns logic, 5.71 ns routing
   Info: Max frequency for clock  'clk_sym': 135.74 MHz (PASS at 133.40 MHz)

Seed 2, 7.28 ns, runs from the slot cycle counter through the cycle
decode shared with the calendar read enable and ``header_load`` into
``tx_fill``. Seed 1, 6.67 ns, runs from ``timer_acquired`` through the
acquisition candidates and the ``request_link`` priority select into the
acquisition registers.

Other units
-----------

The closest clock of each other unit ends on the path already known from
earlier runs:

* Receiver clk_sym, 5.95 to 6.18 ns. The framing line pointer selects the
  delay-line entry, whose comma bits make ``deliver``, the enable of the
  word register.
* Transmitter clk_sym, 6.03 to 6.05 ns. The header byte select feeds the
  RS encoder remainder.
* FEC decoder clk_dec, 8.29 to 8.53 ns. The key equation step runs through
  one GF(2^8) multiplier and the discrepancy sum, as in the FEC decoder
  out-of-context note (section Worst path).
* Management clk_dec, 8.67 to 8.93 ns. A statistics counter RAM output goes
  through the 32-bit increment into the other half's RAM input, as in
  full-size run 1 (section Timing).

Receiver with registered read addresses
---------------------------------------

The full-size runs 3 and 4 ended on the same framer path as the receiver
here, stretched over the die. Commit b3b3837 registers the two delay-line
read addresses a cycle ahead (rtl/rx/link_rx.rst, Lane alignment and
framing). We ran the receiver alone again on that commit and on 308b11f,
the commit before it, with ``UNITS=rx scripts/ooc/units.sh`` side by side:

.. list-table:: Receiver (MHz)
   :header-rows: 1

   * - Commit
     - clk_sym seeds 1, 2, 3
     - clk_link seeds 1, 2, 3
     - TRELLIS_FF
   * - 308b11f
     - 168.2, 161.7, 168.1
     - 244.1, 266.8, 251.8
     - 752
   * - b3b3837
     - 160.2, 167.8, 173.0
     - 208.1, 217.3, 224.2
     - 758

On 308b11f every seed ends on ``line_pointer`` to ``word_viol`` or
``word_data`` (5.95 to 6.18 ns). On b3b3837 the framer is off the worst
path, which is now in the lane decoder (5.78 to 6.24 ns), so the unit's
Fmax stays where it was. Every figure meets its target.

Pair counters and per-link tx_start
-----------------------------------

The pair counters add a read-modify-write step, a pending register and the
clear sweep to each output's statistics unit in management, and the slot
event from the core gains the entry's 3-bit input number. The core also
keeps one ``tx_start`` flop per link. We ran the core and management alone
with ``scripts/ooc/units.sh`` from fresh clones of the release 1.1 commit
2526c33 (``UNITS="core mgmt"``) and of commit 010fb75, which has the RTL of release 1.2 (all
five units, as the ``ooc`` release item), with the same targets and seeds
as above. Both runs ended with every clock of every unit at its target.

.. list-table:: Fmax (MHz), seeds 1, 2 and 3
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - 2526c33
     - 010fb75
     - Worst margin on 010fb75
   * - Fabric core
     - clk_sym
     - 133.4
     - 154.0, 148.4, 154.6
     - 151.6, 144.0, 147.6
     - 8.0 %
   * -
     - clk_dec
     - 67
     - 205.7, 221.6, 194.1
     - 207.8, 191.9, 205.0
     - 186 %
   * -
     - clk_mgmt
     - 33.4
     - 102.7, 107.4, 104.8
     - 105.9, 112.1, 105.8
     - 217 %
   * - Management
     - clk_dec
     - 67
     - 112.0, 115.3, 104.2
     - 102.7, 101.3, 115.7
     - 51 %
   * -
     - clk_mgmt
     - 33.4
     - 94.1, 94.2, 93.7
     - 90.4, 93.9, 96.1
     - 170 %
   * -
     - clk_sym
     - 133.4
     - 356.4, 357.4, 326.8
     - 349.8, 318.4, 352.6
     - 139 %

.. list-table:: Cells (yosys ``stat``) and nextpnr time per seed
   :header-rows: 1

   * - Unit
     - Commit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - TRELLIS_COMB after packing
     - nextpnr (s)
   * - Fabric core
     - 2526c33
     - 6,105
     - 337
     - 3,899
     - 72
     - 7,385
     - 203, 180, 203
   * -
     - 010fb75
     - 6,195
     - 337
     - 3,987
     - 72
     - 7,475
     - 147, 157, 148
   * - Management
     - 2526c33
     - 5,164
     - 379
     - 2,830
     - 32
     - 6,548
     - 153, 128, 155
   * -
     - 010fb75
     - 5,545
     - 399
     - 3,072
     - 32
     - 7,005
     - 172, 254, 118

The pair counters cost management 381 LUT4, 20 CCU2C and 242 flops and no
block RAM, since they sit at unused words of the existing counter RAMs. The
core gains 90 LUT4 and 88 flops for the input numbers of the slot events
and the eight ``tx_start`` flops. The other three units are unchanged in
the 010fb75 run: receiver 160.2 to 173.0 MHz clk_sym and 208.1 to
224.2 MHz clk_link, decoder 117.3 to 120.7 MHz clk_dec, transmitter 165.2
to 166.0 MHz clk_sym.

The core's worst clk_sym path on seed 2 (6.94 ns against 7.50 ns, 1.48 ns
logic and 5.47 ns routing) is the timer acquisition: from ``acquire_now``
through the per-link candidates and the ``request_link`` select into the
slot timer load, the same path that is worst on two seeds of the full chip
in run 9. Management's closest clock, clk_dec at 101.3 MHz against 67
(seed 2, 9.88 ns), ends, as on 2526c33 (seed 3, 9.60 ns), on the counter
read-modify-write: from the counter RAM's output, 4.10 ns after the clock,
through the 32-bit increment back into the RAM's data input. The pair
counters use the same increment. The 2526c33 and 010fb75 runs shared the
machine with other release items, and the nextpnr times reflect that load.

Lane diagnostics
----------------

Release 1.3 adds a PRBS checker per lane, the lane counts, word capture and
query mux, host taps and the trained-eye report to every receiver, PRBS
generators, loopback and error insertion to every transmitter, test-mode
decisions to the core and the mode registers, snapshot and lane query to
management. We ran all five units with ``scripts/ooc/units.sh`` (the
``ooc`` release item) from a fresh clone of commit 831786b, with the same
targets and seeds as above. Every clock of every unit met its target.

.. list-table:: Fmax (MHz), seeds 1, 2 and 3, on 831786b
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Seeds 1, 2, 3
     - Worst margin
   * - Receiver
     - clk_sym
     - 133.4
     - 162.3, 158.4, 162.9
     - 18.7 %
   * - Receiver
     - clk_link
     - 167
     - 193.9, 203.8, 214.3
     - 16.1 %
   * - Transmitter
     - clk_sym
     - 133.4
     - 159.6, 161.4, 163.4
     - 19.6 %
   * - Transmitter
     - clk_link
     - 167
     - 236.4, 248.9, 242.9
     - 41.6 %
   * - Fabric core
     - clk_sym
     - 133.4
     - 145.1, 140.8, 143.5
     - 5.5 %
   * - Management
     - clk_sym
     - 133.4
     - 270.3, 284.7, 278.9
     - 102.7 %
   * - Management
     - clk_dec
     - 67
     - 108.0, 99.6, 105.1
     - 48.6 %
   * - Management
     - clk_mgmt
     - 33.4
     - 85.0, 94.1, 95.5
     - 154.4 %

The decoder is unchanged (clk_sym 354 to 432, clk_dec 117 to 121 MHz), and
every other clock of the core and management keeps more than 100 % margin.

.. list-table:: Size per unit (one instance), on 831786b
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - TRELLIS_COMB after packing
   * - Receiver
     - 1,947
     - 218
     - 1,373
     - 2,621
   * - Transmitter
     - 706
     - 7
     - 452
     - 730
   * - Fabric core
     - 6,290
     - 337
     - 4,074
     - 7,570
   * - Management
     - 6,237
     - 407
     - 3,941
     - 7,721

Against the 010fb75 run above, the core grows by 95 LUT4 and 87 flops and
management by 692 LUT4 and 869 flops (the mode registers, the 256-bit hold
register and its clk_sym copy, the lane query and the wider status mirror).

The receiver grows by about 750 LUT4 and 620 flops per link against the
receiver built by its own unit script before the change. About 300 LUT4 of
that are the local mode copy, the clear handling, the per-lane captures and
the word mux, and most of the rest are the two checkers with their 96 count
bits each. The worst receiver paths
now run through a checker's seek logic, and the worst transmitter paths are
still the 8b/10b disparity and the header CRC. The core's worst path is the
existing acquisition path (``acquire_now`` to ``acquire_pos``), which
mapped with one more LUT level than on 010fb75.

Trimming the lane diagnostics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13 spends 7,792 LUT4 and 6,777 flops on the lane diagnostics, against a
plan of 3,000 to 4,000 LUTs and 3,000 flops. We synthesized link_rx and
link_tx alone with the flow's mapping (``synth_ecp5 -nowidelut``) at 14e42df,
the commit before the diagnostics, and at 3055a7c, once flat for the totals
and once with the hierarchy kept for ``stat`` per module. Per link the
receiver grew by 737 LUT4, 119 CCU2C and 615 flops and the transmitter by
117 LUT4 and 103 flops, 6,832 LUT4 and 5,744 flops over the eight links. The
core and management make up the rest.

Most of it served a function, but three parts did not:

* Each of the 96 count bits of a checker had a LUT in front of its flop to
  saturate and clear it, 92 of the checker's 176 LUT4. The counts are now
  cleared on the flops' synchronous reset, the compared bits and the lock
  losses stop on the carry out of their adders, and the carry out of the
  error count sets a flag that stops it and makes word 0 read all ones.
* Each lane kept its own 98-bit capture of the counts, although one lane is
  read at a time. The two lanes of a link now share one capture.
* Each PRBS generator spent 31 of its 47 LUT4 on loading the seed. The seed
  now goes in on the flops' synchronous set and reset.

The tap read-back adds a 14-bit tap report to each link, and the tap
controller now registers its tap comparisons. Count widths, word formats and
the specified behaviour are unchanged, apart from the shared capture. In the
table "26ba491 alone" is 3055a7c with only the receiver, the PRBS generator
and the receiver's board reset wiring of commit 26ba491, so that it shows
these changes alone. Management's mgmt_lane is unchanged at 566 LUT4, 8
CCU2C and 795 flops. Its 256-to-32 reply multiplexer (193 LUT4) and
register read multiplexer (about 170) serve the register port, and a
one-hot reply select saved only 15 LUT4, so we left it.

.. list-table:: Size per unit (one instance) before and after, yosys
   :header-rows: 1

   * - Unit
     - Commit
     - LUT4
     - CCU2C
     - FF
   * - Receiver
     - 14e42df
     - 1,210
     - 99
     - 758
   * - Receiver
     - 3055a7c
     - 1,947
     - 218
     - 1,373
   * - Receiver
     - 26ba491 alone
     - 1,696
     - 218
     - 1,293
   * - Transmitter
     - 14e42df
     - 589
     - 7
     - 349
   * - Transmitter
     - 3055a7c
     - 706
     - 7
     - 452
   * - Transmitter
     - 26ba491 alone
     - 640
     - 7
     - 453
   * - Whole design, flow synthesis
     - 3055a7c
     - 54,718
     - 2,808
     - 35,889
   * - Whole design, flow synthesis
     - 26ba491 alone
     - 52,597
     - 2,808
     - 35,257

The lane diagnostics thus come down to 5,671 LUT4 and 6,145 flops. The 16
checkers' counts alone hold 1,552 flops and management's hold register and
clk_sym copy of the modes another 448, which leaves little of the plan's
3,000 flops for the rest.

.. list-table:: Receiver parts, one link, hierarchy kept
   :header-rows: 1

   * - Module
     - LUT4 on 3055a7c
     - LUT4 now
     - FF on 3055a7c
     - FF now
   * - rx_prbs_check, each of two
     - 176
     - 84
     - 150
     - 152
   * - rx_link_logic, own logic
     - 314
     - 270
     - 278
     - 181
   * - rx_train
     - 271
     - 266
     - 176
     - 190
   * - rx_tap_control
     - 58
     - 45
     - 51
     - 51
   * - rx_frame
     - 151
     - 145
     - 88
     - 88

On seed 1 of ``scripts/ooc/units.sh`` the receiver reaches 165.2 MHz on
clk_sym and 310.6 MHz on clk_link, and the transmitter with the encoder
split of 6a9ac8e 183.7 and 239.9 MHz, against 133.4 and 167 MHz. The receiver's clk_link
path went through the tap comparisons into the controller's state (180.6 MHz
before they were registered). ``tb/unit/rx/ooc.sh`` places rx_link_logic at
161.6 and 163.1 MHz on clk_sym and 283.5 and 292.7 MHz on clk_link (seeds 1
and 2). The worst clk_sym path is still a checker's seek logic.

Calendar edits
--------------

Release 1.4 adds the page copy and the packed shadow window to the core's
clk_mgmt half and the burst transfers and the LAST_STATUS record to
management. We ran ``scripts/ooc/units.sh`` on the release commit 6448e89
(and on 4441dd9, which has the same RTL but for one comment, with the same
figures). Every clock of every unit meets its target on all three seeds.

.. list-table:: Management and core, three seeds (MHz)
   :header-rows: 1

   * - Unit and clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - management, clk_mgmt
     - 33.4
     - 91.2
     - 99.5
     - 97.8
   * - management, clk_dec
     - 67.0
     - 97.0
     - 110.0
     - 118.7
   * - management, clk_sym
     - 133.4
     - 240.8
     - 249.1
     - 245.8
   * - core, clk_mgmt
     - 33.4
     - 122.0
     - 119.3
     - 117.8
   * - core, clk_sym
     - 133.4
     - 153.4
     - 151.2
     - 138.1
   * - core, clk_dec
     - 67.0
     - 209.4
     - 201.5
     - 200.1

The copy engine and the packed window cost the core 596 LUT4, 20 CCU2C and
221 flops (6,864 LUT4 and 4,303 flops now), about 144 LUT4 of it the
multiplexer of the 144 write bits between host and copy on port A. The
bursts cost management 195 LUT4 and 65 flops (6,432 LUT4 and 4,006 flops).
No block RAM was added. Port B of the calendar, the core's clk_sym read
path, is the same netlist as before (64 DP16KD, 1,017 LUT4, 443 flops, the
same logic depth). The core's clk_sym margin on seed 3 came out at 3.5 %,
on the acquisition path from ``timer_acquired`` through ``request_link``
and ``start_pos`` to ``ev_strobe`` (1.84 ns logic, 5.41 ns routing), which
the copy does not touch, against 5.5 to 8.8 % on 831786b. The receiver reaches 160.0 to 174.2 MHz on clk_sym and the
transmitter 176.4 to 183.7 MHz.

Release 1.5
-----------

We ran ``scripts/ooc/units.sh`` on commit 3745af6 from a fresh clone, as a
release item beside the others at a load of 45 to 63 on 15 cores. It took
1,590 s, and every clock of every unit meets its target on all three seeds.

.. list-table:: Fmax in MHz, commit 3745af6
   :header-rows: 1

   * - Unit and clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - management, clk_mgmt
     - 33.4
     - 93.7
     - 92.1
     - 96.4
   * - management, clk_dec
     - 67.0
     - 110.2
     - 105.5
     - 115.2
   * - management, clk_sym
     - 133.4
     - 253.4
     - 253.2
     - 256.5
   * - core, clk_mgmt
     - 33.4
     - 117.4
     - 124.5
     - 119.3
   * - core, clk_sym
     - 133.4
     - 166.1
     - 161.9
     - 147.9
   * - core, clk_dec
     - 67.0
     - 196.1
     - 218.1
     - 215.7
   * - decoder, clk_sym
     - 133.4
     - 354.2
     - 431.8
     - 395.6
   * - decoder, clk_dec
     - 67.0
     - 118.8
     - 117.3
     - 120.7
   * - receiver, clk_sym
     - 133.4
     - 151.5
     - 161.8
     - 167.3
   * - receiver, clk_link
     - 167.0
     - 301.7
     - 304.1
     - 307.3
   * - transmitter, clk_sym
     - 133.4
     - 181.0
     - 180.8
     - 183.8
   * - transmitter, clk_link
     - 167.0
     - 250.7
     - 251.1
     - 226.0

The core's clk_sym rose from 138.1 to 153.4 MHz to 147.9 to 166.1 MHz with
the reshaped acquisition choice (6,857 LUT4 and 4,290 flops, against 6,864
and 4,303). The receiver now has 1,721 LUT4 and 1,304 flops with the tap
reload and the input check of the eye sweep, and reaches 151.5 to 167.3 MHz
on clk_sym, against 160.0 to 174.2 MHz before the tap reload. Management
has 6,473 LUT4 and 4,054 flops with the kept pair update.

Not checked
-----------

* The IOLOGIC paths and clk_edge, as described above.
* Placement beside the other units. Each unit has the die to itself here.
* Paths between clocks. nextpnr lists their delays (up to 7.9 ns from
  clk_dec to clk_mgmt in management and 5.6 ns from clk_dec to clk_sym in
  the core) but does not time them, because the clocks are unrelated out of
  context. Their bounds are checked only on the routed full chip.
* Hold and the asynchronous reset paths, which nextpnr does not time on
  this device.
