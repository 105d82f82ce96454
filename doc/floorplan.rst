Floorplan
=========

The pin plan puts links 0 to 3 on the left banks and links 4 to 7 on the
right banks, so every unit that belongs to one link is placed on that link's
side of the die. The calendar, the crossbar and the register port serve all
eight links and sit in a band across the centre. The regions and the name
rules that assign cells to them are kept in ``constraints/floorplan.json``,
and a pre-place hook of nextpnr (``scripts/flow/floorplan.py``) applies them
with ``createRectangularRegion`` and ``constrainCellToRegion``.

Die
---

The LFE5U-85F has tile columns 0 to 125 and rows 0 to 94. Columns 0 and 125
hold the left and right I/O banks with their IOLOGIC, which the pin plan
fixes. The 10,455 logic tiles give 83,640 LUT and flip-flop sites. The 208
DP16KD sit in four rows of 52 (rows 22, 46, 70 and 82), spread over columns 4
to 122 at about one block every 2.3 columns, so any vertical band of the die
holds block RAM in proportion to its width.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells (name rule)
   * - left
     - 1 to 63
     - 1 to 94
     - ``g_link[0..3].*`` (receiver, decoder, transmitter),
       ``core.g_link[0..3].*`` (deskew write side and deskew RAM),
       ``management.u_stats.g_link[0..3].*`` (statistics and capture)
   * - right
     - 62 to 124
     - 5 to 94
     - the same for links 4 to 7
   * - centre
     - 36 to 89
     - 5 to 94
     - every other cell of ``core`` (calendar, crossbar, slot timer, flip
       control, host port) and of ``management`` (QSPI, registers, reset
       control, shared statistics logic)
   * - qspi_pins
     - 74 to 82
     - 1 to 4
     - the first flip-flops of the QSPI inputs (``u_pins.meta``) and the
       ``qspi_io`` output and enable flip-flops (``io_out``, ``io_oe``) of
       ``management.u_qspi``, matched by their exact names before the
       other rules
   * - left_outer
     - 1 to 35
     - 1 to 94
     - stage 2 of the transmitters of links 0 to 3
       (``g_link[0..3].transmitter.core.parity_stage.*``: hop register, RS
       encoder, code form), matched before the halves
   * - right_outer
     - 90 to 124
     - 5 to 94
     - the same for links 4 to 7

Flip-flops and block RAMs take their region from their names, which are
those of their registers and memories. A LUT is named by synthesis after one
of its nets, and after flattening that net can belong to another link, so a
LUT takes the region that most of the flip-flops and block RAMs on its nets
have (nets with more than 64 loads, such as clock enables and resets, are
skipped). A LUT that touches none of them takes the region that most of its
neighbouring LUTs got, over up to four passes, and is left free if none
has one. A LUT whose neighbours lie in both halves, such as the read
multiplexers over all eight links in management, goes to the centre band
unless 90 % of them lie in one half (``"between"`` in the plan); in run 11
two such LUTs, which had voted for the right half, were placed 18 and 19
tiles outside it. On the netlist of run 11 the rule moves 410 LUTs into the
centre. A LUT name is never used for placement. The cells of one carry
chain or one distributed RAM are placed as a cluster, so they all take the
region that most of them chose. The clock primitives, the PLLs and the cells
that synthesis names after top-level nets are left free, except the
flip-flops named after ``lane_config``, ``query_take`` and ``query_select``.
These are the clk_sym copies of the lane modes and the lane query in
management, and they go to the centre band with it. The transmitters, like
the receivers, are mapped with their hierarchy kept, so every transmitter
flip-flop is named after its own link. Before that, synthesis named some of
them after nets of other links, and in the netlist of run 12 the floorplan
sent 26 flip-flops of links 1 and 3 to the right half and 51 shared core
output flip-flops to the right region. The hook writes its
assignment, and the placement check reads it.

