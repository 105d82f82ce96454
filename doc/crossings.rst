Clock crossings and I/O budgets
===============================

The element runs on the five clocks of the specification, with clk_edge and
clk_link once per side, and the reference itself clocks a small divider in
the reference monitor. The right PLL makes clk_sym, clk_dec and the right
side's edge clock from one VCO, and the right CLKDIVF divides
that edge clock into clk_link_right, so these four are phase-related. The
left PLL takes its reference from the right one, so the left edge clock and
clk_link_left are locked in frequency to clk_sym with a fixed but unknown
phase. clk_mgmt comes from its own oscillator and ref_clk from the shelf, and
both are unrelated to the fabric clocks.

Every rising edge of clk_dec coincides with a rising edge of clk_sym. We call
these the common edges and put them at t = 20k ns. ``dec_phase`` is set in
the clk_sym cycles that begin on a common edge.

Every crossing between these clocks has a mechanism that makes it safe and a
bound on its routed delay that the mechanism needs. The mechanism also sets a
bound on the shortest delay, the hold side of the crossing. The shortest
delay of a path is its fastest arrival at the capturing pin after the
launching edge, less the hold time of that pin. The new data must not reach
the capturing flop before the last capture edge that must still see the old
data. If the old data stay put for a time S after that edge, the bound is
the skew between the two clocks less S, and it is negative wherever S is
longer than the skew. ``scripts/flow/crossings.py`` checks both bounds on a
routed design.

Mechanisms
----------

Held data on the dec_phase edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clk_sym register that loads only at the end of a cycle with ``dec_phase``
set changes at 20k + 10 ns, between two clk_dec edges. clk_dec takes it at
20k + 20 ns and the register can change again at 20k + 30 ns, so the
crossing has 10 ns of setup and 10 ns of hold. The same holds the other way.
A clk_dec register changes just after a common edge, and a clk_sym register
that loads only at the end of a ``dec_phase`` cycle takes it 10 ns later,
10 ns before the next possible change. The routed delay from the launching
flop to the capturing flop, setup included, must stay below 10 ns less the
skew between the two clock nets.

``dec_phase`` itself comes from a clk_dec toggle flop that clk_sym samples on
its falling edge. The toggle changes on the common edges and the falling
edges fall 5 ns either side of them, so the routed delay must stay below
5 ns less the skew and the duty-cycle error of clk_sym.

On the hold side the same arithmetic gives the old data 10 ns after the
capture edge, and the sample 5 ns. The shortest delay must therefore be at
least −9.5 ns on the ``dec_phase`` edges and −4.2 ns into the falling-edge
sample, with the skew and the duty-cycle error of the Assumed figures. The
slot-event strobe and the held fields of an event are crossings of this kind.

Synchronizers and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level or a toggle crosses through two flops of the receiving clock, and a
toggle is compared with a third flop to make a pulse. We bound the path into
the first flop by one period of the receiving clock. This keeps the bits of
a synchronized vector within one sample of each other and keeps the
latencies that the handshakes count on.

Multi-bit data travels beside a toggle. The data is loaded on the same edge
as the toggle, or earlier, and held until the far side answers. If the
toggle is launched at t0, the first flop catches it on an edge e1 after t0,
the second flop shows it from e1 + T and a register that loads on the
toggle's arrival loads at e1 + 2T at the earliest. The data therefore has at
least two receiving periods, and the bound on its routed delay is 2T.

The answer crosses back through two flops of the launching clock before the
launching side may load new data, so the data stay put for at least one
launching period after the last capture edge. The bound on the shortest
delay of held data is therefore minus that period: −10 ns from clk_sym,
−20 ns from clk_dec and −40 ns from clk_mgmt, with the 0.5 ns of skew added
where the two clocks are related.

A synchronizer needs no hold time, because its first flop may take a change
on either side of an edge and the second flop settles it. We still bound the
shortest delay into the first flop by 0 ns, as for two flops of one clock,
because the handshakes count their latency from the first receiving edge
after the launch.

Short pulses that cross into a slower clock are first stretched. A clk_sym
or clk_dec pulse is widened to 160 ns, four clk_mgmt periods, so the
synchronizer sees it in at least three samples, and the alarm bit it sets is
sticky.

Gearbox rings
~~~~~~~~~~~~~

Each receiver and each transmitter has a ring between clk_link and clk_sym.
The pointers start through a handshake of two-flop synchronizers and then
move at the same rate, because the clocks are locked in frequency. The
distance set at the start is what makes the data path safe, not the clock
phase. The receive ring is read 70 to 90 ns after each entry is written and
overwritten 160 ns after the write. The transmit ring is read 24 to 46 ns
after each bit is written and overwritten 80 ns after the write. The routed
delay of the ring data must therefore stay below 70 ns and 24 ns. Either
side's reset stops both pointers, and the ring restarts from the handshake.

On the hold side the distance between the pointers counts the other way
round. The write pointer comes back to a transmit bit 80 ns after writing
it, at least 34 ns after its last read, so the shortest delay of the ring
data must be at least −34 ns plus 0.5 ns of skew, −33.5 ns. The receive
ring gives 70 ns in the same way but has no timing path.

Dual-clock block RAM
~~~~~~~~~~~~~~~~~~~~

Three kinds of DP16KD are written on one clock and read on another: the
deskew rings, the calendar pages and the statistics RAMs. There is no timing
path between the two ports. Each is safe because the protocol keeps a read
away from a write to the same address, as the crossing list shows.

Resets
~~~~~~

Every reset is asserted asynchronously and released through two flops of
its own clock, four in the case of the clk_dec reset seen from clk_sym.
Where a ring or a core block spans two clocks, the two resets are ANDed and
the result is synchronized into each clock, so both sides leave reset on
their own clocks. The AND of two flop outputs can show a short release only
when one reset falls as the other rises, and a release that short cannot
reach the second flop. We bound the path into the first flop
like a synchronizer input, on both sides.

Assumed figures
---------------

The paths that nextpnr reports start at the clock-to-output of the
launching flop and end at the setup of the capturing flop. They carry no
clock skew between two global nets and no I/O buffer delay, and nextpnr's
hold analysis does not reach any crossing (see Hold below). The bounds and budgets below carry the
figures in this table instead. All of them are assumed, and none has been
measured.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Used in
   * - Skew and jitter between clk_sym and clk_dec at any pair of flops
     - 0.5 ns
     - crossings on the dec_phase edges
   * - Duty-cycle error of clk_sym at the falling edge
     - 0.3 ns
     - the dec_phase sample
   * - Routed delay at the fast corner, as a share of nextpnr's routed delay
     - 0.5
     - shortest delays of crossings
   * - LVCMOS33 input buffer delay
     - 1.0 ns
     - pins to clk_mgmt
   * - LVCMOS33 output buffer delay, 8 mA, slow slew
     - 2.0 ns
     - clk_mgmt to pins
   * - Far-end transmit jitter, peak to peak
     - 250 ps
     - LVDS receive
   * - Cable and connector jitter, peak to peak
     - 300 ps
     - LVDS receive
   * - Local edge clock jitter, peak to peak
     - 100 ps
     - LVDS receive
   * - IDDRX2F setup plus hold at 250 MHz
     - 640 ps
     - LVDS receive
   * - DELAYF tap at the slow corner
     - 35 ps
     - LVDS receive
   * - Edge clock spread across one bank
     - 50 ps
     - LVDS transmit
   * - Output buffer and package skew between two pairs
     - 100 ps
     - LVDS transmit
   * - Board trace mismatch between the pairs of a link
     - 100 ps
     - LVDS transmit
   * - Edge clock skew between the two banks of one side
     - 200 ps
     - IOLOGIC gearing in banks 3 and 7
   * - ODDRX2F reset to a quiet LVDS pad
     - 2.0 ns
     - reference loss

nextpnr's ECP5 timing data are those of one corner, the speed 8 figures of
the Trellis database. Each arc there has a minimum and a maximum, but both
belong to that corner. nextpnr times setup with the maximum of cells and
routes, and its minimum arrival adds the minimum cell delays to the same
routed delays. No figure for the fast corner (fast silicon, high supply, low
temperature) is published in the material we have. We take the routed delay
at the fast corner as half of nextpnr's figure and keep the minimum cell
delays as they are. Half lies below the ratio of minimum to maximum of most
pip classes in the database (median 0.80), which is a spread within the one
corner, and leaves room for a fast corner that we cannot look up. It is an
assumption, and a crossing whose shortest delay comes near its bound at 0.5
would need a measured figure.

Crossings
---------

