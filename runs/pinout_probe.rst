Pinout probe
============

The probe (``tb/probe/probe_top.sv``) has exactly the ports of fabric_top and
the real ``clock_gen``. Every receive pair goes through a DELAYF with a small
tap counter into an IDDRX2F, every transmit pair is an ODDRX2F fed from a
small LFSR on its side's clk_link, and a few flops on clk_sym, clk_dec and
clk_mgmt use every clock. A reference divider is clocked from the reference
pin, and the QSPI and alarm pins are driven. It was built against the
generated ``constraints/fabric_top.lpf`` with no allow-fail or
allow-unconstrained option.

Command
-------

.. code-block:: sh

   tb/probe/run_probe.sh 1     # and 2, 3, 4, two at a time

The script checks the LPF against the plan, runs ``yosys`` (read_slang,
``synth_ecp5 -nowidelut``), ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--placer static --seed N --report`` with ``scripts/flow/io_dump.py`` as
post-route hook, ``ecppack --compress``, and then ``scripts/flow/check_io.py``
on the routed result. Outputs go to ``build/pins/seedN/``.

Results
-------

All four seeds routed, packed and passed every check.

.. list-table:: Fmax in MHz from the nextpnr report
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_link_left
     - 125
     - 215.6
     - 226.2
     - 265.8
     - 240.4
   * - clk_link_right
     - 125
     - 258.1
     - 243.5
     - 252.5
     - 247.8
   * - clk_sym
     - 100
     - 230.8
     - 296.9
     - 303.6
     - 306.6
   * - clk_dec
     - 50
     - 515.2
     - 515.2
     - 515.2
     - 515.2
   * - clk_mgmt
     - 25
     - 408.8
     - 408.0
     - 432.2
     - 412.9
   * - reference monitor
     - 100
     - 707.7
     - 737.5
     - 737.5
     - 702.2

The probe uses 252 TRELLIS_COMB, 337 TRELLIS_FF, 44 of 365 TRELLIS_IO, 32
IOLOGIC, 2 EHXPLLL, 2 ECLKSYNCB, 4 TRELLIS_ECLKBUF, 2 CLKDIVF and 7 DCCA.

Key lines from the seed 1 log and the check:

.. code-block:: text

   Info: placed PLL 'clocks.pll_right' at bel 'X125/Y4/EHXPLL_UR'
   Info: Promoted 'clk_edge_right' to bank 2 ECLK0.
   Info: Promoted 'clk_edge_right' to bank 3 ECLK0.
   Info: Promoted 'clk_edge_left' to bank 7 ECLK0.
   Info: Promoted 'clk_edge_left' to bank 6 ECLK0.
   Info:     Derived frequency constraint of 250.0 MHz for net clk_edge_right
   Info:     Derived frequency constraint of 125.0 MHz for net clk_link_right
   Info:     Derived frequency constraint of 100.0 MHz for net clk_sym
   Info:     Derived frequency constraint of 50.0 MHz for net clk_dec
   PASS  pads: 44 ports at their LPF ball with their IOBUF settings
   PASS  bank vccio: bank 0 3V3, bank 1 3V3, bank 2 2V5, bank 3 2V5, bank 6 2V5, bank 7 2V5
   PASS  iologic: 16 rx pads with DELAYF and IDDRX2F, 16 tx pads with ODDRX2F
   PASS  edge clocks: one ECLKSYNCB per side, both banks of each side on dedicated ECLK wires
   PASS  link clocks: CLKDIVF per side into a DCCA on dedicated wires
   PASS  plls: right PLL X125/Y4/EHXPLL_UR on the dedicated reference input, left PLL X1/Y4/EHXPLL_UL on a global
   PASS  globals: clk_sym, clk_dec and clk_mgmt enter their DCCA on dedicated wires
   PASS  timing: 6 clocks meet their constraint
   left edge clock clk_edge_left: ECLKSYNCB X0/Y46/ECLKSYNC0_BK7 drives X0/Y47/ECLKBUF0 via JNEIGHBORECLK0
   reference C18 to X125/Y4/EHXPLL_UR CLKI via JPADDIA_PIO JREFCLK1_3 REFCLK1 CLK1_PLLREFCS PLLCSOUT_PLLREFCS CLKI_PLL

