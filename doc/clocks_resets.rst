Clocks and resets
=================

The element has one reference from the shelf and one local oscillator. The
reference feeds the right PLL, which makes clk_sym, clk_dec, the right edge
clock and the reference of the left PLL from one 500 MHz VCO. Each side
divides its edge clock by two into its clk_link. clk_mgmt comes from its own
oscillator, so the register port, the reset controller and the reference
monitor keep running when the reference is lost.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Resources
     - Reset of its logic
   * - ref_clk
     - 100 MHz
     - shelf reference, LVDS pair at C18 (PR11A, bank 2)
     - dedicated input of the right PLL (URC_GPLL0 pair), and DCCA
       ``ref_monitor_buffer`` to a global for the monitor divider
     - ``board_rst_n`` directly
   * - clk_edge_right
     - 250 MHz
     - right PLL CLKOP
     - EHXPLLL X125/Y4/EHXPLL_UR, ECLKSYNCB X126/Y46/ECLKSYNC0_BK2, bank 2
       ECLK0 over SYNCECLK0 and bank 3 ECLK0 over JNEIGHBORECLK0
     - stopped by ``eclk_stop[0]``, IOLOGIC reset by ``rst_link_n[0]``
   * - clk_edge_left
     - 250 MHz
     - left PLL CLKOP
     - EHXPLLL X1/Y4/EHXPLL_UL, ECLKSYNCB X0/Y46/ECLKSYNC0_BK7, bank 7 ECLK0
       over SYNCECLK0 and bank 6 ECLK0 over JNEIGHBORECLK0
     - stopped by ``eclk_stop[1]``, IOLOGIC reset by ``rst_link_n[1]``
   * - clk_link_right
     - 125 MHz
     - CLKDIVF (DIV 2.0) of bank 2 ECLK0
     - CLKDIVF X126/Y46/CLKDIV0, DCC RDCC4, primary network
     - divider reset by ``clkdiv_rst[0]``, logic by ``rst_link_n[0]``
   * - clk_link_left
     - 125 MHz
     - CLKDIVF (DIV 2.0) of bank 6 ECLK0
     - CLKDIVF X0/Y46/CLKDIV0, DCC LDCC4, primary network
     - divider reset by ``clkdiv_rst[1]``, logic by ``rst_link_n[1]``
   * - clk_sym
     - 100 MHz
     - right PLL CLKOS
     - DCC, primary network
     - ``rst_sym_n``, and ``rst_board_sym_n`` for the page state
   * - clk_dec
     - 50 MHz
     - right PLL CLKOS2
     - DCC, primary network
     - ``rst_dec_n``, and ``rst_board_dec_n`` for the capture ring and the
       statistics handshake
   * - left reference
     - 100 MHz
     - right PLL CLKOS3
     - DCCA ``left_ref_buffer``, primary network to the left PLL's CLKI
     - none
   * - clk_mgmt
     - 25 MHz
     - own oscillator, B12 (PT71A, bank 1), LVCMOS33
     - PCLK input to a DCC, primary network
     - ``rst_board_mgmt_n``, and ``rst_mgmt_n`` for the soft reset

The design uses 2 of the 4 EHXPLLL, one ECLKSYNCB and one CLKDIVF per side
and seven DCCs. The sites are those of the probe placement, which were the
same on four seeds and in a run of the whole design. The pin and bank plan
explains the wiring of the edge clocks and why both PLLs are pinned in RTL.
The LPF constrains only the two clock pins, and nextpnr derives the rest.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Right PLL
     - Left PLL
   * - CLKI_DIV, CLKFB_DIV, feedback
     - 2, 5, CLKOP
     - 2, 5, CLKOP
   * - VCO
     - 500 MHz
     - 500 MHz
   * - CLKOP_DIV, CPHASE
     - 2, 1 (250 MHz, clk_edge_right)
     - 2, 1 (250 MHz, clk_edge_left)
   * - CLKOS_DIV, CPHASE
     - 5, 4 (100 MHz, clk_sym)
     - disabled
   * - CLKOS2_DIV, CPHASE
     - 10, 9 (50 MHz, clk_dec)
     - disabled
   * - CLKOS3_DIV, CPHASE
     - 5, 4 (100 MHz, left reference)
     - disabled

Every FPHASE is 0. A CPHASE of DIV − 1 is zero phase, so every clk_dec
rising edge coincides with a clk_sym rising edge. The right side's clk_edge
and clk_link, clk_sym and clk_dec are phase-related. The left side's clk_edge
and clk_link are locked in frequency to clk_sym with a fixed but unknown
phase. clk_mgmt and ref_clk are unrelated to the fabric clocks and to each
other. The clock crossings note lists every crossing between them.

Resets
------

