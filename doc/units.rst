Unit boundaries
===============

These are the ports between the units of the element. Multi-link buses are
flat vectors, link or output n in slice n. Every reset is active low, asserted
asynchronously and released in its own domain by the reset controller.

Files
-----

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - rtl/
     - fabric_top.sv, fabric_pkg.sv
   * - rtl/clocking/
     - clock_gen.sv (PLLs, ECLKSYNCB, CLKDIVF), dec_phase.sv
   * - rtl/rx/
     - link_rx.sv and its parts (eye training, gearbox, alignment, 8b/10b decode, loss rules,
       rx_prbs_check.sv)
   * - rtl/fec/
     - gf_pkg.sv, fec_dec.sv and its parts
   * - rtl/tx/
     - link_tx.sv and its parts (header stamp, rs_enc.sv, 8b/10b encode, tx_prbs_gen.sv, gearbox)
   * - rtl/core/
     - fabric_core.sv: deskew buffers, slot timer, calendar, flip and commit, crossbar,
       core_copy.sv (page copy)
   * - rtl/mgmt/
     - mgmt_top.sv: QSPI slave, register file, alarms, reference monitor, reset control,
       statistics, mgmt_lane.sv (link modes, their copy into clk_sym, lane window)
   * - sim/prims/
     - our simulation models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F
   * - model/
     - the Python reference model
   * - tb/
     - testbenches

Receiver
--------

.. code-block:: systemverilog

   module link_rx #(
     parameter int TRAIN_SYMBOLS = 1024,   // lane symbols counted per tap
     parameter int TAP_STEP      = 1
   ) (
     input  logic        clk_edge,
     input  logic        clk_link,
     input  logic        clk_sym,
     input  logic        rst_link_n,
     input  logic        rst_sym_n,
     input  logic        rst_board_sym_n,     // board reset only, for the tap path
     input  logic [1:0]  rx_pad,              // lane 0 in bit 0, straight from the pads
     input  logic        frame_loss_toggle,   // clk_dec, from fec_dec
     output logic        word_valid,          // clk_sym, at most every other cycle
     output logic [15:0] word_data,           // lane 1 byte in 15:8
     output logic [1:0]  word_k,
     output logic [1:0]  word_viol,           // violation or disparity error
     output logic [5:0]  word_index,          // 0 is the comma word
     output logic        framed,              // clk_sym
     output logic        loss,                // clk_sym pulse, framed dropped
     output logic [15:0] status,              // clk_sym
     input  logic [31:0] lane_config,         // clk_sym, the link's slice of the mode copy
     input  logic        lane_config_valid,
     input  logic        rx_test,             // from fabric_core, receive test mode in force
     input  logic [1:0]  insert_echo,         // from the link's transmitter
     output logic [9:0]  loop_bits,           // to the link's transmitter, lane 0 in 4:0
     output logic        loop_valid,
     input  logic        query_take,          // pulse, a diagnostic word is asked for
     input  logic [3:0]  query_select,        // {lane, word}, steady until the reply
     output logic [31:0] query_data           // valid from 2 cycles after query_take
   );

``status`` bit 0 is framed, bit 1 training, bits 8:2 the lane-0 tap and bits
15:9 the lane-1 tap. The receiver instantiates the DELAYF and IDDRX2F of both
pairs and both sides of its gearbox ring. A word is delivered for every cell
word once framed, and ``word_valid`` stays low while not framed.

While ``rx_test`` is high the framer stays idle and ``framed`` is low. A
framed link first delivers its current cell up to word 63, with ``framed``
still high, so no word ever leaves while not framed. Neither case raises
``loss`` or starts a retrain. The receive mode in force is the
``lane_config`` receive mode while ``rx_test`` is high, and normal
otherwise. Each lane has an ``rx_prbs_check``, which takes the lane's 5
ring bits of every cycle ahead of word alignment, and ``loop_bits`` carries
the same bits, registered, bit 0 of each lane earliest. ``query_data`` answers with
word ``query_select[2:0]`` of lane ``query_select[3]`` as the management
interface's lane window gives it, and a query of word 0 captures the counts
for words 1 to 3.

FEC decoder
-----------