The table lists every crossing in the RTL. Each row covers all eight links
and both sides where the block is repeated. We found them by reading the RTL
and checked it once against a scan of the synthesized netlist that follows
every input of a flop, RAM or IOLOGIC back to the flops, RAMs and pins that
drive it. The scan found the same crossings and no others. The six rows of
mgmt_lane, the lane configuration snapshot and the lane diagnostic query,
were added from its RTL and have not been through the scan, and neither have
the two rows of the tap report and the tap controller's board reset.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 10 10 22 14 32 12

   * - Launch
     - Capture
     - Signals
     - Mechanism
     - Why it is safe
     - Routed bound
   * - clk_dec
     - clk_sym
     - ``event_toggle`` of core_deskew_write into ``toggle_sample`` of fabric_core
     - toggle on the dec_phase edge
     - The toggle flips just after a common edge and clk_sym samples it only
       at the end of a ``dec_phase`` cycle, 10 ns later and 10 ns before the
       next possible flip. Two more flops follow, so the event latency is
       fixed.
     - 9.5 ns
   * - clk_dec
     - clk_sym
     - ``event_unsync`` of core_deskew_write into ``unsync_sample`` of
       fabric_core
     - level on the dec_phase edge
     - The flag changes only on the clk_dec edge where the toggle would flip
       for the same cell, and it is sampled like the toggle, with one
       synchronizer flop and one more flop after it. It therefore changes in
       clk_sym in the cycle in which that cell's event would be seen.
     - 9.5 ns
   * - clk_dec
     - clk_sym
     - ``event_slot``, ``event_epoch``, ``event_data``, ``event_source``,
       ``event_entry`` into ``in_wrap``, ``in_window``, ``expected_pos``,
       ``start_pos``, the tag RAM, ``valid`` and ``start_slot``
     - held data
     - The fields load with the toggle and hold until the next cell. The
       registers that sample them every cycle are used only in the event
       cycle, three clk_sym cycles after the change, and the tag write comes
       a cycle later still.
     - 29.5 ns
   * - clk_dec
     - clk_sym
     - ``frame_loss_toggle`` of fec_dec into rx_frame
     - toggle, two flops and an edge detect
     - The toggle flips at most once per two cells and is never reset, so a
       decoder reset cannot look like an event.
     - 10 ns
   * - clk_dec
     - clk_sym
     - ``rst_dec_n`` into ``dec_ready`` of fabric_core
     - reset, four flops
     - The clk_dec reset clears ``dec_ready`` at once, and events, tags and
       live links are held off until four clk_sym edges after the release.
     - 10 ns
   * - clk_dec
     - clk_sym
     - deskew DP16KD, port A written on clk_dec, port B read on clk_sym
     - dual-clock RAM
     - The last data word of a cell is written 17 clk_sym cycles before its
       event, the read starts at least a cycle after the tag is valid, and
       the next write of the entry belongs to slot s + 16.
     - no timing path
   * - clk_dec
     - clk_sym falling
     - ``dec_toggle`` into ``sampled_fall`` of dec_phase
     - falling-edge sample
     - The toggle changes on the common edges and the falling edges of
       clk_sym are 5 ns either side.
     - 4.2 ns
   * - clk_sym
     - clk_dec
     - ``hold_word``, ``hold_valid`` of fec_dec into ``cap_word``,
       ``cap_valid``
     - held data on the dec_phase edge
     - The holding register loads at the end of a ``dec_phase`` cycle and
       clk_dec takes it 10 ns later with 10 ns of hold. While clk_dec is in
       reset ``dec_phase`` is set in every cycle, so the first three captures
       after the release are ignored.
     - 9.5 ns
   * - clk_sym
     - clk_dec
     - ``ev_strobe`` of fabric_core into ``event_q`` of mgmt_stats
     - held data on the dec_phase edge
     - The strobe is loaded at the end of a ``dec_phase`` cycle and held for
       two clk_sym cycles, so it rises and falls between clk_dec edges and
       clk_dec takes it once, with 10 ns of setup and of hold.
     - 9.5 ns
   * - clk_sym
     - clk_dec
     - ``ev_in_code``, ``ev_out_code``, ``ev_out_fill``, ``ev_out_port`` into
       ``in_code_q``, ``out_code_q``, ``fill_q``, ``port_q``
     - held data
     - The codes and ports load in cycle 12 of the slot and hold for the
       whole slot. They are used only with the strobe, at least 10 ns after
       they load.
     - 9.5 ns
   * - clk_sym
     - clk_dec
     - ``loss_toggle`` of mgmt_stats into ``u_loss``
     - toggles, two flops and an edge detect
     - One flip per loss pulse on each bit, and the bits are independent.
     - 20 ns
   * - clk_sym
     - clk_link
     - ``command_toggle`` of rx_train into ``command_meta`` of rx_tap_control
     - toggle handshake
     - The trainer waits until ``done_toggle`` comes back equal before it
       sends a new command.
     - 8 ns
   * - clk_sym
     - clk_link
     - ``command_taps`` and ``command_train`` into ``target`` and the reload
       marks
     - held data
     - The taps and the train flags load with the toggle and stay until the
       command is done. They are taken two clk_link cycles after the toggle
       is caught.
     - 16 ns
   * - clk_sym
     - clk_link
     - ``sym_ready`` of rx_ring, ``write_run`` of tx_gearbox
     - two-flop synchronizer of a level
     - Each is a start flag that only rises between resets.
     - 8 ns
   * - clk_sym
     - clk_link
     - transmit ring flops into ``gear_data``
     - gearbox ring
     - Every bit is read 24 to 46 ns after it is written and 34 ns or more
       before it is overwritten.
     - 24 ns
   * - clk_sym
     - clk_link
     - ``rst_sym_n`` into the clk_link reset flops of rx_ring and tx_core
     - reset, two flops
     - Both resets are ANDed and released on each clock.
     - 8 ns
   * - clk_sym
     - clk_link
     - ``rst_board_sym_n`` into ``board_link_reset`` of link_rx
     - reset, two flops
     - The board reset of the tap controller, asserted at once and released
       on clk_link.
     - 8 ns
   * - clk_link
     - clk_sym
     - ``write_running`` of rx_ring, ``link_ready`` of tx_gearbox
     - two-flop synchronizer of a level
     - Start flags as above.
     - 10 ns
   * - clk_link
     - clk_sym
     - ``done_toggle`` of rx_tap_control into rx_train
     - toggle handshake
     - Returns the command toggle once both taps are reached.
     - 10 ns
   * - clk_link
     - clk_sym
     - ``line_taps`` of rx_tap_control into ``tap_report`` of rx_train
     - held data beside the done toggle
     - The taps change only while a command is open, and the last change
       comes two clk_link cycles before ``done_toggle`` flips. clk_sym takes
       them only in cycles with no command open, the first of them two
       clk_sym periods after the toggle is caught. The next command reaches
       clk_link through two flops before a tap can change again.
     - 20 ns
   * - clk_link
     - clk_sym
     - receive ring, distributed RAM written on clk_link and read without a
       clock into ``hold``
     - gearbox ring
     - Every entry is read 70 to 90 ns after it is written and 70 ns or more
       before it is overwritten.
     - 70 ns, no timing path in nextpnr
   * - clk_link
     - clk_sym
     - ``rst_link_n`` into the clk_sym reset flops of rx_ring and tx_core
     - reset, two flops
     - As above.
     - 10 ns
   * - clk_link
     - DELAYF
     - ``delay_move``, ``delay_direction``, ``delay_loadn``
     - register-driven control
     - The DELAYF has no clock. ``delay_direction`` is set a cycle before
       ``delay_move`` rises and held past its falling edge, on which the
       line steps.
     - none
   * - clk_edge
     - clk_link
     - IDDRX2F and ODDRX2F gearing
     - hard gearing in the IOLOGIC
     - clk_link is the edge clock divided by the CLKDIVF, and the restart
       sequence stops the edge clock while the divider is reset, so the
       phase between the two is fixed at every start. In banks 3 and 7 the
       edge clock and the divider input arrive over different wires.
     - not timed
   * - clk_mgmt
     - clock primitives
     - ``eclk_stop`` into ECLKSYNCB STOP, ``clkdiv_rst`` into CLKDIVF RST
     - static control
     - Each level holds for eight clk_mgmt cycles per step of the restart
       sequence.
     - none
   * - clk_mgmt
     - clk_sym
     - ``requested_page`` into ``requested_sync``
     - two-flop synchronizer of a level
     - Changes only on an accepted arm. Both flops are cleared only by the
       board reset.
     - 10 ns
   * - clk_mgmt
     - clk_sym
     - ``page_epochs`` into ``vote_match``, ``active_epoch``, ``epoch_ok``
       and the header epochs
     - held data
     - The shadow epoch is written on the same edge as ``requested_page``
       and is used only once clk_sym sees the flip armed, at least two
       clk_sym periods after the first synchronizer flop caught it. The
       active page's epoch never changes while it is active.
     - 20 ns
   * - clk_mgmt
     - clk_sym
     - ``query_toggle`` into ``query_sync``, ``request`` of the status mirror
     - toggle handshake
     - One query or snapshot in flight at a time.
     - 10 ns
   * - clk_mgmt
     - clk_sym
     - ``query_select`` into ``reply_data``
     - held data
     - Loads with the query toggle and is used two clk_sym periods after the
       toggle is caught.
     - 20 ns
   * - clk_mgmt
     - clk_sym
     - ``copy_request`` of mgmt_lane into ``u_copy_request``
     - toggle handshake
     - The lane configuration snapshot. The next copy starts only when the
       acknowledge has come back equal to the request, so one copy is open
       at a time.
     - 10 ns
   * - clk_mgmt
     - clk_sym
     - ``hold`` of mgmt_lane into ``lane_config``
     - held data
     - The hold register loads with the request toggle and stays until
       clk_mgmt sees the acknowledge, so a copy is never torn.
       ``lane_config`` loads two clk_sym periods after the toggle is caught.
     - 20 ns
   * - clk_mgmt
     - clk_sym
     - ``query_toggle`` of mgmt_lane into ``u_query``
     - toggle handshake
     - The lane diagnostic query. A new query waits until the reply level
       equals the query level.
     - 10 ns
   * - clk_mgmt
     - clk_sym
     - ``query_held`` of mgmt_lane into ``query_link``, ``query_select`` and
       ``query_take``
     - held data
     - Loads with the query toggle and holds until the reply is back. It is
       used two clk_sym periods after the toggle is caught.
     - 20 ns
   * - clk_mgmt
     - clk_sym
     - ``hold_sym`` into the clk_sym reset synchronizer
     - reset, two flops
     - Held until clk_mgmt has seen the domain in reset.
     - 10 ns
   * - clk_mgmt
     - clk_sym
     - calendar DP16KD, port A on clk_mgmt, port B on clk_sym
     - dual-clock RAM
     - Port A writes only the page that clk_mgmt sees as shadow while it sees
       no flip armed, and port B reads only the active page.
     - no timing path
   * - clk_sym
     - clk_mgmt
     - ``active_page``, ``settled``, ``rst_sym_n``, ``loss_toggle``
     - two-flop synchronizers
     - Single levels or independent toggles.
     - 40 ns
   * - clk_sym
     - clk_mgmt
     - ``cal_parity_error`` stretched to ``parity_level``
     - stretched pulse
     - 16 clk_sym cycles, 160 ns, into a sticky alarm.
     - 40 ns
   * - clk_sym
     - clk_mgmt
     - ``reply_toggle`` and ``reply_data``, ``answer`` and ``held`` of the
       status mirror
     - toggle with held data
     - The data loads with the toggle and clk_mgmt copies it two periods
       after the toggle is caught.
     - 40 ns, 80 ns for the data
   * - clk_sym
     - clk_mgmt
     - ``copy_ack`` of mgmt_lane into ``u_copy_ack``
     - toggle handshake
     - Returns the request level once the copy is taken.
     - 40 ns
   * - clk_sym
     - clk_mgmt
     - ``reply_toggle`` and ``reply_data`` of mgmt_lane into ``u_reply`` and
       ``bus_rdata``
     - toggle with held data
     - As for the core's query. Both are kept through a clk_sym reset, and
       the reply toggle copies the query level until the side has settled.
     - 40 ns, 80 ns for the data
   * - clk_dec
     - clk_mgmt
     - ``answer`` and ``response`` of mgmt_stats
     - toggle with held data
     - As above.
     - 40 ns, 80 ns for the data
   * - clk_dec
     - clk_mgmt
     - ``rst_dec_n``, ``uncorrectable`` stretched to 160 ns
     - two-flop synchronizer, stretched pulse
     - As above.
     - 40 ns
   * - clk_dec
     - clk_mgmt
     - counter and capture DP16KD, port A on clk_dec, port B on clk_mgmt
     - dual-clock RAM
     - Port B reads only while clk_mgmt sees clk_dec in reset. clk_dec writes
       only after the allow flag, raised a cycle after the last such read,
       has crossed into clk_dec.
     - no timing path
   * - clk_dec
     - clk_mgmt
     - ``capture_count`` read directly into ``bus_rdata``
     - held data
     - Read only while clk_mgmt sees clk_dec in reset. It changes only on a
       capture, which waits for the allow flag.
     - 40 ns
   * - clk_dec
     - clk_mgmt
     - metadata RAM ``meta`` and the entry flags ``meta_written`` into
       ``bus_rdata``, read address chosen by the clk_mgmt flop
       ``direct_meta_en``
     - held data
     - The direct read address is selected only in the DIRECT cycle of a
       metadata read, which clk_mgmt decides while it sees clk_dec in
       reset, so no clk_dec signal chooses it (finding 2).
     - 40 ns
   * - clk_mgmt
     - clk_dec
     - ``request`` and ``allow`` of mgmt_stats
     - toggle handshake, two-flop synchronizer
     - One request in flight. The allow flag is a level.
     - 20 ns
   * - clk_mgmt
     - clk_dec
     - ``op``, ``link``, ``offset`` into ``link_op``, ``link_req``,
       ``link_offset`` and the metadata read address
     - held data
     - Loaded a clk_mgmt cycle before the toggle and held until the answer.
     - 80 ns
   * - clk_mgmt
     - clk_dec
     - ``hold_dec`` into the clk_dec reset synchronizer
     - reset, two flops
     - Held until clk_mgmt has seen the domain in reset and the counter
       writes are stopped.
     - 20 ns
   * - clk_mgmt
     - clk_link
     - ``hold_link`` into each side's reset synchronizer
     - reset, two flops
     - Held until clk_mgmt has seen the domain in reset.
     - 8 ns
   * - clk_link
     - clk_mgmt
     - ``rst_link_n`` into ``u_in_reset``
     - two-flop synchronizer
     - A single level per side.
     - 40 ns
   * - ref_clk
     - clk_mgmt
     - bit 3 of the reference divider into ``u_sync_divider``
     - two-flop synchronizer
     - The bit changes every 80 ns, two clk_mgmt periods, so a running
       reference can never show one value for eight samples.
     - 40 ns
   * - PLL
     - clk_mgmt
     - LOCK of both PLLs into ``u_sync_lock``
     - two-flop synchronizer
     - Levels.
     - one clk_mgmt period
   * - pins
     - clk_mgmt
     - ``qspi_sclk``, ``qspi_cs_n``, ``qspi_io``
     - two-flop synchronizers
     - The IO nibble is taken from the same sample that first shows SCLK
       high. See the register port budget.
     - 2.0 ns
   * - pins
     - all clocks
     - ``board_rst_n`` into the board reset synchronizers of clk_mgmt,
       clk_sym and clk_dec, and into the reference divider
     - reset, two flops
     - Asserted at once everywhere. The reference divider is released
       without a synchronizer, which is harmless because the monitor looks
       only for changes of its output.
     - one period of the clock
   * - clk_mgmt
     - pins
     - ``qspi_io`` drivers and enables, ``alarm_n``, ``ref_alarm_n``,
       ``link_alarm_n``
     - registered outputs
     - Every output comes from a clk_mgmt flop, the enables through one
       inverter.
     - 4.0 ns for the QSPI pins