The vote also counts the flip-flops that share a LUT's input nets, so a link
LUT that reads a core register can be outvoted by the core flip-flops on the
same nets. In run 13 the LUT of link 1's receiver that combines ``framed``
with the core's ``rx_test`` went to the centre band although every other
cell it reads or drives lies in the receiver, and on seed 3 it was placed 19
tiles past the band. We therefore move a centre LUT to a half when all but
at most one of the cells wired to it (the drivers of its inputs and the
loads of its outputs, at least two of them in that half) lie there. Cells of
carry chains and distributed RAMs keep their cluster's region. On the
netlist of run 13 this moves 228 LUTs out of the centre, 147 to the left
half and 81 to the right: 137 statistics LUTs of one link, 36 deskew LUTs,
31 transmitter LUTs on the crossbar output and 24 receiver LUTs.

Synthesis also names some flip-flops after a net of another unit, so the
name rules send them to that unit's region or leave them free. A flip-flop
therefore takes the half or band that holds every cell wired to it (at least
two) when its name gives another region. A register at a unit boundary,
with its driver on one side and its loads on the other, keeps its name's
region. After that, a LUT whose name gives another region than the one that
holds all but at most one of its wired cells takes that region, unless it
drives a wide net. A cell whose name already gives the region of its wiring
is not moved, and cells of carry chains, distributed RAMs and the QSPI box
keep theirs. On the netlist of run 14 this moves 35 flip-flops and 16 LUTs.
Of the flip-flops, 19 named after top-level nets (``link_alarm_n``,
``ref_alarm_n``, ``dec_phase_detect``) go from the rest box to the centre,
the eight ``core.tx_start`` flip-flops go to their link's half, and seven
toggle synchronizer flip-flops named after ``core.g_link`` and one
statistics flip-flop go to the centre.

The centre band overlaps both halves by 28 columns, so the crossbar can sit
next to the deskew RAM read ports of either side and the halves keep the use
of the columns that the core leaves empty. The first flip-flops of the QSPI
inputs and the flip-flops that drive ``qspi_io`` have a small region of their
own (``qspi_pins``) next to their pads on the top edge, because the register
port budget leaves 2 ns from the pins to an input flop and 4 ns from an
output flop to the pins. Synthesis also names registers after nets near
these flops (``io_oe_TRELLIS_FF_Q_CE_...``), so the rule matches whole names
and leaves the rest of the QSPI logic in the centre.

The right and centre boxes start at row 5, below the ``qspi_pins`` box, and
every logic cell that no rule places is held in the ``rest`` box (columns 1
to 124, rows 5 to 94), so only the left half and the QSPI flip-flops use
rows 1 to 4 and nothing but the QSPI flip-flops uses their box. When the
right and centre boxes began at row 1, seed 2 of full-size run 10 never left
the static placer's strict legalisation. A probe of a repeat of that seed,
stopped under a debugger after it had made no progress for several minutes,
found 41,488 cells still to place, among them six of the QSPI input
flip-flops, while every one of the box's 27 logic tiles held a flip-flop of
another clock or set/reset net: 84 LUT and flip-flop pairs of the right
region on clk_sym, and the QSPI output flip-flops, whose set/reset is the
soft reset and not the board reset of the input flip-flops. nextpnr's ECP5
placement check, as far as we read its source, lets the flip-flops of one
logic tile use only one clock and one set/reset net; the static placer's
strict legaliser rips up one cell at a time and never a carry chain or a
LUT and flip-flop pair, and it has no way out for a cell that no bel can
take.

A LUT that drives the D input of a flip-flop is packed with it into one
slice, so the boxes of the two must meet. The LUTs that feed the QSPI output
flip-flops voted for the centre region, and once the boxes no longer met,
those pairs had no bel at all: two repeats of seed 2, one with the right and
centre regions built bel by bel around the box and one with the boxes of
the table above, both stopped in the strict legalisation with 72,944 cells
to place. The hook therefore gives such a LUT the region of its flip-flop
when their boxes do not meet (a carry cell keeps its chain's region and the
flip-flop follows it instead). On this netlist that moves the five LUTs in
front of ``io_out`` and ``io_oe`` into ``qspi_pins``.

Synthesis maps every link receiver to LUTs as a module of its own and
flattens the design afterwards (``scripts/flow/synth.ys``). When the whole
design was mapped at once, logic optimisation merged LUTs of the framers of
links on opposite sides of the die, and no placement could put such a LUT
next to both of its links.