.. code-block:: systemverilog

   module fec_dec (
     input  logic        clk_sym,
     input  logic        rst_sym_n,
     input  logic        clk_dec,
     input  logic        rst_dec_n,
     input  logic        dec_phase,
     input  logic        in_valid,            // clk_sym, from link_rx
     input  logic [15:0] in_data,
     input  logic [1:0]  in_k,
     input  logic [1:0]  in_viol,
     input  logic [5:0]  in_index,
     output logic        cell_start,          // clk_dec, with the first out_valid
     output logic        cell_fec_ok,
     output logic        cell_hdr_ok,         // fec_ok, CRC good, type 1 to 3
     output logic [3:0]  cell_nerr,           // bytes corrected
     output logic [39:0] cell_hdr,            // corrected header bytes 0 to 4, byte 0 in 39:32
     output logic        cell_comma_miss,
     output logic [6:0]  cell_viol,           // violations in the cell, saturating
     output logic        cell_drop,           // pulse, incomplete cell dropped
     output logic        out_valid,           // 63 consecutive cycles
     output logic [5:0]  out_index,           // codeword word 0 to 62
     output logic [15:0] out_data,            // corrected
     output logic [15:0] out_error,           // raw = out_data ^ out_error
     output logic        frame_loss_toggle    // toggles per comma-rule event
   );

The decoder's latency from the last input word of a cell to ``cell_start`` is
a fixed number of clk_dec cycles, exported as ``localparam int LATENCY``.
``cell_start`` and the summary signals are valid with the first output word.

Fabric core
-----------

.. code-block:: systemverilog

   module fabric_core #(
     parameter int SLOT_BITS  = 12,           // 12 in the product, fewer for short tests
     parameter int READ_DELAY = 400           // D, clk_sym cycles
   ) (
     input  logic          clk_sym,
     input  logic          rst_sym_n,
     input  logic          rst_board_sym_n,   // board reset only, for active_page and offsets
     input  logic          clk_dec,
     input  logic          rst_dec_n,
     input  logic          clk_mgmt,
     input  logic          rst_mgmt_n,
     input  logic          rst_board_mgmt_n,  // board reset only, for requested_page and epochs
     input  logic          dec_phase,
     input  logic          sym_in_reset,      // clk_mgmt, clk_sym domain held in reset
     input  logic [7:0]    dec_cell_start,    // clk_dec, from the eight decoders
     input  logic [7:0]    dec_hdr_ok,
     input  logic [319:0]  dec_hdr,
     input  logic [7:0]    dec_out_valid,
     input  logic [47:0]   dec_out_index,
     input  logic [127:0]  dec_out_data,
     input  logic [7:0]    rx_framed,         // clk_sym
     input  logic [7:0]    rx_loss,           // clk_sym pulses
     input  logic          lane_config_valid, // clk_sym
     input  logic [7:0]    rx_test_request,   // copy valid and receive mode not normal
     input  logic [15:0]   tx_mode_request,   // written transmit mode, output n in 2n+1:2n
     output logic [7:0]    rx_test,           // receive test mode in force
     output logic [7:0]    tx_start,          // clk_sym, symbol 0 of the cell
     output logic [63:0]   tx_epoch,          // with tx_start
     output logic [95:0]   tx_slot,
     output logic [31:0]   tx_type,
     output logic [95:0]   tx_source,
     output logic [63:0]   tx_payload,        // payload byte k-8 at tx_start + k
     output logic [7:0]    tx_fill,           // K30.7 from here to the cell end
     output logic [15:0]   tx_mode,           // per output, changes with tx_start
     output logic          ev_strobe,         // clk_sym, two cycles, loaded in a dec_phase cycle
     output logic [31:0]   ev_in_code,        // per input, see the event codes
     output logic [31:0]   ev_out_code,       // per output
     output logic [7:0]    ev_out_fill,
     output logic [23:0]   ev_out_port,       // per output, the entry's port field
     input  logic          bus_req,           // clk_mgmt register bus
     input  logic          bus_we,
     input  logic [23:0]   bus_addr,
     input  logic [31:0]   bus_wdata,
     output logic          bus_ack,
     output logic          bus_err,
     output logic [31:0]   bus_rdata,
     output logic [7:0]    live,              // clk_sym
     output logic          timer_acquired,    // clk_sym
     output logic          active_page,       // clk_sym
     output logic          armed,             // clk_mgmt
     output logic          cal_parity_error   // clk_sym pulse
   );

The core takes the register addresses of the flip and timer registers, the
link offset registers, the shadow window and the page window.

``rx_test`` of link n rises in cycle 0 of a slot once requested, at once
while the timer is not acquired, and falls at once when the request goes.
While it is high the link is not live and its tags are cleared as for a
lost link, but no cell on the wire is filled or counted as cut. ``tx_mode``
of output o is 0 normal, 1 PRBS send, 2 loopback or 3 quiet. The core takes
the request into the decision of cycle 10, reads it as quiet while
``lane_config_valid`` is low, and gives the decided mode with ``tx_start``,
which pulses every slot from the clk_sym reset on, acquired or not. An
output whose mode is not normal forwards nothing and has output code 9.