Routed delay bounds
-------------------

The bound of a clock pair is the tightest bound of any crossing of that pair
in the table above. nextpnr reports only the worst path of each pair, so the
check compares that path with the tightest bound. A pass therefore covers
every crossing of the pair, and a failure shows only that the worst path is
too long for the tightest crossing, which may not be the crossing it belongs
to. ``scripts/flow/crossings.py`` reads its bounds from this table and from
nowhere else. A falling edge is written "(falling)" after the clock.
"unclocked" stands for nextpnr's ``<async>``, which covers the pins and the
inputs and outputs of hard blocks that have no clock, such as the PLL lock
outputs and the ECLKSYNCB STOP input. The two edges of one clock are one
domain, which nextpnr times against the clock's own constraint, so the
check leaves paths between them to the Fmax check.

.. list-table:: Routed delay bounds by clock pair
   :header-rows: 1

   * - Launch
     - Capture
     - Bound, ns
     - Set by
   * - clk_dec
     - clk_sym
     - 9.5
     - event toggle on the dec_phase edge, 10 ns less the assumed skew
   * - clk_dec
     - clk_sym (falling)
     - 4.2
     - dec_phase sample, 5 ns less the assumed skew and duty-cycle error
   * - clk_sym
     - clk_dec
     - 9.5
     - decoder holding register, 10 ns less the assumed skew
   * - clk_sym
     - clk_link_left
     - 8.0
     - synchronizers and reset release, one clk_link period
   * - clk_sym
     - clk_link_right
     - 8.0
     - synchronizers and reset release, one clk_link period
   * - clk_link_left
     - clk_sym
     - 10.0
     - synchronizers and reset release, one clk_sym period
   * - clk_link_right
     - clk_sym
     - 10.0
     - synchronizers and reset release, one clk_sym period
   * - clk_link_left
     - clk_mgmt
     - 40.0
     - reset state synchronizer, one clk_mgmt period
   * - clk_link_right
     - clk_mgmt
     - 40.0
     - reset state synchronizer, one clk_mgmt period
   * - clk_mgmt
     - clk_link_left
     - 8.0
     - reset release, one clk_link period
   * - clk_mgmt
     - clk_link_right
     - 8.0
     - reset release, one clk_link period
   * - clk_sym
     - clk_mgmt
     - 40.0
     - synchronizers, one clk_mgmt period
   * - clk_mgmt
     - clk_sym
     - 10.0
     - synchronizers and reset release, one clk_sym period
   * - clk_dec
     - clk_mgmt
     - 40.0
     - synchronizers, one clk_mgmt period
   * - clk_mgmt
     - clk_dec
     - 20.0
     - synchronizers and reset release, one clk_dec period
   * - ref_clk
     - clk_mgmt
     - 40.0
     - divider synchronizer, one clk_mgmt period
   * - unclocked
     - clk_mgmt
     - 2.0
     - register port input, 3 ns less the assumed input buffer, shared with
       the board reset and the PLL lock outputs
   * - unclocked
     - clk_sym
     - 10.0
     - board reset synchronizer, one clk_sym period
   * - unclocked
     - clk_dec
     - 20.0
     - board reset synchronizer, one clk_dec period
   * - unclocked
     - ref_clk
     - 10.0
     - board reset of the reference divider, one ref_clk period
   * - clk_mgmt
     - unclocked
     - 4.0
     - register port output, 6 ns less the assumed output buffer, shared
       with the alarms and the clock primitive controls