Transmitter stage 2
~~~~~~~~~~~~~~~~~~~

A transmitter reaches from the crossbar outputs in the centre band to its
pads on the side of the die. Stage 1 (symbol select) is fed by the core, and
stage 2 (RS parity and code form) feeds the 8b/10b pair and the gearbox next
to the pads, so the route across the die falls between the two. The name
rules gave every transmitter cell its link's half, which is 63 columns wide
and overlaps the centre band, and so did not decide where along that span
each stage lay. In runs 15 and 16 the placer kept stage 1 next to the
crossbar and the encoder's 128 remainder flip-flops and its feedback logic
by the pads, and on seeds 1 and 4 of run 16 clk_sym was set by the route
from the stage-1 symbol byte into seven LUT levels of the RS feedback (3.14
ns from (45,51) to (48,6) on seed 1). Synthesis had named those eight
stage-1 flip-flops after the encoder's nets
(``transmitter.core.encoder.remainder_next_...``), so the path looked like
a split of the encoder's own state, but all 128 remainder flip-flops lay
together.

Stage 2 now takes stage 1 through a register with no logic in front (the
hop register), and it is a module of its own, ``tx_parity_stage``, which
synthesis maps with its hierarchy kept, so that every one of its cells is
named after the instance ``parity_stage``. The rules hold it in the outer
columns of its link's half (``left_outer`` and ``right_outer``), which the
centre band does not reach. The route from the crossbar side then ends at
the hop register, and the encoder, its remainder register and its feedback
logic sit together with the stage-2 register that they feed. The
transmitter takes the added cycle out after its 8b/10b encoders, so its
latency and its output are unchanged (Unit boundaries, Transmitter).

A first trial with the hop register alone and no region of its own left
the choice to the placer. On seed 4 it put one link's hop register and
encoder next to stage 1, and the long route moved behind the encoder into
the code form, five LUT levels before the stage-2 register.

With the region, full-size trials of seeds 1 and 4 met every clock and
passed every check, clk_sym at 116.1 and 121.9 MHz against 113.8 and 118.0
MHz in run 16. No transmitter path sets clk_sym there: seed 1 ends on the
core's ``dec_ready`` acquisition path and seed 4 on the core's ``rx_test``
into a receiver. Stage 2 of every link lies in its box (columns 2 to 35
on the left and 92 to 124 on the right), and every data path from stage 1
into it ends at a hop flip-flop, 69 tiles long at most. The transmitter paths that still cross from the centre band with
logic behind them come from the core's ``tx_start`` and ``tx_fill`` into
stage 1, as in run 15. Their latest arrival is 7.14 ns, at the stage-1
symbol byte.

Calendar RAM sites
~~~~~~~~~~~~~~~~~~

The 64 calendar RAMs are in eight groups, one for each output: the two
pages of its four blocks of 1,024 slots. Each group has a box of eight RAM
sites in one RAM row (``ram_groups`` in ``constraints/floorplan.json``), and
the hook binds each RAM to one site of its box, in name order (page, then
block), through the ``BEL`` attribute, which the static placer binds before
it starts. Outputs 0 to 3 take columns 40 to 55 and outputs 4 to 7 columns
69 to 84, one output per row in each, in rows 22, 46, 70 and 82 from the top,
in the order of the links' pins.

.. list-table::
   :header-rows: 1

   * - Output
     - Row
     - Columns
   * - 0 and 4
     - 22
     - 40 to 55 and 69 to 84
   * - 1 and 5
     - 46
     - the same
   * - 2 and 6
     - 70
     - the same
   * - 3 and 7
     - 82
     - the same

Left to the placer, the RAMs of one output lay 13 to 60 columns apart and
over two to four RAM rows (the four seeds of full-size run 15), so each
output's 18-bit store word, the copy's fetch gather and the read gather each crossed
the die. The page copy made those paths 144 bits wide, and router1 needed
about 30 % more iterations on run 15 than on run 14, and seed 3 did not
route. Grouped, the same netlist placed with 15 to 18 % less wire on seeds
2 and 3, and router1 finished seed 2 in 405,677 iterations against 741,091
and seed 3 in 409,394 (runs/full_run16.rst, Calendar RAM sites). A region box one row high does not work for RAMs: the static
placer's analytic stage could not spread eight RAMs over it and kept 15.8 %
RAM overlap for 3,900 iterations, so the sites are given instead of a box.
A RAM row holds no logic sites, so no LUT or flip-flop takes a group; the
LUTs and flip-flops around the RAMs keep the centre band. The budget checks
that every group's box has a site for each of its RAMs, and the placement
check holds each RAM to its box.