What the check covers: every pad at its LPF ball with its IOBUF attributes,
the bank VCCIO written to the bitstream configuration, an IDDRX2F with DELAYF
controls on every receive pad and an ODDRX2F on every transmit pad, the wires
of every clock from its source to its loads (no general routing allowed on
the edge clock, CLKDIVF, PLL input and DCC entry paths), and the final Fmax
of every clock in the report.

Problems found and fixed
------------------------

The first placement routed the right PLL's CLKOS3 to the left PLL over
general routing along row 4, about twenty H06 wires. nextpnr promotes a
clock to the primary network only when it has five or more clock loads, and
this net has one. A DCCA in ``clock_gen`` now puts it on a global.

A variant of the probe with a 6-bit reference divider showed the second
hazard. With five clock loads on the pad net, nextpnr promotes it and moves
the right PLL input onto the primary network as well. The fix is a DCCA in
front of the monitor divider, which leaves the pad net with only the PLL
input and the DCC.

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - left PLL reference
     - JCLKOS3_PLL, JF6, H06W wires across row 4, JCLK1
     - G_JURCPLL0CLKOS3 into DCC TDCC3, G_HPBX0600, JCLK0
   * - right PLL input, 6-bit monitor
     - G_HPBX0100, JCLK0, JREFCLK0_0 (check_io FAIL)
     - JPADDIA_PIO, JREFCLK0_3 with the monitor behind its own DCCA

Checks seen to fail
-------------------

* ``check_io.py`` on the 6-bit monitor variant without the DCCA reported
  ``FAIL plls: right PLL X125/Y4/EHXPLL_UR reference arrives via G_HPBX0100
  JCLK0 ...`` and exited 1.
* ``check_io.py`` with an LPF that moved ``tx_pad[0]`` to E4 reported
  ``FAIL pads: tx_pad[0] placed at X0/Y14/PIOA, LPF says E4`` and exited 1.
* ``gen_lpf.py --selftest`` with a temporary case that broke no rule
  reported the case as accepted and exited 1. Each of the 14 committed cases
  is rejected by its own rule.
* ``gen_lpf.py --plan tests/cases/pinout_lvcmos_in_lvds_bank.json`` exited 1
  with ``rule vccio: alarm_n is LVCMOS33 (VCCIO 3.3 V) but bank 2 runs at
  2.5 V``. The same pin written straight into an LPF made nextpnr stop with
  ``incompatible IO voltages 2V5 and 3V3 on bank 2``.
* ``scripts/flow/report.py`` exited 1 on a report without ``fmax``, on a
  ``used`` entry that is not a number, on a clock below target and on a
  missing file.

Whole design
------------

The flow in ``scripts/flow`` was run once on fabric_top as it stood, with
seed 1 (``synth.sh``, ``pnr.sh 1``, ``pack.sh 1``). Synthesis took 14
minutes and place and route about an hour. The design uses 53,959 of 83,640
TRELLIS_COMB, 28,681 TRELLIS_FF, 120 of 208 DP16KD and 208 TRELLIS_RAMW.

``check_io.py`` passed on pads, VCCIO, IOLOGIC, edge clocks, link clocks,
PLLs and globals, with the same bels and wires as the probe. nextpnr stopped
on timing, so the run counts as failed:

.. code-block:: text

   ERROR: Max frequency for clock                '$glbnet$clk_sym': 92.88 MHz (FAIL at 100.00 MHz)
   Info: Max frequency for clock          '$glbnet$clk_link_left': 155.57 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock         '$glbnet$clk_link_right': 177.75 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock                '$glbnet$clk_dec': 100.34 MHz (PASS at 50.00 MHz)

The failing path lies in fabric_core, from the link settle flag through the
timer acquisition to the offset subtraction carry chain, and has no part in
the pin plan.

Not checked
-----------

* Hold. nextpnr prints no hold analysis for this device.
* IOLOGIC timing. The edge clocks are constrained at 250 MHz but have no
  timed paths, so the gearing and the skew between the two banks of a side
  are covered by neither the report nor this check.
* Whether IDDRX2F and DELAYF work on C/D pairs in silicon. The probe shows
  that nextpnr packs them and ecppack writes them from the Trellis database.
* The probe's logic says nothing about the full design's timing. The full
  design flow runs the same check on ``fabric_top``.
