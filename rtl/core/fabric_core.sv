// Deskew buffers, slot timer, calendar pages, epoch flip and crossbar of the element.
module fabric_core
  import fabric_pkg::*;
#(
  parameter int SLOT_BITS  = 12,
  parameter int READ_DELAY = 400
) (
  input  logic          clk_sym,
  input  logic          rst_sym_n,
  input  logic          rst_board_sym_n,
  input  logic          clk_dec,
  input  logic          rst_dec_n,
  input  logic          clk_mgmt,
  input  logic          rst_mgmt_n,
  input  logic          rst_board_mgmt_n,
  input  logic          dec_phase,
  input  logic          sym_in_reset,
  input  logic [7:0]    dec_cell_start,
  input  logic [7:0]    dec_hdr_ok,
  input  logic [319:0]  dec_hdr,
  input  logic [7:0]    dec_out_valid,
  input  logic [47:0]   dec_out_index,
  input  logic [127:0]  dec_out_data,
  input  logic [7:0]    rx_framed,
  input  logic [7:0]    rx_loss,
  input  logic          lane_config_valid,
  input  logic [7:0]    rx_test_request,
  input  logic [15:0]   tx_mode_request,
  output logic [7:0]    rx_test,
  output logic [7:0]    tx_start,
  output logic [63:0]   tx_epoch,
  output logic [95:0]   tx_slot,
  output logic [31:0]   tx_type,
  output logic [95:0]   tx_source,
  output logic [63:0]   tx_payload,
  output logic [7:0]    tx_fill,
  output logic [15:0]   tx_mode,
  output logic          ev_strobe,
  output logic [31:0]   ev_in_code,
  output logic [31:0]   ev_out_code,
  output logic [7:0]    ev_out_fill,
  output logic [23:0]   ev_out_port,
  input  logic          bus_req,
  input  logic          bus_we,
  input  logic [23:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_ack,
  output logic          bus_err,
  output logic [31:0]   bus_rdata,
  output logic [7:0]    live,
  output logic          timer_acquired,
  output logic          active_page,
  output logic          armed,
  output logic          cal_parity_error
);

  localparam int POS_BITS = SLOT_BITS + 7;

  // Decoder word 62 at clk_sym cycle t is seen as a cell event in cycle
  // t + EVENT_LATENCY: two cycles in the write side's input register and
  // toggle, a sample at the end of a dec_phase cycle, one more flop and the
  // event register.
  localparam int EVENT_LATENCY = 7;
  localparam int LEAD          = READ_DELAY - EVENT_LATENCY;

  // Cell events are seen only in cycles with dec_phase clear, and an
  // acquisition with an even offset leaves the timer at the parity of LEAD
  // in those cycles.
  localparam logic EVENT_PARITY = 1'(LEAD % 2);
  localparam int AHEAD_SLOTS   = 8;
  localparam logic [11:0] WRAP_MASK = 12'((1 << SLOT_BITS) - 1);

  // PIPELINE CYCLES OF THE SLOT BEING READ
  localparam logic [6:0] CYC_TAG        = 7'd0;
  localparam logic [6:0] CYC_CLASSIFY   = 7'd1;
  localparam logic [6:0] CYC_COMMIT     = 7'd2;
  localparam logic [6:0] CYC_CAL_READ   = 7'd3;
  localparam logic [6:0] CYC_GATHER     = 7'd8;
  localparam logic [6:0] CYC_MATCH      = 7'd9;
  localparam logic [6:0] CYC_DECIDE     = 7'd10;
  localparam logic [6:0] CYC_IN_CODES   = 7'd11;
  localparam logic [6:0] CYC_EVENT      = 7'd12;
  localparam logic [6:0] CYC_READ_FIRST = 7'd15;
  localparam logic [6:0] CYC_READ_LAST  = 7'd118;

  // tx_start is high in this cycle of the slot timer
  localparam int TX_START_CYCLE = 12;
  localparam logic [6:0] CYC_HEADER = 7'(TX_START_CYCLE - 1);

  // Payload byte 0 is data byte 6, read by the address loaded in CYC_READ_FIRST.
  localparam logic [6:0] BYTE_SHIFT = CYC_READ_FIRST - 7'd6;

  // PARAMETER CHECKS
  if (SLOT_BITS < 5 || SLOT_BITS > 12) begin : g_bad_slot_bits
    $error("SLOT_BITS must lie between 5 and 12");
  end
  if (READ_DELAY < 224 || READ_DELAY > 511) begin : g_bad_read_delay
    $error("READ_DELAY must lie between 224 and 511");
  end

  // SLOT TIMER STATE
  logic [POS_BITS-1:0]  pos;
  logic [SLOT_BITS-1:0] slot;
  logic [6:0]           cycle;
  logic [11:0]          slot_field;
  logic [SLOT_BITS-1:0] egress_slot;
  logic                 acquired;
  logic                 synced;          // this slot's pipeline started under the acquired timer
  logic [2:0]           acquiring_link;
  logic [SLOT_BITS-1:0] start_slot;      // header slot of the acquiring cell
  logic [SLOT_BITS-1:0] quiet_slots;     // slots in a row with no live link
  logic                 at_header;       // cycle is CYC_HEADER
  logic                 header_load;
  logic                 parity_open;     // timer may still skip a count to take its parity
  logic                 parity_skip;     // timer counts by two in this cycle

  assign slot        = pos[POS_BITS-1:7];
  assign cycle       = pos[6:0];
  assign slot_field  = 12'(slot);
  assign egress_slot = slot + SLOT_BITS'(LATENCY_SLOTS);

  // RESET TRACKING
  // Cell events are ignored for a few cycles after either reset ends, while
  // the toggle synchronizers settle to the clk_dec level. A clk_dec reset
  // clears the write side's toggles, and the level change it causes must not
  // read as a new cell.
  logic       dec_reset_n;
  logic [3:0] dec_ready;
  logic       dec_ok;
  logic [2:0] settle;
  logic       settled;
  logic       track_ok;

  assign dec_reset_n = rst_dec_n & rst_sym_n;

  always_ff @(posedge clk_sym or negedge dec_reset_n)
    if (!dec_reset_n) dec_ready <= '0;
    else              dec_ready <= {dec_ready[2:0], 1'b1};

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)    settle <= '0;
    else if (!settled) settle <= settle + 3'd1;

  assign dec_ok   = dec_ready[3];
  assign settled  = &settle;
  assign track_ok = dec_ok & settled;

  // LINK STATE INPUTS
  // A link in a receive test mode is held absent as if it were lost, from
  // the same register, so the live, tag and event paths keep their depth.
  // The test mode starts at a slot boundary while the timer is acquired,
  // at once while it is not, and ends at once.
  logic [LINKS-1:0] test_next;
  logic [LINKS-1:0] absent;            // lost or in a receive test mode
  logic             before_tag;        // next cycle is CYC_TAG

  assign test_next = rx_test_request & (rx_test | {LINKS{!acquired || before_tag}});

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      rx_test <= '0;
      absent  <= '1;
    end else begin
      rx_test <= test_next;
      absent  <= rx_loss | ~rx_framed | test_next;
    end

  // DESKEW BUFFERS
  logic [LINKS-1:0] cell_event;
  logic [3:0]       event_entry  [LINKS];
  logic [11:0]      event_slot   [LINKS];
  logic [7:0]       event_epoch  [LINKS];
  logic             event_data   [LINKS];
  logic [11:0]      event_source [LINKS];
  logic [LINKS-1:0] unsync;            // link's last good cell was unsynchronized idle
  logic [LINKS-1:0] tag_we;
  logic [32:0]      tag_word     [LINKS];
  logic [15:0]      valid        [LINKS];
  logic [LINKS-1:0] read_en;
  logic [3:0]       read_entry   [LINKS];   // ring entry named by the tag of slot s
  logic [6:0]       read_byte;
  logic [7:0]       ram_byte     [LINKS];
  logic             acquire_now;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic        ram_we;
    logic [9:0]  ram_addr;
    logic [15:0] ram_data;
    logic        event_toggle;
    logic        toggle_sample;
    logic        toggle_sync;
    logic        toggle_seen;
    logic        event_seen;
    logic        event_unsync;
    logic        unsync_sample;
    logic        unsync_sync;
    logic [32:0] tag_mem [16];
    logic [15:0] clear_mask;
    logic [15:0] set_mask;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] ram_unused;             // port A is write only
    /* verilator lint_on UNUSEDSIGNAL */

    core_deskew_write u_write (
      .clk_dec      (clk_dec),
      .rst_dec_n    (rst_dec_n),
      .cell_start   (dec_cell_start[i]),
      .hdr_ok       (dec_hdr_ok[i]),
      .hdr          (dec_hdr[i*40 +: 40]),
      .out_valid    (dec_out_valid[i]),
      .out_index    (dec_out_index[i*6 +: 6]),
      .out_data     (dec_out_data[i*16 +: 16]),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_data     (ram_data),
      .event_toggle (event_toggle),
      .event_entry  (event_entry[i]),
      .event_slot   (event_slot[i]),
      .event_epoch  (event_epoch[i]),
      .event_data   (event_data[i]),
      .event_source (event_source[i]),
      .event_unsync (event_unsync)
    );

    core_ram #(.A_WIDTH(16), .A_ADDR(10), .B_WIDTH(8)) u_ram (
      .clk_a   (clk_dec),
      .en_a    (ram_we),
      .we_a    (ram_we),
      .addr_a  (ram_addr),
      .wdata_a (ram_data),
      .rdata_a (ram_unused),
      .clk_b   (clk_sym),
      .en_b    (read_en[i]),
      .addr_b  ({read_entry[i], read_byte}),
      .rdata_b (ram_byte[i])
    );

    // Cell event. The toggle changes just after a common edge, and sampling
    // only at the end of a dec_phase cycle takes it 10 ns later, so the
    // event latency is fixed.
    always_ff @(posedge clk_sym or negedge rst_sym_n)
      if (!rst_sym_n) begin
        toggle_sample <= 1'b0;
        toggle_sync   <= 1'b0;
        toggle_seen   <= 1'b0;
        event_seen    <= 1'b0;
      end else begin
        if (dec_phase) toggle_sample <= event_toggle;
        toggle_sync <= toggle_sample;
        toggle_seen <= toggle_sync;
        event_seen  <= track_ok && toggle_sync != toggle_seen;
      end

    assign cell_event[i] = event_seen;

    // The unsynchronized idle flag crosses like the toggle and changes in
    // the cycle that a cell event of the same cell would be seen.
    always_ff @(posedge clk_sym or negedge rst_sym_n)
      if (!rst_sym_n) begin
        unsync_sample <= 1'b0;
        unsync_sync   <= 1'b0;
        unsync[i]     <= 1'b0;
      end else begin
        if (dec_phase) unsync_sample <= event_unsync;
        unsync_sync <= unsync_sample;
        unsync[i]   <= unsync_sync;
      end

    // Tags. The event fields were loaded with the toggle and hold for a
    // whole cell, so they are steady here. A tag names the ring entry that
    // the write side gave its cell.
    always_ff @(posedge clk_sym)
      if (tag_we[i])
        tag_mem[event_slot[i][3:0]] <= {event_entry[i], event_slot[i][11:4], event_epoch[i],
                                        event_data[i], event_source[i]};

    assign tag_word[i] = tag_mem[slot_field[3:0]];

    assign clear_mask = (!dec_ok || absent[i] || acquire_now) ? '1
                      : (cycle == CYC_TAG) ? 16'(1) << slot_field[3:0]
                      : '0;
    assign set_mask   = tag_we[i] ? 16'(1) << event_slot[i][3:0] : '0;

    always_ff @(posedge clk_sym or negedge rst_sym_n)
      if (!rst_sym_n) valid[i] <= '0;
      else            valid[i] <= (valid[i] & ~clear_mask) | set_mask;

    // One start flop per link, placed with the link. Merged into one, it
    // drove all eight encoders across the die.
    (* keep *)
    always_ff @(posedge clk_sym or negedge rst_sym_n)
      if (!rst_sym_n) tx_start[i] <= 1'b0;
      else            tx_start[i] <= header_load;
  end

  // EVENT QUALIFICATION
  // Everything that depends only on the event fields is registered ahead,
  // because the fields hold for a whole cell. The tag window is worked out
  // a cycle ahead from a copy of the timer that runs two cycles early. That
  // copy is wrong for two cycles after an acquisition, so no tag is written
  // in those two cycles.
  logic [LINKS-1:0]     good_event;
  logic [LINKS-1:0]     in_wrap;
  logic [LINKS-1:0]     in_window;
  logic [LINKS-1:0]     just_outside;            // 8 to 10 slots ahead or up to 2 behind
  logic [1:0]           window_hold;
  logic                 window_open;
  logic [SLOT_BITS-1:0] window_base;             // slot being read next cycle, plus 1
  logic [SLOT_BITS-1:0] window_behind;           // window_base - 2
  logic [POS_BITS-1:0]  expected_pos [LINKS];   // position of the event if on time
  logic [POS_BITS-1:0]  start_pos    [LINKS];   // timer load if this link acquires
  logic [9:0]           offset       [LINKS];
  logic [LINKS-1:0]     offset_valid;

  assign window_open = window_hold == '0;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      window_base <= '0;
      window_behind <= '0;
      window_hold <= '1;
    end else begin
      window_base <= SLOT_BITS'((pos + POS_BITS'(128 + 2)) >> 7);
      window_behind <= SLOT_BITS'((pos - POS_BITS'(128 - 2)) >> 7);
      window_hold <= {window_hold[0], acquire_now};
    end

  always_ff @(posedge clk_sym)
    for (int i = 0; i < LINKS; i++) begin
      logic [POS_BITS-1:0]  on_time;
      logic [SLOT_BITS-1:0] from_behind;
      on_time         = {SLOT_BITS'(event_slot[i]), 7'd0} - POS_BITS'(LEAD);
      from_behind     = SLOT_BITS'(event_slot[i]) - window_behind;
      in_wrap[i]      <= (event_slot[i] & ~WRAP_MASK) == '0;
      in_window[i]    <= (event_slot[i] & ~WRAP_MASK) == '0
                         && SLOT_BITS'(event_slot[i]) - window_base < SLOT_BITS'(AHEAD_SLOTS);
      // 2 behind to 1 behind, or AHEAD_SLOTS to AHEAD_SLOTS + 2 ahead, of
      // window_base, decoded without a second carry chain
      just_outside[i] <= from_behind[SLOT_BITS-1:4] == '0
                         && (from_behind[3:1] == 3'd0 || (from_behind[3:0] >= 4'd10 && from_behind[3:0] <= 4'd12));
      expected_pos[i] <= on_time;
      start_pos[i]    <= on_time + POS_BITS'({1'b1, pos[0] ^ EVENT_PARITY})
                         + (offset_valid[i] ? POS_BITS'(signed'(offset[i])) : '0);
    end

  always_comb
    for (int i = 0; i < LINKS; i++)
      good_event[i] = cell_event[i] && !absent[i] && dec_ok;

  // ARRIVAL OFFSETS
  // Measured from the event cycle's position and stored one cycle later,
  // with the low bit cleared to drop the cycle that a rounded acquisition
  // adds.
  // An offset past LATEST_OFFSET means that the link's event comes after
  // its slot's tag read, so its cells can never be forwarded under this
  // timer. stale follows one cycle after such an offset or after
  // outside_drop, drops the timer and invalidates every stored offset,
  // over any offset stored on the same edge. Events in the cycle of a drop are not measured, so no offset
  // taken against the old timer survives, and no acquisition is requested
  // while stale is set, so the next one finds no offset.
  localparam int LATEST_OFFSET = LEAD - 1;

  logic [POS_BITS-1:0] offset_diff [LINKS];
  logic [LINKS-1:0]    offset_take;
  logic [LINKS-1:0]    late;
  logic                stale;          // a late offset was measured, timer drops
  logic                drop;           // a wrap with no live link ends
  logic                outside_drop;   // an outside count reached a whole wrap

  always_comb
    for (int i = 0; i < LINKS; i++)
      late[i] = offset_take[i] && offset_diff[i][POS_BITS-1:9] == '0
                && offset_diff[i][8:0] > 9'(LATEST_OFFSET);

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      offset_take <= '0;
      stale       <= 1'b0;
      for (int i = 0; i < LINKS; i++) offset_diff[i] <= '0;
    end else begin
      stale <= (late != '0 || outside_drop) && !stale;
      for (int i = 0; i < LINKS; i++) begin
        offset_take[i] <= acquired && !stale && !drop && good_event[i] && in_wrap[i];
        offset_diff[i] <= pos - expected_pos[i];
      end
    end

  always_ff @(posedge clk_sym or negedge rst_board_sym_n)
    if (!rst_board_sym_n) begin
      for (int i = 0; i < LINKS; i++) offset[i] <= '0;
      offset_valid <= '0;
    end else begin
      for (int i = 0; i < LINKS; i++)
        if (offset_take[i] && (offset_diff[i][POS_BITS-1:9] == '0
                               || offset_diff[i][POS_BITS-1:9] == '1)) begin
          offset[i]       <= {offset_diff[i][9:1], 1'b0};
          offset_valid[i] <= 1'b1;
        end
      if (stale) offset_valid <= '0;
    end

  // ACQUISITION
  // The acquiring event is registered and takes effect one cycle later, to
  // keep the choice off the timer and tag paths. start_pos already counts
  // that cycle. Events of other links in between are not taken.
  // The lowest-numbered candidate is registered one-hot and its start
  // position is picked by an AND-OR in the cycle the acquisition acts.
  // Clock tracking enters only the request, so the reset tracking flop
  // drives two levels here. The event fields hold from the event cycle to
  // that cycle, and so does start_pos, since no offset is stored or
  // invalidated while the timer is not acquired and stale is clear.
  logic [LINKS-1:0]     acquire_candidates;
  logic [LINKS-1:0]     acquire_first;
  logic [LINKS-1:0]     acquire_select;   // one-hot, acting in acquire_now
  logic                 acquire_request;
  logic [2:0]           acquire_link;
  logic [POS_BITS-1:0]  acquire_pos;
  logic [SLOT_BITS-1:0] acquire_slot;

  assign acquire_candidates = cell_event & ~absent & in_wrap;
  assign acquire_request    = dec_ok && !acquired && !acquire_now && !stale && !parity_skip
                              && acquire_candidates != '0;

  // Each bit checks the links below it at once. A running OR over the
  // links was kept as a chain of eight LUTs.
  always_comb
    for (int i = 0; i < LINKS; i++)
      acquire_first[i] = acquire_candidates[i]
                         && (acquire_candidates & LINKS'((1 << i) - 1)) == '0;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      acquire_now    <= 1'b0;
      acquire_select <= '0;
    end else begin
      acquire_now    <= acquire_request;
      acquire_select <= acquire_first;
    end

  always_comb begin
    acquire_pos  = '0;
    acquire_slot = '0;
    acquire_link = '0;
    for (int i = 0; i < LINKS; i++) begin
      acquire_pos  = acquire_pos  | (start_pos[i] & {POS_BITS{acquire_select[i]}});
      acquire_slot = acquire_slot | (SLOT_BITS'(event_slot[i]) & {SLOT_BITS{acquire_select[i]}});
      acquire_link = acquire_link | (3'(i) & {3{acquire_select[i]}});
    end
  end

  always_comb
    for (int i = 0; i < LINKS; i++)
      tag_we[i] = acquire_now ? acquire_select[i] && !absent[i] && dec_ok
                              : acquired && good_event[i] && in_window[i] && window_open;

  // TAG STAGE
  logic [LINKS-1:0] present;
  logic [LINKS-1:0] is_data;
  logic [7:0]       cell_epoch  [LINKS];
  logic [11:0]      cell_source [LINKS];

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      present <= '0;
      is_data <= '0;
      for (int i = 0; i < LINKS; i++) begin
        read_entry[i]  <= '0;
        cell_epoch[i]  <= '0;
        cell_source[i] <= '0;
      end
    end else if (cycle == CYC_TAG) begin
      for (int i = 0; i < LINKS; i++) begin
        read_entry[i]  <= tag_word[i][32:29];
        present[i]     <= valid[i][slot_field[3:0]] && tag_word[i][28:21] == slot_field[11:4];
        cell_epoch[i]  <= tag_word[i][20:13];
        is_data[i]     <= tag_word[i][12];
        cell_source[i] <= tag_word[i][11:0];
      end
    end

  // LIVE LINKS AND TIMER
  // Forwarding starts with the acquiring cell's own slot. The acquisition is
  // dropped after a whole wrap of slots in a row with no live link, or when
  // a late offset is measured. A live link leaves after a whole wrap of
  // slots with no present tag of its own, so that a renumbering upstream
  // ends in a wrap drop.
  logic             wrap_check;
  logic             decide_check;
  logic [LINKS-1:0] live_next;
  logic [LINKS-1:0] expire;            // link leaves live at the end of this cycle 10
  logic [LINKS-1:0] whole;             // cells of the link on the wire stay whole
  logic [LINKS-1:0] lost;              // loss pulse, registered with absent

  // Decodes of the next cycle, registered to keep them off the live and
  // commit paths. Each is used only with synced, which an acquisition
  // clears, so a decode made before the timer jumped does no harm.
  logic at_join;
  logic at_commit;
  logic at_decide;
  logic quiet_full;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      at_join    <= 1'b0;
      at_commit  <= 1'b0;
      at_decide  <= 1'b0;
      quiet_full <= 1'b0;
      before_tag <= 1'b0;
    end else begin
      at_join    <= slot == '0 && cycle == CYC_CLASSIFY - 7'd1;
      at_commit  <= slot == '0 && cycle == CYC_COMMIT - 7'd1;
      at_decide  <= cycle == CYC_DECIDE - 7'd1;
      quiet_full <= quiet_slots == '1;
      before_tag <= acquire_now ? acquire_pos[6:0] == CYC_TAG - 7'd1
                                : cycle == CYC_TAG - 7'd2;
    end

  // Live is empty whenever the timer is not acquired and in the cycle an
  // acquisition acts, and a wrap drop needs live empty outside the join
  // cycle. Only a stale drop can end the acquisition with links live, so
  // it alone is gated here, and expire needs no timer state either. This
  // keeps live_next two levels deep.
  assign wrap_check   = acquired && synced && at_join;
  assign decide_check = acquired && synced && at_decide;
  assign drop         = decide_check && live == '0 && quiet_full;
  assign live_next    = ((live & ~expire) | (present & {LINKS{wrap_check}}))
                        & ~absent & {LINKS{dec_ok && !stale}};

  // MISSING-SLOT COUNTS
  // present holds from cycle 1 to the next cycle 0, and a count moves only
  // in cycle 10 or with the timer, so expire is registered in cycle 9.
  logic [SLOT_BITS-1:0] missing [LINKS];

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      expire <= '0;
      for (int i = 0; i < LINKS; i++) missing[i] <= '0;
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        expire[i] <= cycle == CYC_MATCH && !present[i] && missing[i] == '1;
        if (acquire_now || drop || stale)
          missing[i] <= '0;
        else if (decide_check)
          missing[i] <= (live[i] && !present[i]) ? missing[i] + SLOT_BITS'(1) : '0;
      end
    end

  // OUTSIDE COUNTS
  // A link whose good cells keep landing just past either end of the tag
  // window while other links hold the timer was renumbered upstream across
  // the window's end, and only a new acquisition can place it again. The
  // count drops the timer through stale, so the stored offsets, which were
  // measured against the old numbers, go with it.
  logic [SLOT_BITS-1:0] outside [LINKS];
  logic [LINKS-1:0]     outside_full;
  logic [LINKS-1:0]     outside_seen;   // just-outside event since cycle 10
  logic [LINKS-1:0]     inside_seen;    // any other counted event since cycle 10
  logic [LINKS-1:0]     outside_step;
  logic [LINKS-1:0]     counted_event;

  always_comb
    for (int i = 0; i < LINKS; i++) begin
      counted_event[i] = acquired && good_event[i] && in_wrap[i] && window_open;
      outside_step[i]  = !live[i] && !absent[i] && !inside_seen[i] && outside_seen[i];
    end

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      outside_seen <= '0;
      inside_seen  <= '0;
      outside_full <= '0;
      outside_drop <= 1'b0;
      for (int i = 0; i < LINKS; i++) outside[i] <= '0;
    end else begin
      outside_drop <= decide_check && live != '0 && !stale && (outside_full & outside_step) != '0;
      for (int i = 0; i < LINKS; i++) begin
        outside_full[i] <= outside[i] == '1;
        if (acquire_now || drop || stale) begin
          outside[i]      <= '0;
          outside_seen[i] <= 1'b0;
          inside_seen[i]  <= 1'b0;
        end else begin
          if (decide_check) begin
            if (live == '0 || live[i] || absent[i] || inside_seen[i])
              outside[i] <= '0;
            else if (outside_seen[i])
              outside[i] <= outside[i] + SLOT_BITS'(1);
          end
          outside_seen[i] <= (outside_seen[i] && !decide_check) || (counted_event[i] && just_outside[i]);
          inside_seen[i]  <= (inside_seen[i] && !decide_check) || (counted_event[i] && !just_outside[i]);
        end
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk_sym)
    if (live != '0 && (!acquired || acquire_now))
      $display("FAIL: %t %m live %b without an acquired timer", $realtime, live);
`endif

  // A link that leaves live for a receive test mode delivered its cells
  // whole, so whole stays set through the mode and after it, until the link
  // is live again or declares a loss. A loss after a short mode then cuts the
  // cell still on the wire in the same cycle as it would for a live link.
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      live  <= '0;
      whole <= '0;
      lost  <= '0;
    end else begin
      live  <= live_next;
      lost  <= rx_loss;
      whole <= live_next | rx_test | (whole & ~live & ~lost);
    end

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) at_header <= 1'b0;
    else            at_header <= acquire_now ? acquire_pos[6:0] == CYC_HEADER
                                             : cycle == CYC_HEADER - 7'd1;

`ifndef SYNTHESIS
  always @(posedge clk_sym)
    if (cell_event != '0 && dec_ok && dec_phase)
      $display("FAIL: %t %m cell event in a cycle with dec_phase set", $realtime);

  always @(posedge clk_sym)
    if (parity_open && header_load)
      $display("%t %m: clk_dec not tracked before the first tx_start, so acquisitions may round up", $realtime);

  always @(posedge clk_sym)
    if (acquire_now && acquire_pos[0] == pos[0])
      $display("FAIL: %t %m acquisition moves the timer by an odd count", $realtime);

  always @(posedge clk_sym)
    if (at_header != (cycle == CYC_HEADER))
      $display("FAIL: %t %m at_header does not match cycle %0d", $realtime, cycle);
`endif

  // TIMER PARITY
  // tx_start must keep its parity, because the transmitters pair symbols by
  // it. Once clk_dec runs after a clk_sym reset, the free-running timer skips
  // one count if needed to take EVENT_PARITY in event cycles, before its
  // first tx_start. No acquisition is requested in the cycle of the skip.
  // An acquisition rounds its position up by one cycle only if clk_dec came
  // too late for the skip.
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      parity_open <= 1'b1;
      parity_skip <= 1'b0;
    end else begin
      parity_skip <= 1'b0;
      if (header_load || acquire_now) begin
        parity_open <= 1'b0;
      end else if (parity_open && dec_ok && cycle < CYC_HEADER - 7'd3) begin
        parity_open <= 1'b0;
        parity_skip <= !acquired && (pos[0] ^ dec_phase) != EVENT_PARITY;
      end
    end

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      pos            <= '0;
      acquired       <= 1'b0;
      synced         <= 1'b0;
      acquiring_link <= '0;
      start_slot     <= '0;
      quiet_slots    <= '0;
    end else if (acquire_now) begin
      pos            <= acquire_pos;
      acquired       <= 1'b1;
      synced         <= 1'b0;
      acquiring_link <= acquire_link;
      start_slot     <= acquire_slot;
      quiet_slots    <= '0;
    end else begin
      pos <= pos + POS_BITS'({parity_skip, !parity_skip});
      if (drop || stale) begin
        acquired <= 1'b0;
        synced   <= 1'b0;
      end else if (cycle == CYC_TAG && acquired && slot == start_slot) begin
        synced <= 1'b1;
      end
      if (acquired && synced && at_decide)
        quiet_slots <= (live != '0) ? '0 : quiet_slots + SLOT_BITS'(1);
    end

  assign timer_acquired = acquired;

  // PAGE STATE, CLK_SYM SIDE
  logic        requested_page;
  logic [15:0] page_epochs;
  logic [1:0]  requested_sync;
  logic        armed_here;
  logic        armed_sampled;
  logic [7:0]  active_epoch_now;
  logic [7:0]  shadow_epoch_now;
  logic        commit;

  always_ff @(posedge clk_sym or negedge rst_board_sym_n)
    if (!rst_board_sym_n) requested_sync <= '0;
    else                  requested_sync <= {requested_sync[0], requested_page};

  assign armed_here       = requested_sync[1] ^ active_page;
  assign active_epoch_now = page_epochs[{active_page, 3'd0} +: 8];
  assign shadow_epoch_now = page_epochs[{~active_page, 3'd0} +: 8];

  // CLASSIFY STAGE
  // The armed state is sampled here, with the shadow epoch. Once clk_sym
  // sees the flip armed, that epoch has been steady for at least a cycle.
  logic [LINKS-1:0] vote_match;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      armed_sampled <= 1'b0;
      vote_match    <= '0;
    end else if (cycle == CYC_CLASSIFY) begin
      armed_sampled <= armed_here;
      for (int i = 0; i < LINKS; i++) vote_match[i] <= cell_epoch[i] == shadow_epoch_now;
    end

  // COMMIT STAGE
  logic [LINKS-1:0] voters;

  assign voters = live & present;
  assign commit = acquired && synced && at_commit && armed_sampled
                  && (voters & vote_match) != '0 && (voters & ~vote_match) == '0;

  // active_page is the only page state in clk_sym, and a commit is its only
  // writer. A reset on the commit edge leaves it flipped or not, and both
  // agree with the requested page and the epochs.
  always_ff @(posedge clk_sym or negedge rst_board_sym_n)
    if (!rst_board_sym_n) active_page <= 1'b0;
    else if (commit)      active_page <= ~active_page;

  // CALENDAR READ STAGE
  logic [7:0]       active_epoch;
  logic [LINKS-1:0] epoch_ok;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      active_epoch <= '0;
      epoch_ok     <= '0;
    end else if (cycle == CYC_CAL_READ) begin
      active_epoch <= active_epoch_now;
      for (int i = 0; i < LINKS; i++) epoch_ok[i] <= cell_epoch[i] == active_epoch_now;
    end

  // CALENDAR
  logic          cal_fetch_en;
  logic          cal_fetch_page;
  logic [11:0]   cal_fetch_slot;
  logic [7:0]    cal_fetch_outputs;
  logic [143:0]  cal_fetch_data;
  logic          cal_store_en;
  logic          cal_store_page;
  logic [11:0]   cal_store_slot;
  logic [7:0]    cal_store_outputs;
  logic [143:0]  cal_store_data;
  logic [143:0]  entry;

  core_calendar u_calendar (
    .clk_mgmt      (clk_mgmt),
    .fetch_en      (cal_fetch_en),
    .fetch_page    (cal_fetch_page),
    .fetch_slot    (cal_fetch_slot),
    .fetch_outputs (cal_fetch_outputs),
    .fetch_data    (cal_fetch_data),
    .store_en      (cal_store_en),
    .store_page    (cal_store_page),
    .store_slot    (cal_store_slot),
    .store_outputs (cal_store_outputs),
    .store_data    (cal_store_data),
    .clk_sym       (clk_sym),
    .read_en       (cycle == CYC_CAL_READ),
    .read_page     (active_page),
    .read_slot     (slot_field),
    .entry         (entry)
  );

  // GATHER STAGE
  logic [LINKS-1:0] parity_ok;

  always_comb
    for (int o = 0; o < LINKS; o++)
      parity_ok[o] = !(^{entry[o*18 + 16], entry[o*18 +: 8]})
                     && !(^{entry[o*18 + 17], entry[o*18 + 8 +: 8]});

  logic [LINKS-1:0] g_parity_ok;
  logic [LINKS-1:0] g_enable;
  logic [2:0]       g_port         [LINKS];
  logic [11:0]      g_entry_source [LINKS];
  logic [11:0]      g_cell_source  [LINKS];
  logic [LINKS-1:0] g_present;
  logic [LINKS-1:0] g_unsync;
  logic [LINKS-1:0] g_data;
  logic [LINKS-1:0] g_epoch_ok;
  logic [LINKS-1:0] named_any;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      g_parity_ok <= '0;
      g_enable    <= '0;
      g_present   <= '0;
      g_unsync    <= '0;
      g_data      <= '0;
      g_epoch_ok  <= '0;
      for (int o = 0; o < LINKS; o++) begin
        g_port[o]         <= '0;
        g_entry_source[o] <= '0;
        g_cell_source[o]  <= '0;
      end
    end else if (cycle == CYC_GATHER) begin
      for (int o = 0; o < LINKS; o++) begin
        g_parity_ok[o]    <= parity_ok[o];
        g_enable[o]       <= entry[o*18 + ENTRY_ENABLE];
        g_port[o]         <= entry[o*18 + ENTRY_PORT_LSB +: 3];
        g_entry_source[o] <= entry[o*18 +: ENTRY_SOURCE_MSB + 1];
        g_cell_source[o]  <= cell_source[entry[o*18 + ENTRY_PORT_LSB +: 3]];
        g_present[o]      <= present[entry[o*18 + ENTRY_PORT_LSB +: 3]];
        g_unsync[o]       <= unsync[entry[o*18 + ENTRY_PORT_LSB +: 3]];
        g_data[o]         <= is_data[entry[o*18 + ENTRY_PORT_LSB +: 3]];
        g_epoch_ok[o]     <= epoch_ok[entry[o*18 + ENTRY_PORT_LSB +: 3]];
      end
    end

  // MATCH STAGE
  // Link state is taken here. A loss after this cycle cuts the cell with
  // fill instead.
  logic [LINKS-1:0] g_live;
  logic [LINKS-1:0] g_source_ok;
  logic [LINKS-1:0] live_sampled;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      g_live       <= '0;
      g_source_ok  <= '0;
      live_sampled <= '0;
    end else if (cycle == CYC_MATCH) begin
      for (int o = 0; o < LINKS; o++) begin
        g_live[o]      <= live[g_port[o]];
        g_source_ok[o] <= g_cell_source[o] == g_entry_source[o];
      end
      live_sampled <= live;
    end

  // TRANSMIT MODE REQUESTS
  // The requests are registered before use, so the decision in CYC_DECIDE
  // takes the request of the cycle before and the decode stays off the
  // forwarding path. Every output is quiet until the configuration is valid.
  logic [1:0]       mode_request [LINKS];
  logic [LINKS-1:0] normal;            // output asked for normal forwarding

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      normal <= '0;
      for (int o = 0; o < LINKS; o++) mode_request[o] <= 2'd3;
    end else begin
      for (int o = 0; o < LINKS; o++) begin
        mode_request[o] <= lane_config_valid ? tx_mode_request[2*o +: 2] : 2'd3;
        normal[o]       <= lane_config_valid && tx_mode_request[2*o +: 2] == 2'd0;
      end
    end

  // DECISION STAGE
  logic             slot_usable;
  logic [LINKS-1:0] forward;
  logic [LINKS-1:0] used;
  logic [3:0]       out_code [LINKS];
  logic [3:0]       in_code  [LINKS];
  logic [LINKS-1:0] read_used;
  logic [LINKS-1:0] named;

  assign slot_usable = acquired && synced;

  always_comb begin
    used = '0;
    for (int o = 0; o < LINKS; o++) begin
      forward[o] = slot_usable && normal[o] && g_parity_ok[o] && g_enable[o] && g_live[o]
                   && g_present[o] && g_data[o] && g_epoch_ok[o] && g_source_ok[o];
      if (forward[o]) used[g_port[o]] = 1'b1;
      if      (!slot_usable)    out_code[o] = 4'd8;
      else if (!g_parity_ok[o]) out_code[o] = 4'd2;
      else if (!g_enable[o])    out_code[o] = 4'd1;
      else if (!g_live[o])      out_code[o] = 4'd3;
      else if (!g_present[o])   out_code[o] = g_unsync[o] ? 4'd5 : 4'd4;
      else if (!g_data[o])      out_code[o] = 4'd5;
      else if (!g_epoch_ok[o])  out_code[o] = 4'd6;
      else if (!g_source_ok[o]) out_code[o] = 4'd7;
      else                      out_code[o] = 4'd0;
      if (!normal[o])           out_code[o] = 4'd9;
    end
  end

  // The inputs named by a good enabled entry are found from the gathered
  // fields, to keep the entry's parity tree and the port decode out of one
  // clk_sym period. An output in a test mode names no input, so a link
  // addressed only by such outputs reads as not addressed.
  always_comb begin
    named = '0;
    for (int o = 0; o < LINKS; o++)
      if (normal[o] && g_parity_ok[o] && g_enable[o]) named[g_port[o]] = 1'b1;
  end

  // Input codes follow one cycle later, from the links that were read and
  // with the timer state of the decision, which a drop may have changed.
  logic decided_usable;

  always_comb
    for (int i = 0; i < LINKS; i++) begin
      if      (!decided_usable)  in_code[i] = 4'd0;
      else if (!live_sampled[i]) in_code[i] = present[i] ? 4'd7 : 4'd0;
      else if (!present[i])      in_code[i] = 4'd6;
      else if (!is_data[i])      in_code[i] = 4'd2;
      else if (read_used[i])     in_code[i] = 4'd1;
      else if (!named_any[i])    in_code[i] = 4'd5;
      else if (!epoch_ok[i])     in_code[i] = 4'd3;
      else                       in_code[i] = 4'd4;
    end

  logic [LINKS-1:0] sel_forward;
  logic [2:0]       sel_port     [LINKS];
  logic [7:0]       sel_epoch    [LINKS];
  logic [11:0]      sel_source   [LINKS];
  logic [3:0]       sel_type     [LINKS];
  logic [3:0]       sel_out_code [LINKS];
  logic [3:0]       sel_in_code  [LINKS];
  logic [1:0]       sel_mode     [LINKS];
  logic [LINKS-1:0] pend_cut;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      sel_forward      <= '0;
      read_used        <= '0;
      decided_usable   <= 1'b0;
      named_any        <= '0;
      pend_cut         <= '0;
      cal_parity_error <= 1'b0;
      for (int o = 0; o < LINKS; o++) begin
        sel_port[o]     <= '0;
        sel_epoch[o]    <= '0;
        sel_source[o]   <= '0;
        sel_type[o]     <= '0;
        sel_out_code[o] <= '0;
        sel_in_code[o]  <= '0;
        sel_mode[o]     <= 2'd3;
      end
    end else begin
      cal_parity_error <= 1'b0;
      if (cycle == CYC_DECIDE) begin
        sel_forward      <= forward;
        read_used        <= used;
        decided_usable   <= slot_usable;
        named_any        <= named;
        cal_parity_error <= slot_usable && g_parity_ok != '1;
        for (int o = 0; o < LINKS; o++) begin
          sel_port[o]     <= g_port[o];
          sel_epoch[o]    <= forward[o] ? cell_epoch[g_port[o]]  : active_epoch;
          sel_source[o]   <= forward[o] ? cell_source[g_port[o]] : '0;
          sel_type[o]     <= !slot_usable ? TYPE_IDLE_UNSYNC : forward[o] ? TYPE_DATA : TYPE_IDLE;
          sel_out_code[o] <= out_code[o];
          sel_mode[o]     <= mode_request[o];
          pend_cut[o]     <= forward[o] && !whole[g_port[o]];
        end
      end else if (cycle == CYC_IN_CODES) begin
        for (int i = 0; i < LINKS; i++) sel_in_code[i] <= in_code[i];
      end
    end

  // TRANSMIT HEADER
  // After an acquisition the slot timer jumps, so tx_start moves once. The
  // cell in progress is then filled with K30.7 up to the next tx_start.
  // Unsynchronized idle cells carry slot field 0, because the free-running
  // timer means nothing downstream.
  logic [LINKS-1:0] cur_forward;
  logic [2:0]       cur_port [LINKS];
  logic [LINKS-1:0] cur_cut;
  logic [LINKS-1:0] cut_now;
  logic             acquire_fill;
  logic [LINKS-1:0] filled;
  logic [LINKS-1:0] fill_snapshot;

  assign header_load = at_header && !acquire_now;

  always_comb
    for (int o = 0; o < LINKS; o++)
      cut_now[o] = cur_forward[o] && (cur_cut[o] || !whole[cur_port[o]]);

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      tx_epoch      <= '0;
      tx_slot       <= '0;
      tx_type       <= '0;
      tx_source     <= '0;
      tx_mode       <= '1;
      cur_forward   <= '0;
      cur_cut       <= '0;
      acquire_fill  <= 1'b0;
      tx_fill       <= '0;
      filled        <= '0;
      fill_snapshot <= '0;
      for (int o = 0; o < LINKS; o++) cur_port[o] <= '0;
    end else begin
      if (header_load) begin
        for (int o = 0; o < LINKS; o++) begin
          tx_epoch[o*8 +: 8]    <= sel_epoch[o];
          tx_slot[o*12 +: 12]   <= decided_usable ? 12'(egress_slot) : 12'd0;
          tx_type[o*4 +: 4]     <= sel_type[o];
          tx_source[o*12 +: 12] <= sel_source[o];
          tx_mode[o*2 +: 2]     <= sel_mode[o];
          cur_port[o]           <= sel_port[o];
          cur_cut[o]            <= pend_cut[o] || (sel_forward[o] && !whole[sel_port[o]]);
        end
        cur_forward   <= sel_forward;
        acquire_fill  <= 1'b0;
        fill_snapshot <= filled | tx_fill;
        filled        <= '0;
      end else begin
        cur_cut <= cur_cut | cut_now;
        filled  <= filled | tx_fill;
        if (acquire_now) acquire_fill <= 1'b1;
      end

      // Fill never reaches symbols 0 and 1, so the commas still frame the cell.
      for (int o = 0; o < LINKS; o++)
        tx_fill[o] <= acquire_now || (acquire_fill && !header_load)
                      || (cycle != CYC_HEADER && cycle != CYC_EVENT && cut_now[o]);
    end

  // CROSSBAR
  // Each byte lane is registered at the link, after the select and at the
  // output, because the lanes cross the die.
  logic [7:0] link_byte [LINKS];
  logic [7:0] xbar_byte [LINKS];

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      read_en   <= '0;
      read_byte <= '0;
    end else begin
      read_en   <= (cycle >= CYC_READ_FIRST && cycle <= CYC_READ_LAST) ? read_used : '0;
      read_byte <= cycle - BYTE_SHIFT;
    end

  always_ff @(posedge clk_sym) begin
    for (int i = 0; i < LINKS; i++) link_byte[i] <= ram_byte[i];
    for (int o = 0; o < LINKS; o++) begin
      xbar_byte[o]        <= sel_forward[o] ? link_byte[sel_port[o]] : 8'd0;
      tx_payload[o*8 +: 8] <= xbar_byte[o];
    end
  end

  // SLOT EVENTS
  // The codes load in CYC_EVENT. The strobe is loaded at the end of the one
  // of the next two cycles with dec_phase set, so it rises and falls on the
  // clk_sym edges between clk_dec edges and clk_dec takes it exactly once,
  // with 10 ns of setup and of hold. dec_phase stands at 1 while clk_dec is
  // in reset, so the strobe also needs the cycle before to have it clear, and
  // the slot's event is dropped instead.
  // While clk_dec is in reset dec_phase stands still and the slot's event
  // is dropped instead of going out late.
  logic event_window;
  logic event_sent;
  logic strobe_second;
  logic phase_before;

  assign event_window = cycle == CYC_EVENT + 7'd1 || cycle == CYC_EVENT + 7'd2;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      ev_in_code    <= '0;
      ev_out_code   <= '0;
      ev_out_fill   <= '0;
      ev_out_port   <= '0;
      ev_strobe     <= 1'b0;
      event_sent    <= 1'b0;
      strobe_second <= 1'b0;
      phase_before  <= 1'b0;
    end else begin
      phase_before <= dec_phase;
      if (cycle == CYC_EVENT) begin
        for (int i = 0; i < LINKS; i++) begin
          ev_in_code[i*4 +: 4]  <= sel_in_code[i];
          ev_out_code[i*4 +: 4] <= sel_out_code[i];
          ev_out_port[i*3 +: 3] <= sel_port[i];
        end
        ev_out_fill <= fill_snapshot;
        event_sent  <= 1'b0;
      end
      ev_strobe     <= 1'b0;
      strobe_second <= 1'b0;
      if (event_window && !event_sent && dec_phase && !phase_before) begin
        ev_strobe     <= 1'b1;
        strobe_second <= 1'b1;
        event_sent    <= 1'b1;
      end else if (strobe_second) begin
        ev_strobe     <= 1'b1;
      end
    end

  // REGISTER QUERIES, CLK_SYM SIDE
  // While settling after a reset the reply toggle follows the query level,
  // so a query that was dropped by the reset is never answered late.
  logic        query_toggle;
  logic [3:0]  query_select;
  logic [1:0]  query_sync;
  logic        reply_toggle;
  logic [31:0] reply_data;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      query_sync   <= '0;
      reply_toggle <= 1'b0;
    end else begin
      query_sync <= {query_sync[0], query_toggle};
      if (!settled || query_sync[1] != reply_toggle) reply_toggle <= query_sync[1];
    end

  always_ff @(posedge clk_sym or negedge rst_board_sym_n)
    if (!rst_board_sym_n)
      reply_data <= '0;
    else if (settled && query_sync[1] != reply_toggle)
      reply_data <= query_select[3]
                  ? {offset_valid[query_select[2:0]], 21'd0, offset[query_select[2:0]]}
                  : {16'd0, acquiring_link, acquired, slot_field};

  // HOST PORT
  core_host u_host (
    .clk_mgmt         (clk_mgmt),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .sym_in_reset     (sym_in_reset),
    .bus_req          (bus_req),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ack          (bus_ack),
    .bus_err          (bus_err),
    .bus_rdata        (bus_rdata),
    .active_page      (active_page),
    .requested_page   (requested_page),
    .requested_echo   (requested_sync[1]),
    .page_epochs      (page_epochs),
    .armed            (armed),
    .fetch_en         (cal_fetch_en),
    .fetch_page       (cal_fetch_page),
    .fetch_slot       (cal_fetch_slot),
    .fetch_outputs    (cal_fetch_outputs),
    .fetch_data       (cal_fetch_data),
    .store_en         (cal_store_en),
    .store_page       (cal_store_page),
    .store_slot       (cal_store_slot),
    .store_outputs    (cal_store_outputs),
    .store_data       (cal_store_data),
    .query_toggle     (query_toggle),
    .query_select     (query_select),
    .reply_toggle     (reply_toggle),
    .reply_data       (reply_data),
    .sym_ready        (settled)
  );

endmodule