Three kinds of crossing have no path that nextpnr times, so the check cannot
see them: the receive ring, whose distributed RAM is read without a clock,
the DP16KD ports, and the IOLOGIC gearing together with the clock primitive
controls. The receive ring rests on its start arithmetic and on the receiver
testbench's ring check, the RAMs on their protocols and the gearing on the
restart order.

Bounds of single paths
~~~~~~~~~~~~~~~~~~~~~~

The pair check cannot see a path that is shorter than the worst path of its
pair, and the worst path of the two pin pairs is always one without a timing
need. The check therefore also compares every crossing path of the routed
design with its own bound. It takes the arrival at each endpoint from the
detailed timing report, adds the setup of the endpoint pin and looks the
path up in the table below by launch clock, capture clock and endpoint. A
path without a row is held to the bound of its clock pair. A row may only
loosen that bound where a crossing of the table above allows it, or exempt
the path in the second table with its reason. A path whose pair has no bound
fails, and so does a row that matches no path, because it no longer names
anything in the design.

The endpoint is written as the nextpnr cell name and pin, with ``*`` as the
only wildcard. Flops keep the name of their register in most cases, but
synthesis names some of them after the logic in front of them, so the rows
name registers and pads that keep their names.

.. list-table:: Routed delay bounds by path
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoint
     - Bound, ns
     - Crossing
   * - unclocked
     - clk_mgmt
     - ``management.u_qspi.u_pins.meta*``
     - 2.0
     - ``qspi_sclk``, ``qspi_cs_n`` and ``qspi_io`` into their synchronizers
   * - clk_mgmt
     - unclocked
     - ``qspi_io[*]$tr_io.*``
     - 4.0
     - ``qspi_io`` drivers and enables
   * - clk_dec
     - clk_sym
     - ``core.expected_pos*``
     - 29.5
     - held event fields
   * - clk_dec
     - clk_sym
     - ``core.g_link[*].tag_mem*``
     - 29.5
     - held event fields into the tag RAM

.. list-table:: Paths exempt from the routed check
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoint
     - Reason
   * - unclocked
     - clk_mgmt
     - ``management.u_reset_ctrl.u_board_mgmt.stage*``
     - Board reset. It is asserted asynchronously and released through two
       flops, so it has no timing need at the pin.
   * - clk_mgmt
     - unclocked
     - ``alarm_n$tr_io.*``
     - Alarm output from a clk_mgmt flop, no timing requirement on the board.
   * - clk_mgmt
     - unclocked
     - ``ref_alarm_n$tr_io.*``
     - Alarm output from a clk_mgmt flop, no timing requirement on the board.
   * - clk_mgmt
     - unclocked
     - ``link_alarm_n$tr_io.*``
     - Alarm output from a clk_mgmt flop, no timing requirement on the board.
   * - clk_mgmt
     - unclocked
     - ``clocks.eclksync_*.STOP``
     - ECLKSYNCB stop, a static level held for eight clk_mgmt cycles per
       step of the restart sequence.
   * - clk_mgmt
     - unclocked
     - ``clocks.clkdiv_*.RST``
     - CLKDIVF reset, a static level held for eight clk_mgmt cycles per
       step of the restart sequence.

The PLL lock outputs reach ``u_sync_lock`` of the reference monitor through
a two-flop synchronizer as well, but nextpnr has no timing arc from the LOCK
pin of EHXPLLL, so no routed path of theirs appears and they need no row.

The detailed report gives one arrival per launching clock at each endpoint,
but names the launching clock of the first arrival of a net only. In the
netlist of the seed 1 run 786 nets are launched by more than one clock. A post-route script,
``scripts/flow/crossing_dump.py``, therefore follows every net back through
the logic to the flops, RAM ports and pins that launch it and writes the
launching clocks of each such net. The check takes the longest arrival of
such an endpoint for each of its crossing clocks, which is safe but can fail
a crossing for a long path of the capture clock's own domain. It fails when
the number of arrivals in the report differs from the number of launching
clocks in the dump.

The arrivals start at the launching clock pin, so a clock routed in fabric
adds its route delay. On the global clocks of this design that delay is
zero.

The slot-event strobe gets a check of its own, because the design relies on
where its edges fall (finding 1). The script writes the cone of the
``ev_strobe`` flop and every clocked input that it reaches. The check fails
unless that flop is clocked by the rising edge of clk_sym, both flops of the
dec_phase sampler (``sampled`` and ``sampled_late``) are in the logic that
loads it, every clk_dec flop it reaches takes no other register and the
routed delay into those flops is within the clk_sym to clk_dec bound of
9.5 ns. The check cannot tell from the netlist that the strobe loads when
``dec_phase`` is set rather than clear. That rests on the core unit
testbench.

Shortest delays
~~~~~~~~~~~~~~~

The check holds every crossing path of the routed design to a bound on its
shortest delay as well, with the bounds of the Mechanisms section. A pair's
bound is the largest bound of any crossing of that pair, so it covers every
crossing of the pair, and a row of the table of paths may lower it for one
crossing. The paths exempt from the routed check are exempt here too. Every
pair with a synchronizer or a reset in it gets 0 ns, which leaves only the
falling-edge sample of ``dec_phase`` below zero.

.. list-table:: Shortest delay bound by mechanism
   :header-rows: 1

   * - Mechanism
     - Old data stay after the capture edge
     - Bound, ns
   * - held data, toggles and strobes on the ``dec_phase`` edges
     - 10 ns
     - −9.5
   * - falling-edge sample of ``dec_phase``
     - 5 ns
     - −4.2
   * - held data beside a toggle
     - one launching period
     - −9.5 from clk_sym, −19.5 from clk_dec, −40 from clk_mgmt
   * - transmit gearbox ring
     - 34 ns
     - −33.5
   * - synchronizers, stretched pulses and reset release
     - no need
     - 0
   * - receive ring, dual-clock RAM, IOLOGIC gearing
     - no timing path
     - none

