Full-size run 2
===============

Run 2 took commit 7fb18a8 through ``make full``. It was the first run with
the floorplan (links 0 to 3 in the left half, links 4 to 7 in the right half,
core and management in a centre band, every cell assigned by its name), the
link reset ended inside each link, and the clk_sym pipelining of the
calendar host port. Two extra nextpnr runs on the same netlist and seed 1
compared the floorplan with no floorplan, and router1 with router2.
Synthesis gave 46,163 LUT4, 1,820 CCU2C, 256 TRELLIS_DPR16X4, 28,564
TRELLIS_FF and 120 DP16KD.

The machine was shared with eight simulation jobs during the whole run
(load 15 to 35 on 15 cores), so the run times below are long.

Results
-------

.. list-table:: Fmax by clock (MHz) and routing
   :header-rows: 1

   * - Run
     - clk_sym
     - clk_dec
     - clk_link left
     - clk_link right
     - clk_mgmt
     - Routing
   * - seed 1, floorplan, router1
     - 99.66 (missed)
     - 89.3
     - 140.7
     - 152.5
     - 82.8
     - complete, router1 4,150 s
   * - seed 2, floorplan, router1
     - 101.16
     - 104.9
     - 142.1
     - 172.5
     - 83.7
     - complete, router1 5,493 s
   * - seed 3, floorplan, router1
     - stopped
     -
     -
     -
     -
     - 95,902 arcs left after 3,222 s
   * - seed 1, no floorplan, router1
     - stopped
     -
     -
     -
     -
     - 144,869 arcs left after 2,970 s
   * - seed 1, floorplan, router2
     - stopped
     -
     -
     -
     -
     - overuse 5,968 after 28 iterations, rising since iteration 17
   * - run 1, seed 3 (commit 494d4b8, no floorplan)
     - 112.4
     - 96.0
     - 136.4
     - 169.4
     - 85.5
     - complete, router1 3,921 s

Seeds 3 and 4 were stopped during placement or routing to give the
machine back to run 3, whose netlist had changed. Seed 4 had not finished
placing.

Link reset
----------

The worst clk_link_left path of run 1 ran from the link reset synchronizer
in the management block across the die to the IOLOGIC (7.33 ns). With the
last two stages inside each link it has left the critical list. The worst
left path of seed 1 is now the transmitter's reset pipeline into the
gearbox register at 7.11 ns, inside link 3::

   clk-to-q  0.40  0.40 Source g_link[3].transmitter.core.link_reset_pipe_TRELLIS_FF_DI.Q
   setup     0.29  7.11 Source g_link[3].transmitter.core.gearbox.gear_data_TRELLIS_FF_Q.LSR

Floorplan
---------

With the floorplan router1 made faster progress. At about 2,970 s of
routing the floorplanned seeds had 60,000 to 113,000 arcs left and the
unconstrained seed 1 had 144,869. Before routing, however, nextpnr's
estimate of clk_sym was 83.8 to 98.1 MHz on the floorplanned seeds against
106.2 MHz without, and seed 1 missed clk_sym by 0.3 % after routing. Its
worst path shows why::

   clk-to-q  0.40  0.40 Source g_link[1].receiver.logic_rx.frame.line_pointer_TRELLIS_FF_Q.Q
   routing   1.85  4.54 Net g_link[1].receiver.logic_rx.frame.line1.0.2_DO[2] (35,21) -> (64,20)
             ...         g_link[5].receiver.logic_rx.frame.toggle_sync_LUT4_...  (64,20) -> (66,16)
   routing   1.92  9.06 Net g_link[1].receiver.framed_TRELLIS_FF_Q_DI[1] (63,16) -> (36,24)
   setup     0.00 10.03 Source g_link[1].receiver.logic_rx.frame.word_viol_TRELLIS_FF_Q_1.CE
   2.02 ns logic, 8.02 ns routing

The path belongs to link 1's framer, but after flattening synthesis had
named three of its LUTs after a net of link 5, so the name rules sent them to
the right half. The path crossed to column 64 and back, with 3.8 ns of
routing in the two crossings. The placement check, which also judged LUTs
by their names, found one such cell 25 tiles outside the region its name
gave.

The fix for run 3 keeps the regions and changes how a LUT is assigned:
flip-flops and block RAMs keep the region of their names, and each LUT goes
with the majority of the flip-flops and block RAMs on its nets. On the run 3
netlist this moves 886 LUTs against their names.

We also tried a finer plan on the run 2 netlist, with each side's receivers
and transmitters in a 26-column band next to their banks. It cut the
wirelength after the first legalisation from 407,692 to 392,297 on seed 2,
but the static placer's strict legalisation had not finished after 34
minutes, against a few minutes for the half-die plan, and we stopped it.

Router2
-------

Router1 took 4,150 s on seed 1. Router2 on the same placement brought the
overused wires from 43,131 to 3,113 by iteration 17, after which the
overuse rose again to 5,968 at iteration 28 (about 60 minutes), so it was
stopped. Router1 stays in the flow.

Not checked
-----------

This run had no crossing dump, so the path-by-path crossing check and the
strobe check did not run on it. ``check_hold.py`` found no hold violation
in the log of seed 1. On this device nextpnr's hold analysis covers only
paths within one clock domain (crossing note, section Hold).
