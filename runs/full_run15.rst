Full-size run 15
================

Run 15 took commit 4441dd9 through ``make full`` from a fresh clone, on
seeds 1 to 4 with seed 1 committed. It is the closure run of release 1.4,
with the page copy, the burst transfers, the trimmed lane diagnostics, the
tap read-back, the transmitter's registered code form and both new floorplan
steps. Its RTL, constraints and flow files are those of the release commit
6448e89 except one comment line in ``mgmt_qspi.sv``. Synthesis gave 52,933
LUT4, 2,840 CCU2C, 35,734 TRELLIS_FF and 120 DP16KD, 62,179 TRELLIS_COMB
(74 %) after packing. It ran beside the release items, with a load of 10 to
40 on 15 cores. ``make full`` ended with status 2 after 9,377 s, because
seed 3 did not finish routing.

Results
-------

.. list-table:: Four seeds of run 15 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - Hold
     - Minutes
     - Unrouted arcs
     - Checks
   * - 1 (committed)
     - 118.2
     - 93.4
     - 180.3
     - 151.5
     - 86.1
     - none
     - 77
     - 0
     - pass
   * - 2
     - 112.2
     - 97.8
     - 153.6
     - 146.9
     - 87.2
     - none
     - 85
     - 0
     - pass
   * - 3
     - not routed
     -
     -
     -
     -
     -
     - 150
     - 81,403 arcs left
     - failed, stopped by the flow's 9,000 s limit
   * - 4
     - 125.4
     - 100.0
     - 154.7
     - 156.1
     - 81.8
     - none
     - 144
     - 0
     - pass

::

   PASS: seed 1 and 2 other seed(s) meet every clock and pass their checks
   FAIL: nextpnr seed 3 stopped with status 124
   floorplan: 110 of 98280 constrained cells outside their region, at most 13 tiles   (seed 1)
   crossings.py: every clock pair and every crossing path within its bound, longest and shortest
   check_hold.py: no hold violation
   bitstream of seed 1: 1539428 bytes in 3 s, USERCODE 0x4441dd90 (commit 4441dd902e82..., clean tree)

The committed seed and seeds 2 and 4 meet every clock with no relaxing
option and pass the pin, I/O, placement, crossing and hold checks. The
placement check found at most 13, 16 and 7 tiles on seeds 1, 2 and 4, seed 2
exactly at the limit. On seed 1 the QSPI inputs take 1.045 ns against
2.0 ns, the ``qspi_io`` drivers 2.284 ns against 4.0 ns and the slot-event
strobe 1.049 ns against 9.5 ns. The new tap report crossing stays inside
the clk_link to clk_sym pair bound (2.275 ns against 10 ns). The I/O budgets
of doc/crossings.rst are recomputed from seed 1 and keep 0.955 ns at least.

Seed 3 did not route. Its arcs left to route fell from 268,789 to 81,403 in
7,674 s of routing, more slowly than seed 3 of run 14 (60,365 after
1,700 s), and the flow stopped it at its 9,000 s limit. Seeds 1, 2 and 4
also routed more slowly than in run 14 (77 to 144 min against 51 to 60),
partly because the release items shared the machine. We did not trace
where the congestion lies; nextpnr's router reports no locations. The
centre band holds 14,312 cells against 12,796 in run 14, with the copy
engine's 144 write bits and 288 gathered read bits spread to the 64
calendar RAMs, and that is the first place to look.

clk_sym stays below the 115 MHz aimed for on seed 2 (112.2 MHz). Its worst
path starts at a transmitter register of link 5 placed in the centre band
at (71,62) and runs through the RS encoder's remainder logic at the pin
side (69,9), 1.65 ns logic and 7.26 ns routing, the first hop 3.28 ns. On
seed 1 the worst path is the same kind, from ``core.tx_start`` at (54,60)
to link 0's transmitter at (51,19), 3.50 ns for the first hop. The
transmitter still spans the die from the crossbar to its pins, and the long
route lands on whichever register path the placer stretches. The encoder
path of run 13 is gone from every seed.

.. list-table:: Before and after (worst to best of the seeds that routed)
   :header-rows: 1

   * - Run
     - Commit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
   * - 13
     - 831786b
     - 54,718
     - 2,808
     - 35,889
     - 120
     - 106.3 to 118.3
     - 102.4 to 107.8
     - 167.5 to 182.5
     - 173.9 to 178.5
     - 87.7 to 98.3
   * - 14
     - 6a9ac8e
     - 54,427
     - 2,808
     - 36,033
     - 120
     - 113.7 to 129.3
     - 98.0 to 109.4
     - 167.4 to 182.6
     - 169.0 to 181.9
     - 93.9 to 95.9
   * - 15
     - 4441dd9
     - 52,933
     - 2,840
     - 35,734
     - 120
     - 112.2 to 125.4
     - 93.4 to 100.0
     - 153.6 to 180.3
     - 146.9 to 156.1
     - 81.8 to 87.2

Not checked: seed 3 has no timing, placement, crossing or hold figure. The
run did not take the release commit itself, and it was not repeated there.
