Full-size run 11
================

Run 11 took commit fa614f5 through ``make full`` from a fresh clone into an
empty build folder, on seeds 1 to 4 with seed 1 as the committed seed. Its
synthesis gave the netlist of run 10 byte for byte (sha256
``71dfd9fb...``); only the floorplan differs. The right and centre boxes
start at row 5, below the QSPI box, logic cells without a region are held
in a rest box that leaves the QSPI box out, and the LUTs in front of the
QSPI output flip-flops take those flip-flops' region (design review, L1).
An earlier attempt on commit 81ae4dc, without that last rule, was stopped
before routing, because a repeat of seed 2 on it stopped in the strict
legalisation with 72,944 cells to place (floorplan notes, Regions).

``make full`` took 42 min and ended with status 0, but seeds 2 and 4 failed
the placement check, which the flow summary of fa614f5 did not read. Run 12
(runs/full_run12.rst) is the closure run, with both corrected.

Results
-------

.. list-table:: Four seeds of run 11 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - ref monitor
     - Hold
     - Minutes
     - Placement check
   * - 1 (committed)
     - 117.6
     - 102.7
     - 191.7
     - 196.7
     - 90.5
     - 765.7
     - none
     - 35
     - passed, 123 cells outside, at most 9 tiles
   * - 2
     - 127.1
     - 103.0
     - 179.3
     - 179.9
     - 89.4
     - 711.2
     - none
     - 36
     - failed, 129 outside, one LUT 18 tiles out
   * - 3
     - 121.7
     - 102.1
     - 185.0
     - 183.0
     - 89.6
     - 705.7
     - none
     - 27
     - passed, 135 outside, at most 12 tiles
   * - 4
     - 119.8
     - 105.2
     - 186.1
     - 190.2
     - 87.0
     - 738.0
     - none
     - 27
     - failed, 126 outside, one LUT 19 tiles out

Every seed placed and routed with no unrouted arc, met every clock and had
no hold violation, and the crossing check passed on every seed: QSPI inputs
0.99 to 1.05 ns against 2.0 ns, ``qspi_io`` drivers 2.17 to 2.36 ns
against 4.0 ns, slot-event strobe 0.91 to 1.14 ns against 9.5 ns. The
bitstream of seed 1 is 1,402,449 bytes, written in 3 s.

The two cells that failed the placement check are read multiplexer LUTs
of the statistics units (``management.u_stats.g_link[3].u_link.meta...``
and ``g_link[4]...``), whose neighbours lie in both halves. They had voted
for the right half and were placed at X44 and X43, in the centre band.
Commit affb7c1 sends such LUTs to the centre band and makes the summary
count a seed only when its pin, I/O and placement checks passed.

Worst path
----------

Seeds 2, 3 and 4 end on the timer acquisition into the core's registered
header load, as in runs 9 and 10 (seed 2, 7.87 ns, 1.84 ns logic and
6.03 ns routing, from the synchronizer that releases clk_dec's reset).
Seed 1 ends inside link 6's transmitter, from the byte stage into the
gearbox (8.50 ns, 1.84 ns logic and 6.66 ns routing)::

   clk-to-q  0.40  0.40 Source g_link[6].transmitter.core.s2_byte_TRELLIS_FF_Q_5.Q
   setup     0.00  8.50 Source g_link[6].transmitter.core.gearbox.chunk_..._TRELLIS_FF_Q.DI

Not checked
-----------

* Hold between clocks and the IOLOGIC and edge-clock paths, as in run 8.