Transmitter
-----------

.. code-block:: systemverilog

   module link_tx (
     input  logic        clk_edge,
     input  logic        clk_link,
     input  logic        clk_sym,
     input  logic        rst_link_n,
     input  logic        rst_sym_n,
     input  logic        tx_start,
     input  logic [7:0]  hdr_epoch,
     input  logic [11:0] hdr_slot,
     input  logic [3:0]  hdr_type,
     input  logic [11:0] hdr_source,
     input  logic [7:0]  payload,
     input  logic        fill,
     input  logic [31:0] lane_config,         // the link's slice of the mode copy
     input  logic        lane_config_valid,
     input  logic [1:0]  tx_mode,             // from fabric_core, changes with tx_start
     input  logic [9:0]  loop_bits,           // from the link's receiver, lane 0 in 4:0
     input  logic        loop_valid,
     output logic [1:0]  insert_echo,         // insert toggle last taken, per lane
     output logic [1:0]  tx_pad               // ODDRX2F outputs, lane 0 in bit 0
   );

The transmitter's latency from ``tx_start`` to the first bit of the comma at
the pad is 82 to 90 ns, with the start synchronizer taking up to one clk_link
cycle. Its upper end is exported as ``localparam int LATENCY`` in clk_sym
cycles, rounded up. The pads are static (low) while either domain is in reset.

The transmitter applies ``tx_mode`` at the chunk that carries symbol 0 of
the cell started by the same ``tx_start``, so a mode change falls on a cell
boundary at the pads. In PRBS send each lane sends its ``tx_prbs_gen``, in
loopback ``loop_bits`` (zeros while ``loop_valid`` is low), and in quiet
zeros. Until its ``lane_config_valid`` is set after a clk_sym reset it stays
quiet. An insert event of lane l inverts bit 0 of that lane's next chunk in
PRBS send or loopback and is dropped in the other modes, and ``insert_echo``
follows the toggle either way.

Management
----------

.. code-block:: systemverilog

   module mgmt_top (
     input  logic        clk_mgmt,
     input  logic        board_rst_n,
     input  logic        clk_link_left,
     input  logic        clk_link_right,
     input  logic        clk_sym,
     input  logic        clk_dec,
     input  logic        ref_clk,             // reference pin, for the reference monitor
     input  logic [1:0]  pll_lock,            // right in bit 0
     output logic [1:0]  eclk_stop,           // ECLKSYNCB STOP, right in bit 0
     output logic [1:0]  clkdiv_rst,          // CLKDIVF RST
     output logic [1:0]  rst_link_n,          // released in each side's clk_link
     output logic        rst_sym_n,
     output logic        rst_board_sym_n,
     output logic        rst_dec_n,
     output logic        rst_mgmt_n,
     output logic        rst_board_mgmt_n,
     output logic        sym_in_reset,        // clk_mgmt
     input  logic        qspi_sclk,
     input  logic        qspi_cs_n,
     input  logic [3:0]  qspi_io_in,
     output logic [3:0]  qspi_io_out,
     output logic [3:0]  qspi_io_oe,
     output logic        alarm_n,
     output logic        ref_alarm_n,
     output logic        link_alarm_n,
     output logic        core_req,            // register bus to fabric_core
     output logic        core_we,
     output logic [23:0] core_addr,
     output logic [31:0] core_wdata,
     input  logic        core_ack,
     input  logic        core_err,
     input  logic [31:0] core_rdata,
     input  logic [7:0]   dec_cell_start,     // clk_dec, decoder summaries
     input  logic [7:0]   dec_fec_ok,
     input  logic [7:0]   dec_hdr_ok,
     input  logic [31:0]  dec_nerr,
     input  logic [55:0]  dec_viol,
     input  logic [7:0]   dec_comma_miss,
     input  logic [7:0]   dec_drop,
     input  logic [7:0]   dec_out_valid,      // clk_dec, for the errored-cell capture
     input  logic [47:0]  dec_out_index,
     input  logic [127:0] dec_out_data,
     input  logic [127:0] dec_out_error,
     input  logic         ev_strobe,          // clk_sym, from fabric_core
     input  logic [31:0]  ev_in_code,
     input  logic [31:0]  ev_out_code,
     input  logic [7:0]   ev_out_fill,
     input  logic [23:0]  ev_out_port,
     input  logic [7:0]   rx_loss,            // clk_sym pulses
     input  logic [127:0] rx_status,          // clk_sym
     input  logic [7:0]   live,               // clk_sym
     input  logic         timer_acquired,     // clk_sym
     input  logic         active_page,        // clk_sym
     input  logic         armed,              // clk_mgmt
     input  logic         cal_parity_error,   // clk_sym pulse
     output logic [255:0] lane_config,        // clk_sym, link n in 32n+31:32n
     output logic         lane_config_valid,  // clk_sym, cleared by the clk_sym reset
     output logic [7:0]   query_take,         // clk_sym pulse to link n's receiver
     output logic [3:0]   query_select,       // {lane, word}
     input  logic [255:0] query_data,         // clk_sym, link n in 32n+31:32n
     input  logic [7:0]   rx_test,            // clk_sym, from fabric_core
     input  logic [15:0]  tx_mode             // clk_sym, from fabric_core
   );