.. list-table:: Shortest delay bounds by clock pair
   :header-rows: 1

   * - Launch
     - Capture
     - Bound, ns
     - Set by
   * - clk_dec
     - clk_sym
     - 0
     - ``frame_loss_toggle`` and the clk_dec reset, synchronizers
   * - clk_dec
     - clk_sym (falling)
     - −4.2
     - dec_phase sample, 5 ns of hold less the assumed skew and duty-cycle
       error
   * - clk_sym
     - clk_dec
     - 0
     - ``loss_toggle``, a synchronizer
   * - clk_sym
     - clk_link_left
     - 0
     - command toggle, start flags and reset release, synchronizers
   * - clk_sym
     - clk_link_right
     - 0
     - command toggle, start flags and reset release, synchronizers
   * - clk_link_left
     - clk_sym
     - 0
     - done toggle, start flags and reset release, synchronizers
   * - clk_link_right
     - clk_sym
     - 0
     - done toggle, start flags and reset release, synchronizers
   * - clk_link_left
     - clk_mgmt
     - 0
     - reset state synchronizer
   * - clk_link_right
     - clk_mgmt
     - 0
     - reset state synchronizer
   * - clk_mgmt
     - clk_link_left
     - 0
     - reset release
   * - clk_mgmt
     - clk_link_right
     - 0
     - reset release
   * - clk_sym
     - clk_mgmt
     - 0
     - synchronizers and toggles
   * - clk_mgmt
     - clk_sym
     - 0
     - synchronizers, toggles and reset release
   * - clk_dec
     - clk_mgmt
     - 0
     - synchronizers and toggles
   * - clk_mgmt
     - clk_dec
     - 0
     - synchronizers, toggles and reset release
   * - ref_clk
     - clk_mgmt
     - 0
     - divider synchronizer
   * - unclocked
     - clk_mgmt
     - 0
     - register port and PLL lock synchronizers
   * - unclocked
     - clk_sym
     - 0
     - board reset synchronizer
   * - unclocked
     - clk_dec
     - 0
     - board reset synchronizer
   * - unclocked
     - ref_clk
     - 0
     - board reset of the reference divider
   * - clk_mgmt
     - unclocked
     - 0
     - register port outputs, whose hold at the host is in the register
       port budget

.. list-table:: Shortest delay bounds by path
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoint
     - Bound, ns
     - Crossing
   * - clk_dec
     - clk_sym
     - ``core.expected_pos*``
     - −9.5
     - held event fields on the dec_phase edge
   * - clk_dec
     - clk_sym
     - ``core.g_link[*].tag_mem*``
     - −9.5
     - held event fields into the tag RAM on the dec_phase edge

