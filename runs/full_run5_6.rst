Full-size runs 5 and 6
======================

Run 5 repeated run 4 on a quieter machine: commit 99d3de7, ``make full`` on
seeds 1 to 4, with seed 1 as the committed seed. Synthesis maps each
link_rx to LUTs on its own before flattening, the floorplan hook never
places a LUT by its name, and the first QSPI input flops sit in the
``qspi_pins`` region under their pads. The netlist has 46,236 LUT4, 1,820
CCU2C, 28,641 TRELLIS_FF and 120 DP16KD (sha256 ``c7069628...``, the same as
the CI synthesis of that commit).

Run 6 ran beside it on commit b3b3837, which adds only the registered
delay-line read addresses of the framer (46,298 LUT4, 28,689 TRELLIS_FF,
sha256 ``518423c4...``). Both runs shared the machine with CI and the
netlist smoke test, at a load of 8 to 11 on 15 cores, and took 1 h 57 min
and 1 h 22 min.

Results
-------

.. list-table:: Fmax in MHz, every clock met on every seed
   :header-rows: 1

   * - Run, seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - Hold
     - Minutes
   * - 5, 1 (committed)
     - 115.5
     - 107.6
     - 184.5
     - 168.5
     - 93.3
     - none
     - 105
   * - 5, 2
     - 119.3
     - 101.4
     - 181.3
     - 180.1
     - 90.4
     - none
     - 78
   * - 5, 3
     - 114.7
     - 105.4
     - 200.7
     - 184.7
     - 94.7
     - none
     - 61
   * - 5, 4
     - 116.4
     - 105.3
     - 205.0
     - 174.7
     - 95.1
     - none
     - 61
   * - 6, 1 (committed)
     - 112.4
     - 98.5
     - 173.3
     - 166.4
     - 95.2
     - none
     - 63
   * - 6, 2
     - 116.3
     - 102.1
     - 191.8
     - 169.5
     - 87.7
     - none
     - 71
   * - 6, 3
     - 110.3
     - 103.8
     - 205.4
     - 177.2
     - 93.9
     - none
     - 64
   * - 6, 4
     - 118.5
     - 102.7
     - 194.8
     - 192.5
     - 88.1
     - none
     - 64

Every seed routed completely. Against run 3, the worst seed's clk_sym rose
from 95.45 to 110.3 MHz and the link clocks from 150 to 166 MHz or more, so
mapping each receiver on its own removed the framer path that crossed the
die. The framer change of run 6 made no difference that stands out from
seed to seed.

.. list-table:: Before and after (worst and best seed, MHz)
   :header-rows: 1

   * - Run
     - clk_sym
     - clk_link left
     - clk_link right
     - Seeds meeting every clock
   * - 3 (451f8e1)
     - 95.45 to 103.52
     - 150.3 to 164.4
     - 155.6 to 172.4
     - 1 of 4
   * - 5 (99d3de7)
     - 114.7 to 119.3
     - 181.3 to 205.0
     - 168.5 to 184.7
     - 4 of 4
   * - 6 (b3b3837)
     - 110.3 to 118.5
     - 173.3 to 205.4
     - 166.4 to 192.5
     - 4 of 4

What failed
-----------

Neither run closes the image, because two checks of our own failed.

The placement check failed on all eight seeds, each time on the reset
inverters of the receivers, 17 to 31 tiles outside the centre band::

   FAIL: TRELLIS_COMB g_link[1].receiver.rst_sym_n_LUT4_D_1 at X5Y35, 31 tiles outside region centre
   floorplan: 86 of 82018 constrained cells outside their region, at most 31 tiles

With each receiver mapped on its own, every receiver has its own inverter of
``rst_sym_n``, and it drives the 549 asynchronous resets of that receiver.
The hook skips nets of more than 64 loads when it votes, so the only flop
left was the reset controller's, in the centre, while the placer pulled the
inverter to its loads. From commit c208b0f a LUT takes the region of at
least 90 % of the flops and RAMs on a wide net that it drives.

The crossing check failed on seeds 3 and 4 of run 5 and seed 3 of run 6,
on the enable of the ``qspi_io`` tristates::

   crossings.py: path_over_bound: clk_mgmt -> unclocked into qspi_io[0]$tr_io.T routed 5.242 ns, bound 4.000 ns

The single ``io_oe`` flop sat in the centre band, 2.36 to 5.24 ns from the
pads over the eight seeds. From commit cd9f058 the ``qspi_pins`` region also
holds the ``io_out`` and ``io_oe`` flops. The QSPI inputs now reach their
first flops in 1.05 to 1.09 ns against 2.0 ns on all eight seeds, where
run 3 took up to 2.51 ns.

Hold, bitstream and the rest
----------------------------

``check_hold.py`` found no hold violation on any seed. ``ecppack`` wrote
the bitstream of seed 1 in 3 s (1,391,822 bytes in run 5, 1,391,998 bytes
in run 6). Every other clock pair and crossing path was within its bound,
and the slot-event strobe reached clk_dec in 0.85 to 1.32 ns against 9.5 ns.