The statistics unit and the reset synchronizers of every domain sit inside
mgmt_top. mgmt_top decodes the register address and passes the flip, timer,
offset, shadow-window and page-window addresses to fabric_core.

``mgmt_lane`` inside mgmt_top holds the LINK_MODE and LANE_CONTROL
registers, cleared by the board reset only, and copies them into
``lane_config`` through a toggle handshake that runs all the time. Its
clk_sym flops, ``lane_config_valid`` among them, are cleared by the clk_sym
reset and its clk_mgmt flops by the board reset. It also serves the lane
window. For a read it pulses ``query_take`` of the link with
``query_select``, takes ``query_data`` of that link 4 clk_sym cycles later
and returns it to clk_mgmt through a reply toggle. ``rx_test`` and
``tx_mode`` reach LINK_STATUS through the status snapshot.

Link modes
----------

``lane_config`` carries the mode registers into clk_sym, 32 bits per link.
The receiver and the transmitter of a link each register their slice and
``lane_config_valid`` once more and do nothing of their own until that copy
is valid after a clk_sym reset. A clear or an insert is a change of its
toggle between two valid copies. The first valid copy after a reset is the
reference and starts no action.

.. list-table:: Slice of link n, lane_config[32n+31:32n]
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - receive mode
   * - 2
     - receive pattern, 0 PRBS-7, 1 PRBS-31
   * - 3
     - receive invert
   * - 5:4
     - transmit mode
   * - 6
     - transmit pattern
   * - 7
     - transmit invert
   * - 14:8, 15
     - lane 0 host tap and override
   * - 22:16, 23
     - lane 1 host tap and override
   * - 24, 25
     - lane 0 and lane 1 clear toggles
   * - 26, 27
     - lane 0 and lane 1 insert toggles
   * - 31:28
     - zero

``rx_test_request`` of link n is set while ``lane_config_valid`` is set and
the receive mode of slice n is not 0, and ``tx_mode_request`` of output n is
bits 5:4 of slice n. The receiver of link n sends ``loop_bits`` and
``loop_valid`` to the transmitter of output n, which sends ``insert_echo``
back for word 3 of the lane window.

Slot events
-----------

Once per slot, ``ev_strobe`` is high for two clk_sym cycles. It is loaded
at the end of a cycle with ``dec_phase`` set, so it changes only on clk_sym
edges between clk_dec edges and clk_dec sees it in exactly one cycle. The
codes describe the slot whose forwarding decision was just made.
``ev_out_port`` carries, in bits 3o + 2 to 3o, the port field of output o's
calendar entry for the same slot, whatever the output code. It loads with
the codes and holds with them, and the statistics unit registers it in
clk_dec with them.

.. list-table:: Input event codes (ev_in_code, per input link)
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - link not live and no cell
   * - 1
     - data cell forwarded to one or more outputs
   * - 2
     - idle cell received
   * - 3
     - data cell discarded, epoch differs from the active page's
   * - 4
     - data cell discarded, source differs from every entry naming the input
   * - 5
     - data cell discarded, no enabled entry names the input
   * - 6
     - link live but no valid cell for the slot
   * - 7
     - cell present but link not live

.. list-table:: Output event codes (ev_out_code, per output)
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - data cell sent
   * - 1
     - idle, entry disabled
   * - 2
     - idle, calendar parity error
   * - 3
     - idle, named link not live
   * - 4
     - idle, no valid cell for the slot
   * - 5
     - idle, the named input carries an idle cell (the present cell is idle,
       or the link has no present cell and its last cell with a good header
       was unsynchronized idle)
   * - 6
     - idle, epoch mismatch
   * - 7
     - idle, source mismatch
   * - 8
     - unsynchronized idle, timer not acquired
   * - 9
     - output in a test mode, no cell sent; outranks every other code

``ev_out_fill`` bit o is set when output o's previous cell was cut short with
K30.7.