The figure is made by the post-route script. For every crossing endpoint and
every clock that launches it, ``scripts/flow/crossing_dump.py`` follows the
logic back to the launching flops, RAM ports and pins and adds up, along
each path, the minimum cell delays and the routed delays as nextpnr does.
It keeps the two sums apart, as the few (cell, route) points that are
shortest for some weight of the route. The minimum cell delays are those of
the Trellis speed 8 database that nextpnr's chipdb is built from, read the
way nextpnr reads them, and the routed delay of each arc is nextpnr's own
(``getNetinfoRouteDelay``). A clock routed in fabric adds its route to the
launch, as in nextpnr. The check then takes, for each path, the cell sum
plus the fast-corner share of the route sum, less the largest hold time of
the endpoint pin in the database (0.232 ns for a slice flop's data input).
The script reads the database from ``TRELLIS_DB`` or from the Trellis
installation next to ``ecppack``. Without it the dump holds no shortest
arrivals, and the check fails on every crossing path.

The two sums of the shortest point must add up, within 2 ps, to nextpnr's
own minimum arrival at that endpoint in the detailed report. This shows that
the script followed the paths and cell figures that nextpnr uses. The check
fails on a shortest delay below its bound, on a crossing path of a listed
pair or row without a figure in the dump, on a figure that does not add up
to nextpnr's, on a row that matches no path and when the fast-corner share
cannot be read from the Assumed figures.

Findings
--------

#. **The slot event strobe crossed on common edges.** This is fixed in the
   RTL, which now loads the strobe at the end of a ``dec_phase`` cycle, and
   the routed check watches it (Bounds of single paths). In the earlier RTL
   of fabric_core,
   ``ev_strobe`` is loaded at the end of a cycle with ``dec_phase`` clear,
   so it rises on a common edge and falls on the next one. clk_dec takes it
   in ``event_q`` of mgmt_stats with 20 ns of setup, but the fall is
   launched on the same edge at which clk_dec takes the high level, so the
   hold margin is the shortest clock-to-output and route delay less the skew
   between clk_sym and clk_dec. nextpnr does not check hold, and the comment
   in mgmt_stats assumes the strobe changes between clk_dec edges. A
   simulation of fabric_core with dec_phase and clocks whose rising edges
   meet every 20 ns showed both strobe edges on clk_dec rising edges. The
   likely outcome of a skew near the path delay is one slot's events counted
   twice or not at all, or a metastable ``event_q`` reaching the counters of
   all eight links. Loading the strobe at the end of a ``dec_phase`` cycle,
   as the decoder's holding register does, would give it the 10 ns on each
   side. The drop during a clk_dec reset would then need another guard,
   because ``dec_phase`` is set in every cycle during that reset.
#. **The metadata read used the wrong address as clk_dec left reset
   (fixed).** The metadata RAM of mgmt_stats_link has one read port, and
   its address used to be chosen by ``run``, a clk_dec signal that rises one
   clk_dec cycle after the reset is released, while clk_mgmt kept serving
   direct reads for up to three more cycles. The address is now chosen by
   ``direct_meta_en``, a clk_mgmt flop set only in the DIRECT cycle of a
   metadata read. The management unit test ``test_metadata_first_cycle``
   reads in every cycle from 6 before to 3 after clk_mgmt sees the release,
   and failed 4 of its 18 reads before the change.
#. **The pair check could not confirm the register port figures.** The
   check of single paths now holds the QSPI pins to their bounds and exempts
   the board reset, the alarms and the clock primitive controls. The budget uses
   3 ns from pin to first flop and 6 ns from the read data flop to the pin,
   buffers included. nextpnr reports only the worst path of each pair, and
   the worst unclocked paths are the board reset, an alarm output or the
   ECLKSYNCB STOP input, none of which has a timing need. The check
   therefore fails on both unclocked pairs of every run so far. Per-pin
   route delays from our own run do fit the budget, as the results below
   show, but the flow does not produce them. Either the flow reports the
   QSPI pins on their own, or the budget takes figures that also cover the
   slowest unclocked path of each pair.
#. **The reset of the dec_phase falling-edge flop is a half-cycle path.**
   ``sampled_fall`` is cleared by ``rst_sym_n``, which is released on a
   rising edge of clk_sym, so its recovery is checked at the next falling
   edge, 5 ns later. In our run of the current RTL this path routed at
   6.15 ns and set the clk_sym Fmax to 81.3 MHz, 1 / (2 × 6.15 ns). A late
   release only delays ``dec_phase`` by a cycle after a clk_sym reset, when
   nothing uses it yet, but it fails the clk_sym constraint. Leaving
   ``sampled_fall`` without a reset, or releasing it on the falling edge,
   would remove the path. The earlier seed 1 run did not report it.
#. **The DELAYF tap at the fast corner is not published in the material we
   have.** See the LVDS receive budget.

I/O budgets
-----------

Each budget starts from what the far end, the host or the board guarantees
and ends in a margin. Every figure is marked as fixed (a clock period, a
rule of the specification), routed (taken from a routed design) or assumed.
The assumed figures are those of the Assumed figures table and the board and
host figures of the management interface note, and none of them has been
measured. nextpnr does not time the IOLOGIC, so the LVDS budgets hold no
routed figure. The QSPI and reference budgets do, and
``scripts/flow/io_budget.py`` fills them from a run.

LVDS receive
~~~~~~~~~~~~

Each input pair is sampled by an IDDRX2F on the 250 MHz edge clock, two bits
per edge clock cycle, so the unit interval is 2 ns at 500 Mb/s. The receiver
trains each pair on its own. It sweeps the pair's DELAYF over 128 taps, counts
1,024 lane symbols at each tap and sets the middle of the widest run of taps
without a violation. Once the link is framed the tap stays put, so what the
eye has left after training is the phase wander that the link can take
before its errors trip the loss rule and force a retrain.

.. list-table:: Receive budget per pair
   :header-rows: 1

   * - Item
     - ps
     - Kind
   * - Unit interval
     - 2,000
     - fixed
   * - IDDRX2F setup plus hold
     - 640
     - assumed
   * - Far-end transmit jitter, peak to peak
     - 250
     - assumed
   * - Cable and connector jitter, peak to peak, with the skew inside the pair
     - 300
     - assumed
   * - Local edge clock jitter, peak to peak
     - 100
     - assumed
   * - Tap placement, one slow-corner tap each way
     - 70
     - assumed
   * - Left for phase wander after training
     - 640
     - ±320 ps

The sampling window is the 0.32 ns setup and 0.32 ns hold that the ECP5 and
ECP5-5G High-Speed I/O Interface technical note gives for a centred GDDRX2
receive interface at 400 MHz (section Receive Centered Interface). We assume
that it holds at 250 MHz. The run that the sweep finds clean is then about
2,000 − 650 − 640 = 710 ps wide, 20 taps of 35 ps or 28 taps of 25 ps.

For the sweep to cover one whole unit interval, 128 taps must span 2 ns, so
the tap must be at least 15.6 ps at the fast corner. At that size the clean
run can be split across the two ends of the sweep, and the widest piece may
be only half of it, which costs up to half of the wander margin. For the
sweep to always hold one whole clean run it must span 2,000 + 710 ps, which
needs at least 21.2 ps a tap. We found no vendor figure for the DELAYF step.
The LiteX ECP5 clocking code uses 25 ps a tap, a nominal value with no
corner, and at 25 ps both conditions are met with 3.2 ns of range. The
fast-corner step stays open until it is characterised or measured on a
board.

At 1,024 symbols a tap the sweep sees errors down to about one in 10,000
bits. Random jitter below that rate is not seen, so the assumed jitter
figures must be peak values at the target error rate, not the visible
spread.

Skew between the two lanes of a link and between links is taken out by
alignment, not by the eye. The two lanes may arrive up to 4 lane symbols
(80 ns) apart, as the specification requires. Each lane finds its own word
boundary, and the framer's delay lines absorb up to 7 lane symbols, which
leaves 3 symbols of margin. Links may arrive up to 1.5 slots apart. A link
1.5 slots later than the acquiring link needs a read delay of at least 201
cycles, and fabric_top sets 245, above the 224 that the specification asks
for. A link 1.5 slots early holds its cell for 245 + 192 = 437 cycles, about
3.4 slots, well inside the 16 entries of its ring and the 8-slot tag window.

LVDS transmit
~~~~~~~~~~~~~

Each output pair is driven by an ODDRX2F on its bank's edge clock. The four
pairs of a link sit in one bank, so both transmit pairs of a link take the
same edge clock wire. Their skew is the edge clock spread across the bank,
the buffer and package skew and the board mismatch.

.. list-table:: Transmit skew between the two pairs of a link
   :header-rows: 1

   * - Item
     - ps
     - Kind
   * - Edge clock spread across one bank
     - 50
     - assumed
   * - Output buffer and package skew
     - 100
     - assumed
   * - Board trace mismatch
     - 100
     - assumed
   * - Total
     - 250
     -
   * - Lane skew that the far end absorbs
     - 80,000
     - fixed

The far end trains each pair alone, so the 250 ps costs nothing. The two
banks of a side receive the edge clock over different wires, and that skew
is not characterised, but it only moves one link against another, which the
far end's deskew absorbs.

The data reaches the ODDRX2F from the transmit gearbox on clk_link, and
nextpnr times that path. The phase between the edge clock and clk_link
inside the IOLOGIC is set by the restart order and is not timed. Each CLKDIVF
takes its input from one bank of its side (bank 2 on the right, bank 6 on the
left), so in banks 3 and 7 the IOLOGIC sees its edge clock and clk_link over
different wires, with the assumed 200 ps between them. We found no published
limit for the skew that the IDDRX2F and ODDRX2F gearing accepts between its
two clocks. We assume it is safe while the skew stays well below one edge
clock period (4 ns), and this stays open until a board runs links 0, 1, 6
and 7 at speed.

The pads are held low while either domain is in reset, because the ODDRX2F
reset follows ``rst_link_n`` and a clk_sym reset clears ``gear_data``.

Routed figures
~~~~~~~~~~~~~~

The QSPI and reference budgets use the routed figures below. A report
written with ``--detailed-timing-report``, as ``scripts/flow/pnr.sh`` now
asks for, gives the QSPI pins one by one. A report without it holds only the
worst path of each clock pair, and the script then takes that path as a
bound for every pin of the pair. The bound is the board reset on the input
side and the slowest clk_mgmt output on the output side (an alarm pad or the
control of a clock primitive), so it is pessimistic for the QSPI pins.

Note that the per-net delay that nextpnr writes for an endpoint is its
arrival time from the launching clock edge, not the route alone. At the
worst endpoint of a clock pair it equals the pair's worst path less the
setup time. An input pin figure is therefore the route from the pad, and an
output figure already holds the clock to output of the launching flop and
every LUT and route in front of the pad, including the inverter in front of
each T input. The report lists only nets that drive a timing endpoint, so
the net into that inverter does not appear. The launching clock is taken
from the event of the net that drives the pad input instead, and a pad input
whose net is launched by another clock, or that is reached from more than
one clock, counts as a missing figure.

.. list-table:: Routed figures of the I/O budgets
   :header-rows: 1

   * - Figure
     - With per-net timing
     - Without it
   * - QSPI pad to first flop
     - route from each of ``qspi_sclk``, ``qspi_cs_n`` and ``qspi_io[3:0]``
       to its clk_mgmt synchronizer flop, the largest
     - worst unclocked to clk_mgmt path
   * - QSPI flop to pad
     - clock to output, routes and LUTs from the launching clk_mgmt flop to
       the I and T inputs of each ``qspi_io`` pad, the largest
     - worst clk_mgmt to unclocked path
   * - Reference divider
     - worst ref_clk path
     - same
   * - Divided reference into clk_mgmt
     - worst ref_clk to clk_mgmt path
     - same
   * - Reset from the reset controller to the IOLOGIC
     - worst clk_mgmt to clk_link path plus worst clk_link path, either side
     - same
   * - Reference input path
     - route of the ``ref_clk`` pad net to the right PLL's CLKI in the pin dump
     - same

The figures quoted below come from full-size run 21, seed 1, of commit
a514a96 (``report.json`` and ``io_dump.json`` of that run), which was routed
with per-net timing and the pin dump and met every clock. Its Fmax figures
are those of the run record. The smallest budget margin is 0.863 ns, against
0.855 ns in run 20, 0.842 ns in run 19, 1.009 ns in run 18, 1.077 ns in run
16 and 0.955 ns in runs 12 and 15.

Register port
~~~~~~~~~~~~~

The QSPI port is sampled by clk_mgmt, so its budget is a count of clk_mgmt
periods plus the pin figures. SCLK, CS_N and IO pass through two clk_mgmt
flops, and the read data register loads at the end of the cycle in which the
second SCLK flop first shows SCLK low. After a falling edge at the device
pin the new nibble is therefore driven at most pad to flop + 3 × 40 ns +
flop to pad later. On the write side IO is taken from the same sample that
first shows SCLK high, which comes at most 40 ns plus the pad to flop figure
after the rising edge. The allocations of 3 ns and 6 ns are those of the
management interface note, and its pin table (130 ns valid, 45 ns hold)
rests on them. The assumed buffers are 1.0 ns in and 2.0 ns out, the board
delay 1 ns each way, the host setup 10 ns and the skew between SCLK and IO
at the pins 2 ns.

.. list-table:: QSPI budget of full-size run 21, seed 1, ns
   :header-rows: 1

   * - Line
     - Allowed
     - Used
     - Margin
   * - Pad to first flop (1.0 assumed + 1.137 routed, ``qspi_sclk``)
     - 3
     - 2.137
     - 0.863
   * - Read flop to pad (2.146 routed, ``qspi_io[0]``, + 2.0 assumed)
     - 6
     - 4.146
     - 1.854
   * - IO valid after falling SCLK at the device pin
     - 130
     - 126.283
     - 3.717
   * - SCLK low phase at 3 MHz and 45 % duty cycle
     - 150
     - 138.283
     - 11.717
   * - IO hold after rising SCLK
     - 45
     - 44.137
     - 0.863
   * - IO setup before rising SCLK
     - 10
     - 2.000
     - 8.000

Every line has margin. The first flops of the QSPI inputs and the flops
that drive ``qspi_io`` sit in the ``qspi_pins`` region next to the pads
(doc/floorplan.rst), so the input routes are 0.782 to 1.137 ns and the
outputs arrive 1.703 to 2.146 ns after the clk_mgmt edge, enable inverter
included. In full-size run 3, with those flops in the centre band, the
inputs took up to 2.511 ns and missed the 3 ns allocation and the 45 ns
hold. The smallest margin is now 0.863 ns on the pad to first flop line
and on the hold, which depend on the same figure. The two pin bounds of the
routed check must follow the allocations if they change.

Reference input
~~~~~~~~~~~~~~~

The 100 MHz reference enters on the dedicated input of the right PLL. The
monitor takes it through its own DCCA into a divide-by-16 counter, whose
bit 3 changes every 80 ns and is synchronized into clk_mgmt. If the last
reference edge flips that bit, the synchronizer shows the flip at most
80 ns later, the monitor clears ``ref_ok`` nine clk_mgmt edges after that,
and the reset controller asserts the fabric resets on the next edge, 480 ns
in all. The hold flop then clears the link reset synchronizers
asynchronously, and their output resets the ODDRX2F, which is asynchronous
too.

.. list-table:: Reference budget of full-size run 21, seed 1, ns
   :header-rows: 1

   * - Line
     - Allowed
     - Used
     - Margin
   * - Divider in ref_clk (routed)
     - 10
     - 1.384
     - 8.616
   * - Divided bit into the clk_mgmt synchronizer (routed)
     - 40
     - 0.918
     - 39.082
   * - Last reference edge to quiet outputs (480 fixed, 1.152 and 6.180
       routed, 2.0 assumed for the ODDRX2F reset to the pad)
     - 500
     - 489.332
     - 10.668

The pin dump of the same run shows the reference reaching X125/Y4/EHXPLL_UR
on the dedicated path (JPADDIA_PIO, JREFCLK0_3, REFCLK0, CLK0_PLLREFCS,
PLLCSOUT_PLLREFCS, CLKI_PLL). The router takes REFCLK0 or REFCLK1 of the
reference select from seed to seed, and both are dedicated. The pad net must keep fewer than five clock
loads, as the pin plan explains. The PLL lock outputs are synchronized like
the divided reference and take no part in the 0.5 µs.

Alarms and board reset
~~~~~~~~~~~~~~~~~~~~~~

``alarm_n``, ``ref_alarm_n`` and ``link_alarm_n`` come straight from
clk_mgmt flops, so they never glitch. They change at most once per clk_mgmt
cycle and carry no timing requirement beyond that. In run 12, seed 1 (not
read again in run 16), they
reach their pads 2.463 to 3.025 ns after the clk_mgmt edge, well inside the
40 ns period. ``board_rst_n`` asserts every reset of the element asynchronously
and is released through a two-flop synchronizer in each clock, so its
release needs no setup to any clock. Its worst routed path in run 12, seed
1, is 4.081 ns into the clk_mgmt synchronizer, which only delays the assertion. The
board must keep it clean, because any low pulse that reaches the flops
resets the whole element.

Budget script
~~~~~~~~~~~~~

``scripts/flow/io_budget.py`` prints every line of the QSPI and reference
budgets with its routed and assumed terms. It fails when a figure is
missing, for example a QSPI pin without a route in a report with per-net
timing, a ``qspi_io`` I or T input not launched by clk_mgmt, a clock pair
without a worst path or a pad missing from the dump, when the reference does
not reach the PLL on its dedicated input and when any margin is negative. ::

   python3 scripts/flow/io_budget.py build/flow/seed<N>
   python3 scripts/flow/io_budget.py --selftest

The self-test builds a report with every pin well inside its allocation and
an inverter in front of each T input, which must pass. The same report must
fail with a slow SCLK route, and must fail as missing when one enable is
launched without a clock.
``tests/cases/io_budget_missing_pin.json`` is that report without the route
of ``qspi_io[2]`` and must fail as missing. On full-size runs 7, 8, 12 and 15,
seed 1, the script finds margin on every line. On run 3 it failed on the pad to first
flop and hold lines.

Checking the routed design
--------------------------

The check reads a nextpnr ``--report`` file, maps nextpnr's clock net names
to the names above and compares the worst path of every pair of different
clocks with the table. It drops ``$glbnet$`` and ``$TRELLIS_IO_IN`` from a
net name, and takes ``mgmt_clk`` as clk_mgmt and ``ref_monitor_clk`` as
ref_clk. It fails when the report has no ``critical_paths``, when a pair of
the table is missing from the report, when the report has a pair that the
table does not list, when a path exceeds its bound and when the report or the
table cannot be read. With the detailed report and the dump it then checks
every crossing path and the strobe as described under Bounds of single
paths, and a pair's worst path is then held to its own row rather than to
the pair bound. It also holds every crossing path to its shortest delay
bound, as described under Shortest delays. ``--pairs-only`` keeps to the pair check, for reports
written without detailed timing. ::

   python3 scripts/flow/crossings.py build/flow/seed<N>/report.json --dump build/flow/seed<N>/crossing_dump.json
   python3 scripts/flow/crossings.py --selftest

The run needs these nextpnr options in addition to ``--report``::

   --detailed-timing-report --post-route scripts/flow/crossing_dump.py

with ``CROSSING_DUMP`` set to the dump's path. nextpnr takes more than one
``--post-route`` script and runs them in order.

The self-test runs the cases in ``tests/cases/crossings_*.json``, each of
which must fail for the reason in its name and for no other. A case with
critical paths only is checked by pair. A case with detailed timing or a
dump holds only its planted entries, which the self-test adds to a good
report. The good report has every pair at half its bound, one path per row
of the path tables, a minimum arrival of half the maximum for every path,
split into a slice flop's clock-to-output and a route, and a strobe that
meets every rule, and it must pass. Copies of this note without each of the
five bounds tables, or without the fast-corner row of the Assumed figures,
must fail.

.. list-table:: Self-test cases
   :header-rows: 1

   * - File
     - Planted fault
   * - crossings_missing_section.json
     - no ``critical_paths``
   * - crossings_missing_pair.json
     - ref_clk to clk_mgmt removed
   * - crossings_unlisted_pair.json
     - a path from clk_link_left to clk_link_right added
   * - crossings_over_bound.json
     - the dec_phase sample at 4.8 ns
   * - crossings_unparsable.json
     - the file ends in the middle of the JSON
   * - crossings_unparsable_delay.json
     - a segment delay given as text
   * - crossings_unparsable_clock.json
     - a clock name without an edge
   * - crossings_path_over_bound.json
     - a QSPI input synchronizer reached 2.412 ns after the pin
   * - crossings_unlisted_path.json
     - a path from clk_link_left to clk_link_right, which has no bound
   * - crossings_ambiguous.json
     - two arrivals at one endpoint and no dump entry for its net
   * - crossings_strobe_without_dec_phase.json
     - a strobe whose load logic has no dec_phase sampler flop
   * - crossings_below_bound.json
     - a QSPI input synchronizer reached 0.3 ns after the pin, all of it
       routed, so its shortest delay is −0.082 ns against 0 ns
   * - crossings_no_minimum.json
     - a clk_sym to clk_mgmt synchronizer path without a shortest arrival
       in the dump
   * - crossings_minimum_mismatch.json
     - a dump whose parts add up to 0.829 ns where nextpnr's minimum
       arrival is 1.1 ns

Results
~~~~~~~

Since full-size run 3, ``make full`` runs the check on every seed and the
run records give its results. On runs 7 and 8 every pair and every listed
path is within its bound on all four seeds, and the slot-event strobe takes
0.94 to 1.35 ns against 9.5 ns (runs/full_run7.rst, runs/full_run8.rst).

Seed 1 of run 12 was routed once more with the dump of shortest arrivals,
and its report came out the same, figure for figure. Every one of its 2,746
crossing paths has a shortest arrival whose parts add up to nextpnr's
minimum arrival, and the check passes. The least shortest delay is
0.194 ns, from the pin to a QSPI input synchronizer, against 0 ns, and the
least of a path launched by a flop is 0.282 ns, clk_sym into the decoder's
``cap_word``, against 0 ns. The falling-edge sample of ``dec_phase`` has
0.358 ns against −4.2 ns and the held event fields 0.321 ns against
−9.5 ns.

.. list-table:: Least shortest delay by clock pair, run 12, seed 1, ns
   :header-rows: 1

   * - Launch
     - Capture
     - Least
     - Bound
   * - clk_dec
     - clk_sym
     - 0.287
     - 0
   * - clk_dec
     - clk_sym (falling)
     - 0.358
     - −4.2
   * - clk_sym
     - clk_dec
     - 0.282
     - 0
   * - clk_sym
     - clk_link_left, clk_link_right
     - 0.357, 0.285
     - 0
   * - clk_link_left, clk_link_right
     - clk_sym
     - 0.362, 0.364
     - 0
   * - clk_link_left, clk_link_right
     - clk_mgmt
     - 1.081, 1.261
     - 0
   * - clk_mgmt
     - clk_link_left, clk_link_right
     - 0.570, 0.557
     - 0
   * - clk_sym
     - clk_mgmt
     - 0.357
     - 0
   * - clk_mgmt
     - clk_sym
     - 0.360
     - 0
   * - clk_dec
     - clk_mgmt
     - 0.285
     - 0
   * - clk_mgmt
     - clk_dec
     - 0.358
     - 0
   * - ref_clk
     - clk_mgmt
     - 0.368
     - 0
   * - unclocked
     - clk_mgmt, clk_sym, clk_dec, ref_clk
     - 0.194, 1.289, 1.233, 1.770
     - 0
   * - clk_mgmt
     - unclocked
     - 0.921
     - 0

The rest of this section is the first use of the check, before the
floorplan.

We ran the check on two routed designs. The earlier one is the flow's seed 1
run (``build/flow/seed1/report.json``) of an earlier RTL snapshot. The other
is our own run of a later snapshot, synthesized with the flow's yosys command
and placed and routed with nextpnr 0.11.1, seed 1, the static placer and the
committed LPF. fabric_core, core_calendar and fabric_top have changed again
since, and neither routed design has those changes. Both fail on the two unclocked pairs for the reason in
finding 3, and on nothing else.

.. list-table:: Worst routed path of every clock pair, ns
   :header-rows: 1

   * - Launch
     - Capture
     - Bound
     - Earlier RTL
     - Current RTL
   * - clk_dec
     - clk_sym
     - 9.5
     - 8.869
     - 5.932
   * - clk_dec
     - clk_sym (falling)
     - 4.2
     - 1.202
     - 0.764
   * - clk_sym
     - clk_dec
     - 9.5
     - 1.400
     - 1.631
   * - clk_sym
     - clk_link_left
     - 8.0
     - 3.748
     - 3.909
   * - clk_sym
     - clk_link_right
     - 8.0
     - 4.000
     - 4.020
   * - clk_link_left
     - clk_sym
     - 10.0
     - 1.908
     - 2.103
   * - clk_link_right
     - clk_sym
     - 10.0
     - 1.733
     - 1.748
   * - clk_link_left
     - clk_mgmt
     - 40.0
     - 1.307
     - 2.230
   * - clk_link_right
     - clk_mgmt
     - 40.0
     - 1.517
     - 1.525
   * - clk_mgmt
     - clk_link_left
     - 8.0
     - 1.827
     - 1.145
   * - clk_mgmt
     - clk_link_right
     - 8.0
     - 1.171
     - 1.154
   * - clk_sym
     - clk_mgmt
     - 40.0
     - 2.144
     - 2.811
   * - clk_mgmt
     - clk_sym
     - 10.0
     - 4.064
     - 4.470
   * - clk_dec
     - clk_mgmt
     - 40.0
     - 7.924
     - 8.631
   * - clk_mgmt
     - clk_dec
     - 20.0
     - 6.016
     - 5.774
   * - ref_clk
     - clk_mgmt
     - 40.0
     - 1.007
     - 0.918
   * - unclocked
     - clk_mgmt
     - 2.0
     - 5.706, over
     - 3.029, over
   * - unclocked
     - clk_sym
     - 10.0
     - 5.355
     - 4.274
   * - unclocked
     - clk_dec
     - 20.0
     - 4.927
     - 4.217
   * - unclocked
     - ref_clk
     - 10.0
     - 5.235
     - 3.819
   * - clk_mgmt
     - unclocked
     - 4.0
     - 4.461, over
     - 6.441, over

The tightest margin among the clock pairs is on clk_dec to clk_sym, 0.63 ns
in the earlier run. That path runs from ``event_slot`` through the tag and
acquisition logic, a held-data crossing with 29.5 ns of room, so the true
margin is larger. The over-bound paths are the board reset into the
clk_mgmt reset synchronizer (both runs), ``link_alarm_n`` (earlier run) and
``eclk_stop`` to the left ECLKSYNCB (current run).

Our run also wrote the route delay of every pin with a post-route script.
The QSPI pins fit the budget with the assumed buffers.

.. list-table:: QSPI route delays in the current run
   :header-rows: 1

   * - Path
     - Route, ns
     - With the assumed buffer and clock-to-output, ns
     - Budget, ns
   * - ``qspi_sclk``, ``qspi_cs_n``, ``qspi_io`` to the first flop
     - 0.90 to 1.43
     - 1.90 to 2.43
     - 3
   * - ``io_out`` flop to ``qspi_io``
     - 1.41 to 1.62
     - 3.81 to 4.02
     - 6

The SCLK and IO inputs differ by at most 0.53 ns, far inside the 10 ns of
host setup. The enables pass through one inverter whose last route is 0.69
to 0.92 ns. The same run misses the clk_sym and clk_link_left constraints
(81.3 MHz and 119.7 MHz), which are outside this check. The clk_sym figure
comes from the half-cycle path of finding 5.

Hold
~~~~

nextpnr 0.11.1 runs a min-delay analysis after routing. It prints
"N Hold/min time violations" and the ten worst paths only when N is above
zero, and each of them is an error that stops the run unless
``--timing-allow-fail`` is given. A clean log has no hold line at all. The
``--report`` file carries no hold data, and no option prints the hold slack
of a passing path. We studied nextpnr's timing analysis, which checks hold
only within one clock or between related clocks, and its ECP5 delay figures,
and confirmed what they do on a planted design. The analysis covers less
than a sign-off hold check:

* Only clocked inputs of flops, RAM and IOLOGIC are endpoints, and only
  paths launched by the same clock net and edge, or by a related clock, are
  checked. Clocks count as related only when both trace back through
  combinational cells to one common net. Our PLL outputs do not, so no
  crossing between clk_sym, clk_dec, clk_link and clk_mgmt is checked, and
  neither are paths between the two edges of clk_sym or from pins.
* The data path takes the minimum cell delays of the speed grade but the
  routing delays of the same worst-case pip figures that setup uses. There
  is no fast corner.
* Skew is the difference between the route delays of the two clock pins.
  On ECP5 a global net counts as zero delay, so every clock of this design
  has zero skew. The cell delay between related clocks is added to the hold
  slack with the sign of a launch delay, and the route into that cell is
  left out.

On global clocks the slack is therefore the clock-to-output, logic and
route delay less the endpoint hold time, at least 0.33 ns less 0.23 ns for
two slice flops, so the analysis cannot fail inside a domain of this design.
To see it fail once we routed ``tests/cases/hold_planted.sv`` with its LPF
and ``tests/cases/hold_planted_place.py``, which places the clock gate far
from its flop, with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8``. The
run exited with status 1 and reported::

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge late_clock':
   Info:   clk-skew -4.60 -4.42 Net  (74,5) -> (74,6)
   Info:       hold -0.23 -3.81 Source capture_TRELLIS_FF_Q.M

The log still ends with "Program finished normally", so that line alone
does not show a clean run. ``scripts/flow/check_hold.py`` fails when the log
is missing, when routing did not complete, when no timing report follows it,
when an error other than a timing result follows it, when a hold line cannot
be parsed and on any violation, and it prints the worst hold slack of each
clock pair, the total of the last segment of each path. Given a detailed
report with ``--report`` it also prints the shortest arrival at a clocked
input for each capture clock. That is the hold slack before the endpoint
hold time and any clock route delay, the nearest figure to a hold slack
that nextpnr gives for a clean run. ::

   python3 scripts/flow/check_hold.py build/flow/seed<N>/pnr.log --report build/flow/seed<N>/report.json
   python3 scripts/flow/check_hold.py --selftest

The self-test runs ``tests/cases/hold_violation.log``, a trimmed excerpt of
the planted run, and ``tests/cases/hold_unfinished.log``, a log that stops
after routing, and a path that does not exist, each of which must fail for
the reason in its name. The violation excerpt with its violation lines
removed must pass. The log of the seed 1 run passes, and its report fails
for want of detailed timing.

The crossings, which this analysis leaves out, are held to the shortest
delay bounds of their mechanisms by ``scripts/flow/crossings.py`` (Shortest
delays), with the routed delay scaled to an assumed fast corner.

Not checked
~~~~~~~~~~~

* Hold inside a clock domain beyond nextpnr's own analysis (see Hold).
* Hold on crossings at a real fast corner. The check scales the routed
  delay by an assumed share and keeps the minimum cell delays of the one
  corner that nextpnr has.
* The receive ring, the DP16KD ports and the IOLOGIC gearing, which have no
  timing path.
* Every assumed figure in this note, none of which has been measured.
* The DELAYF step at the fast corner and the gearing's tolerance of edge
  clock skew in banks 3 and 7.