Every reset is asserted asynchronously and released through two flops of
its own clock (``reset_sync``), which power up in reset. The reset controller
in clk_mgmt drives the fabric domain resets through holds, one per domain.
A hold is asserted when the restart sequence, a fault or a DOMAIN_RST bit
asks for it, and it is kept until clk_mgmt has seen its domain in reset, so
that even a short reset reaches the register handshakes. The clk_dec hold is
also kept until the counter-write permission has been withdrawn.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Clears
   * - ``rst_board_mgmt_n``
     - clk_mgmt
     - ``board_rst_n``
     - reset controller, reference sampling, DOMAIN_RST, page state and
       handshake flops in clk_mgmt
   * - ``rst_mgmt_n``
     - clk_mgmt
     - board reset, or a soft reset for about 7 clk_mgmt cycles
     - QSPI port, register bus, ALARM, ALARM_MASK, LAST_STATUS, core register
       target, the statistics access state in clk_mgmt (its request toggle is
       kept)
   * - ``rst_link_n[0]``, ``rst_link_n[1]``
     - clk_link_right, clk_link_left
     - link hold of the side
     - receive lanes, tap control, the clk_link side of both gearbox rings,
       IDDRX2F and ODDRX2F
   * - ``rst_sym_n``
     - clk_sym
     - clk_sym hold
     - receivers' clk_sym logic, slot timer, crossbar, transmitters
   * - ``rst_board_sym_n``
     - clk_sym
     - ``board_rst_n``
     - ``active_page``, the requested-page synchronizer, the query reply data
   * - ``rst_dec_n``
     - clk_dec
     - clk_dec hold
     - decoders, deskew write side, statistics update
   * - ``rst_board_dec_n``
     - clk_dec
     - ``board_rst_n``
     - capture ring state and count, statistics request and answer toggles,
       the pending pair update and the pair word in flight
   * - ``eclk_stop``, ``clkdiv_rst``
     - clk_mgmt flops
     - board reset, fault, restart sequence
     - ECLKSYNCB STOP and CLKDIVF RST of both sides

Blocks that span two clocks, such as the gearbox rings, AND the two domain
resets and synchronize the result into each clock, and each receiver takes
``rst_link_n`` through one more synchronizer of its own before its IDDRX2F
and lanes. The reference monitor's divider is cleared by ``board_rst_n``
directly and released without a synchronizer, because any starting count
serves.

Power-up
~~~~~~~~

Configuration leaves every ``reset_sync`` in reset, so each domain starts in
reset whether or not its clock runs yet. While ``board_rst_n`` is low every
reset is asserted, both ECLKSYNCB are stopped and both CLKDIVF are held in
reset. After the board reset is released, ``rst_board_mgmt_n`` rises on the
second clk_mgmt edge and ``rst_mgmt_n`` two edges later. ``rst_board_sym_n``
and ``rst_board_dec_n`` follow once clk_sym and clk_dec run.

The reset controller then waits for ``ref_ok`` and both synchronized lock
bits to hold without a break for LOCK_HOLD clk_mgmt cycles (32,768,
1.31 ms). Any break starts the count again. The domains are then released in
the order below. A step is STEP clk_mgmt cycles (8, 320 ns), and the
ECLKSYNCB and CLKDIVF controls are registered, so they follow the state by
one clk_mgmt cycle.

.. list-table:: Release order, clk_mgmt cycles after the lock hold
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 7
     - ECLKSYNCB stopped, CLKDIVF in reset with the PLLs running
   * - 8
     - CLKDIVF reset released, edge clocks still stopped
   * - 16
     - ECLKSYNCB stop released, edge clocks and clk_link start
   * - 24
     - both link holds released, each ``rst_link_n`` rises on the second
       clk_link edge
   * - about 27
     - both link domains seen out of reset, clk_sym and clk_dec holds
       released, each reset rises on the second edge of its clock

A link that DOMAIN_RST holds counts as out of reset at cycle 27, so it does
not delay clk_sym and clk_dec. No host command is needed.

Reference loss
~~~~~~~~~~~~~~

The monitor clears ``ref_ok`` when the divided reference has not changed for
8 clk_mgmt cycles, at most 440 ns after the last reference edge. A PLL losing
lock has the same effect. On the next clk_mgmt edge the controller returns to
the lock hold and asserts every fabric hold, the ECLKSYNCB stop and the
CLKDIVF reset together. The domain resets take effect asynchronously, so the
outputs go quiet whether or not the PLLs still run, within 0.5 µs of the last
reference edge.

The management domain is not reset. The register port stays usable, the page
state, DOMAIN_RST, the counters and the capture ring are kept, ALARM bits 0 or
1 are set and ``ref_alarm_n`` is low while the reference is lost. When the
reference and both locks are back, the lock hold runs again and the release
order above repeats. A new fault at any step returns it to the lock hold.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The host holds a domain through DOMAIN_RST. The hold is asserted on the next
clk_mgmt edge after the write, and it ends when the bit is cleared and
clk_mgmt has seen the domain in reset. The clock resources are not touched,
so a held link side keeps its edge clock and clk_link, and the IOLOGIC keeps
its gearing phase.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Bit
     - Domain
     - Release
   * - 0, 1
     - left, right link
     - two clk_link edges after the hold ends
   * - 2
     - clk_sym
     - two clk_sym edges after the hold ends. Page state is kept.
   * - 3
     - clk_dec
     - two clk_dec edges after the hold ends, which waits for clk_mgmt to
       see clk_dec in reset and withdraw the counter-write permission
   * - 4
     - management (soft reset)
     - ``rst_mgmt_n`` is low for about 7 clk_mgmt cycles. Fabric domains are
       not touched.

The effect on traffic of each domain's reset is given in the specification.
A write with bit 4 set also loads bits 3:0, so the host must write the holds
it wants to keep in the same word.
