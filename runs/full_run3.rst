Full-size run 3
===============

Run 3 took commit 451f8e1 through ``make full`` on seeds 1 to 4, with seed 1
as the committed seed. The RTL adds the capture metadata fix, the rule for
unsynchronized idle cells, the named-input decode in the match stage and
the PLL instances built from one loop. The floorplan keeps the regions of
run 2 but places each LUT with the majority of the flip-flops and block RAMs
on its nets instead of by its name. The netlist has 46,233 LUT4, 1,820
CCU2C, 256 TRELLIS_DPR16X4, 28,565 TRELLIS_FF and 120 DP16KD (53,027
TRELLIS_COMB, 63 %, after packing). The netlist hash
(sha256 ``3202ca74...``, printed by ``synth.sh``) is the same as that of the CI
synthesis of every later commit up to the release commit, whose RTL and
flow are unchanged.

Results
-------

.. list-table:: Four seeds of run 3 (Fmax in MHz)
   :header-rows: 1

   * - Seed
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - ref monitor
     - Setup
     - Hold
     - Minutes
     - Unrouted arcs
   * - 1 (committed)
     - 99.69
     - 104.9
     - 164.4
     - 172.4
     - 91.8
     - 650
     - missed, clk_sym
     - none
     - 77
     - 0
   * - 2
     - 95.45
     - 104.3
     - 150.3
     - 155.6
     - 89.0
     - 723
     - missed, clk_sym
     - none
     - 66
     - 0
   * - 3
     - 98.97
     - 102.4
     - 161.2
     - 170.0
     - 94.2
     - 702
     - missed, clk_sym
     - none
     - 65
     - 0
   * - 4
     - 103.52
     - 104.1
     - 154.0
     - 163.8
     - 89.8
     - 742
     - met
     - none
     - 66
     - 0

Every seed routed completely, in 1,904 to 2,673 s of router1, against
4,150 to 5,493 s in run 2. ``check_hold.py`` found no hold violation on any
seed. ``ecppack`` wrote the bitstream of seed 1, 1,389,352 bytes, in 7 s.
The committed seed misses clk_sym by 0.3 %, so run 3 does not close the
image.

.. list-table:: Before and after (best seed of each run, MHz)
   :header-rows: 1

   * - Run
     - Commit
     - clk_sym
     - clk_link left
     - clk_link right
     - Seeds meeting every clock
   * - 1, no floorplan
     - 494d4b8
     - 112.4
     - 136.4
     - 169.4
     - 2 of 2 finished (seeds 2 and 4 unfinished)
   * - 2, floorplan by names
     - 7fb18a8
     - 101.16
     - 142.1
     - 172.5
     - 1 of 2 finished
   * - 3, LUTs by register majority
     - 451f8e1
     - 103.52
     - 164.4
     - 172.4
     - 1 of 4

The link clocks gained 15 to 30 MHz over run 1 once the link reset ended in
each link, and clk_dec gained about 9 MHz.

Worst path
----------

Seeds 1, 2 and 3 end on the same path, in link 0's framer (seed 1 shown)::

   clk-to-q  0.40  0.40 Source g_link[0].receiver.logic_rx.frame.measure1_..._TRELLIS_FF_Q.Q
   routing   1.93  4.77 Net g_link[0].receiver.logic_rx.frame.line1.0.2_DO[1] (38,16) -> (62,6)
   logic     0.18  5.45 Source g_link[7].receiver.logic_rx.frame.toggle_sync_LUT4_...
   routing   1.51  8.84 Net g_link[0].receiver.framed_TRELLIS_FF_Q_DI[1] (60,5) -> (40,9)
   setup     0.00 10.03 Source g_link[0].receiver.logic_rx.frame.word_viol_TRELLIS_FF_Q_1.CE
   2.19 ns logic, 7.84 ns routing

The three LUTs named after link 7 are not misnamed this time: following
their outputs in the netlist shows that they feed flip-flops of both link
0's and link 7's receivers, so synthesis had shared them between two
framers on opposite sides of the die. The register majority sent them to the
right half, and link 0's path went to column 62 and back with 3.4 ns of
routing in the two crossings. Out of context the receiver reaches 161 to
168 MHz on clk_sym, so the path itself is short.

The fix is in synthesis: each link_rx is mapped to LUTs on its own and the
design is flattened afterwards, so no LUT can serve two receivers. The
floorplan hook also stops falling back to a LUT's name when it touches no
register, and leaves such a LUT free after propagating regions from its
neighbours.

Checks
------

The crossing check (``crossings.py`` with the crossing dump) was first run
by ``make full`` and failed on two points of its own. The strobe check looked
for two flops of the dec_phase sampler by instance name, but synthesis had
named the second one after the ``dec_phase`` net, and the exemption of the
PLL lock synchronizer matched no path, because nextpnr has no timing arc
from the LOCK pin. With both corrected the check was run again on the
reports of this run. The slot-event strobe reaches clk_dec in 0.97 to 1.18
ns against its 9.5 ns bound on every seed, every clock pair is within its
bound, and the only paths over their bounds are the QSPI inputs into their
first flops, 2.01 to 2.51 ns against 2.0 ns. The first flops sat 26 to 35
rows below their pads, and the next run places them in the four rows under
the pads.

The placement check passed on seeds 2, 3 and 4 (97 to 110 of 81,842
constrained cells outside their region, at most 14 tiles) and failed on seed
1, where one statistics LUT was 18 tiles outside the right half, its region
by register majority.

Placement
---------

.. image:: full_run3_placement.png

Seed 1 before routing, coloured by unit as in run 1. The receivers (orange)
gather along the top and bottom of each half and the decoders (blue) along
the side banks, with the core (purple) and management (red) in the centre
band.
