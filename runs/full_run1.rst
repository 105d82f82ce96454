Full-size run 1
===============

We took the whole chip through synthesis, placement and routing once, at
full size with the committed LPF, real constraints on all five clocks and no
relaxing option. The RTL is that of commit 494d4b8. Synthesis ran once and
nextpnr ran on seeds 1, 2 and 3 side by side, with a router2 trial on seed
4. Seeds 3 and 1 finished and met every clock. Seeds 2 and 4 were still
routing when this record was written.

Commands
--------

The flow scripts of that commit were run in a copy of the tree::

   scripts/flow/synth.sh          # yosys read_slang, synth_ecp5 -nowidelut
   scripts/flow/pnr.sh 3          # nextpnr-ecp5 --85k --package CABGA381 --speed 8
                                  #   --lpf constraints/fabric_top.lpf --placer static --seed 3

Only the two FREQUENCY PORT constraints (ref_clk 100 MHz, mgmt_clk 25 MHz)
are written. nextpnr derives clk_edge (250 MHz), clk_link (125 MHz, per
side), clk_sym (100 MHz) and clk_dec (50 MHz) from the PLL and divider
settings and times each of them.

Utilisation
-----------

.. list-table:: Device, seed 3 (nextpnr report)
   :header-rows: 1

   * - Resource
     - Used
     - Available
     - Share
   * - LUT4 before packing (logic, carry and RAM LUTs)
     - 51,845
     - 83,640
     - 61 %
   * - TRELLIS_COMB after packing
     - 53,463
     - 83,640
     - 64 %
   * - TRELLIS_FF
     - 28,526
     - 83,640
     - 34 %
   * - DP16KD
     - 120
     - 208
     - 58 %
   * - EHXPLLL, ECLKSYNCB, CLKDIVF
     - 2, 2, 2
     - 4, 10, 4
     -
   * - IOLOGIC (DELAYF with IDDRX2F, ODDRX2F)
     - 32
     - 224
     - 14 %
   * - TRELLIS_IO
     - 44
     - 365
     - 12 %

Synthesis flattens the design, so the per-unit figures below come from
each unit synthesized alone with the same yosys command. Their LUT4 sum is
47,346 against 46,669 for the flattened chip, and carry cells (two LUTs
each) and distributed RAM come on top.

.. list-table:: Per unit against the requirements' estimates
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DP16KD
     - Estimate LUTs
     - Estimate DP16KD
   * - Link receiver, 8 of them
     - 9,592
     - 792
     - 0
     - 8,800
     - 0
   * - FEC decoder and header check, 8
     - 21,568
     - 264
     - 16
     - 20,800
     - 16
   * - Fabric core (deskew and epoch tracker, calendar and crossbar)
     - 6,431
     - 337
     - 72
     - 7,200
     - 72
   * - Link transmitter, 8
     - 4,592
     - 56
     - 0
     - 7,200
     - 0
   * - Management (register port, restart control, statistics)
     - 5,163
     - 379
     - 32
     - 5,800
     - 34
   * - Total
     - 47,346
     - 1,828
     - 120
     - 49,800
     - 122

Timing
------

.. list-table:: Fmax by clock (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 3
     - Seed 1
   * - clk_sym
     - 100
     - 112.4
     - 106.2
   * - clk_dec
     - 50
     - 96.0
     - 95.6
   * - clk_link_left
     - 125
     - 136.4
     - 149.9
   * - clk_link_right
     - 125
     - 169.4
     - 174.9
   * - clk_mgmt
     - 25
     - 85.5
     - 80.1
   * - reference monitor
     - 100
     - 736.4
     - 707.7

The 250 MHz edge clocks are constrained but drive only IOLOGIC, where
nextpnr times no path. After placement, before routing, nextpnr estimated
clk_sym at 76 to 91 MHz and clk_link_left at 87 to 97 MHz on seeds 1 to 3,
so the routed figures are better than the placer's estimate. Seed 2 stood
at 44,000 unrouted arcs after 4,900 s of routing. nextpnr reports no hold
figures for this device, so hold is not checked.

Worst paths of seed 3:

* clk_sym, 8.90 ns with 6.70 ns of routing, from the framing pointer to
  the word register inside link 1's receiver. It is a wide select spread by
  placement.
* clk_link_left, 7.33 ns with 6.66 ns of routing, from the left link reset
  synchronizer in the management block to the IOLOGIC of rx_pad[7]. The
  synchronizer sits near the top centre and its output crosses the die to
  the left banks.
* clk_dec, 10.42 ns, from one statistics counter RAM's output through the
  32-bit increment into the other half's RAM input.
* clk_mgmt, 11.69 ns, from a calendar RAM's host read port to the host
  read register.

The link reset path is the one to move first: a synchronizer stage placed
next to each side's IOLOGIC would take the die-crossing route out of the
125 MHz budget.

Clocks and pins
---------------

The pin check of the run passed every item. All 44 ports are at their
balls with their IO types, bank VCCIO matches the plan, 16 receive pads
carry DELAYF and IDDRX2F and 16 transmit pads ODDRX2F. Each side's edge
clock runs from its PLL's CLKOP through one ECLKSYNCB on dedicated wires to
both of the side's banks (ECLKSYNC0_BK2 on the right, ECLKSYNC0_BK7 on the
left, the second bank over the neighbour edge-clock wire). The CLKDIVF of
each side drives a DCCA on dedicated wires. The reference reaches the
upper-right PLL on its dedicated input, and the upper-left PLL takes CLKOS3
of the right PLL over a global.

The crossing check (``scripts/flow/crossings.py``) finds every clock pair
within its bound, with the tightest margin 2.3 ns on the clk_dec toggle
sampled on clk_sym's falling edge. It fails on the two pin pairs, because
nextpnr reports only the worst path per pair and those are the board reset
(4.74 ns) and the left ECLKSYNCB stop (5.27 ns), neither of which has a
timing need. The QSPI pins are therefore not checked by it.

Placement
---------

.. image:: full_run1_placement.png

Each tile is coloured by the unit that owns most of its cells: receivers
orange, decoders blue, transmitters green, fabric core purple, management
red, clocks and the rest grey. The picture comes from a second placement
of the same netlist and seed with a dump hook before routing. Its annealing
steps match those of the routed run to the last iteration (wirelength
346,570 in both logs). No floorplan constraint was given, and the placer
did not keep links 0 to 3 on the left and 4 to 7 on the right as the
floorplan intends. The decoders fill most of the die and the fabric core
sits along the top.

Run time
--------

Synthesis took 13 min 37 s. Placement and routing of seed 3 took 89 min
in all, 791 s of it in the annealing placer and 3,921 s in router1, with
three other nextpnr runs and simulations sharing the machine. Seed 1 took
4,805 s in router1.