Sizing
------

``scripts/flow/floorplan_budget.py`` counts what each region must hold in the
synthesized netlist (a carry cell takes two LUT sites and a distributed RAM
four) and what its box offers, from the bel list that nextpnr gives for the
device. CI runs it after synthesis and fails if a region is filled above
70 % of its LUT sites or lacks flip-flops or block RAM.

.. list-table:: Region budget on the netlist of commit 65b0250
   :header-rows: 1

   * - Region
     - LUT sites needed
     - LUT sites in box
     - Fill
     - FF needed
     - DP16KD needed
     - DP16KD in box
   * - left
     - 21,933
     - 42,160
     - 52 %
     - 12,598
     - 28
     - 108
   * - right
     - 22,513
     - 42,840
     - 53 %
     - 12,895
     - 28
     - 104
   * - centre
     - 6,481
     - 36,720
     - 18 %
     - 3,008
     - 64
     - 92
   * - qspi_pins
     - 0
     - 216
     - 0 %
     - 11
     - 0
     - 0

Since the right and centre boxes start at row 5, they offer 41,328 and
35,424 LUT sites, and on the netlist of commit b5b2310 the budget fills them
to 55 % and 19 % (left 53 %).

With stage 2 of the transmitters in boxes of its own, each outer box holds
1,152 or 1,153 LUT sites and 648 flip-flops of its four links against about
23,000 LUT sites (5 %). The outer boxes lie inside the halves, whose fill
(58 % on both sides, centre 23 %) no longer counts those cells.

The budget counts cells by their names, and 252 LUT sites and 198
flip-flops named after top-level nets fall into no region. The hook places
LUTs by their registers instead (see above), and on this netlist it puts
2,997 LUTs in another region than their names give.

We sized the halves from these counts. Each side's four links need about
22,500 LUT sites. A third of the die (columns 1 to 41) offers about 27,500,
which would fill it to 82 %, and the congested seed of full-size run 1
already shows that router1 struggles well below that across the whole die.
Half the die brings the fill to a little over 50 %, close to the 62 % of the
whole chip. Each side's 28 block RAMs (8 in the decoders, 4 deskew RAMs, 16
in the statistics) fit many times over. The centre band needs room for the
64 calendar RAMs, which share a slot address and feed the crossbar, and 54
columns give it 92 block RAM sites. The RAM groups now take 64 of them, 16
in each RAM row, and the budget lists each group with its 8 RAMs and 8
sites.

Placement check
---------------

After placement ``scripts/flow/check_floorplan.py`` checks every constrained
cell against its region in the placement dump. The static placer legalises
cells inside their regions, but the annealing refinement that follows, as
far as we read nextpnr's source, swaps two cells without checking the region
of the cell that it displaces, so a few cells end up outside, pulled toward
the cells they are wired to. A cell that is wired mostly to another region
can drift far, which is why the assignment follows the wiring (see
Regions). In a trial placement of the netlist of full-size run 1, 144 of
80,435 constrained cells were outside, at most 14 tiles away, with every
LUT still assigned by its name. Most of them were statistics logic that
synthesis shares between links and names after one of them. The check
therefore fails if any cell lies more than 16 tiles outside its region
or if more than 0.5 % of the cells lie outside at all. The heap placer does
not place this design with the regions applied: it gives up on a carry chain
after 10,001 attempts.

``make full`` runs every seed to its end and then lets the flow summary
decide. A seed counts only when nextpnr finished and its pin, I/O and
placement checks passed (``pnr.sh`` leaves ``checks_passed`` in the seed's
folder after the last of them). Until commit fa614f5 the summary read only
timing, so seeds 2 and 4 of run 11 failed the placement check while
``make full`` passed; on those folders the summary now fails both seeds.
