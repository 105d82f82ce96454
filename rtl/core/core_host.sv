// Register-bus target of the fabric core and the management half of the page state.
module core_host
  import fabric_pkg::*;
(
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,
  input  logic        rst_board_mgmt_n,
  input  logic        sym_in_reset,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [23:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,
  input  logic        active_page,       // clk_sym
  output logic        requested_page,
  input  logic        requested_echo,    // clk_sym copy of requested_page
  output logic [15:0] page_epochs,       // page 1 in 15:8
  output logic        armed,
  output logic        fetch_en,
  output logic        fetch_page,
  output logic [11:0] fetch_slot,
  output logic [7:0]  fetch_outputs,
  input  logic [143:0] fetch_data,       // output o in 18o +: 18
  output logic        store_en,
  output logic        store_page,
  output logic [11:0] store_slot,
  output logic [7:0]  store_outputs,
  output logic [143:0] store_data,
  output logic        query_toggle,      // to clk_sym, with query_select
  output logic [3:0]  query_select,      // offset register in 3, link in 2:0
  input  logic        reply_toggle,      // clk_sym, with reply_data
  input  logic [31:0] reply_data,
  input  logic        sym_ready          // clk_sym
);

  // PAGE STATE
  // requested_page and both epochs change only on an arm, and only the board
  // reset clears them. The clk_sym side reads page_epochs without a
  // synchronizer. This is safe because an arm writes the shadow epoch on the
  // same edge as requested_page, clk_sym looks at the shadow epoch only once
  // it sees the flip armed through its two-flop copy of requested_page, and
  // the next arm is refused until this side sees the commit. The active
  // page's epoch never changes while it is active.
  logic [1:0] active_sync;
  logic       active_seen;
  logic       shadow_page;
  logic [7:0] active_epoch;
  logic [7:0] shadow_epoch;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) active_sync <= '0;
    else                   active_sync <= {active_sync[0], active_page};

  // The fabric's copy of requested_page comes back so the host can tell
  // when clk_sym has seen an arm, before it releases the ingress cards.
  logic [1:0] echo_sync;
  logic       echo_seen;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) echo_sync <= '0;
    else                   echo_sync <= {echo_sync[0], requested_echo};

  assign echo_seen    = echo_sync[1] == requested_page;
  assign active_seen  = active_sync[1];
  assign shadow_page  = ~active_seen;
  assign armed        = requested_page ^ active_seen;
  assign active_epoch = page_epochs[{active_seen, 3'd0} +: 8];
  assign shadow_epoch = page_epochs[{shadow_page, 3'd0} +: 8];

  // ADDRESS DECODE
  logic is_flip;
  logic is_timer;
  logic is_copy_status;
  logic is_copy_first;
  logic is_offset;
  logic is_shadow;
  logic is_packed;
  logic is_page;

  assign is_flip        = bus_addr == REG_FLIP;
  assign is_timer       = bus_addr == REG_TIMER;
  assign is_copy_status = bus_addr == REG_COPY_STATUS;
  assign is_copy_first  = bus_addr == REG_COPY_FIRST;
  assign is_offset      = bus_addr[23:3] == REG_OFFSET_BASE[23:3];
  assign is_shadow      = bus_addr[23:20] == WIN_SHADOW && bus_addr[19:15] == '0;
  assign is_packed      = bus_addr[23:14] == PACKED_FIRST[23:14];
  assign is_page        = bus_addr[23:20] == WIN_PAGE   && bus_addr[19:16] == '0;

  // HANDSHAKE FLOPS
  // query_toggle and the reply synchronizer are cleared only by the board
  // reset. A soft reset then leaves them at the far side's level, and a new
  // query waits until the last one has drained, so nothing is replayed and
  // no reply is taken for the wrong query.
  logic [1:0] reply_sync;
  logic [1:0] ready_sync;
  logic       query_idle;
  logic       query_issue;
  logic       is_offset_held;
  logic [2:0] link_held;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) reply_sync <= '0;
    else                   reply_sync <= {reply_sync[0], reply_toggle};

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n) ready_sync <= '0;
    else             ready_sync <= {ready_sync[0], sym_ready};

  assign query_idle = reply_sync[1] == query_toggle;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      query_toggle <= 1'b0;
      query_select <= '0;
    end else if (query_issue) begin
      query_toggle <= ~query_toggle;
      query_select <= {is_offset_held, link_held};
    end

  // CALENDAR READ DATA
  // Only the outputs fetched read nonzero, so the even and odd outputs are
  // gathered apart for a packed read and together for a single entry.
  logic [17:0] even_word;
  logic [17:0] odd_word;
  logic [17:0] entry_word;

  always_comb begin
    even_word = '0;
    odd_word  = '0;
    for (int k = 0; k < LINKS / 2; k++) begin
      even_word = even_word | fetch_data[36*k +: 18];
      odd_word  = odd_word  | fetch_data[36*k + 18 +: 18];
    end
  end

  assign entry_word = even_word | odd_word;

  // REQUEST STATE
  typedef enum logic [2:0] {
    IDLE,
    CAL_WAIT,
    QUERY_WAIT,
    REPLY_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic        refuse;
  logic        flip_refused;
  logic        cal_en;
  logic        cal_we;
  logic        cal_page;
  logic        cal_packed;
  logic [11:0] cal_slot;
  logic [7:0]  cal_outputs;
  logic [31:0] cal_entries;          // output 2k in 15:0, 2k+1 in 31:16
  logic        cal_we_held;
  logic        arm;
  logic [7:0]  arm_epoch;
  logic        copy_start;
  logic        copy_busy;
  logic        copy_unfinished;
  logic        copy_unknown;
  logic [15:0] copy_errors;
  logic        copy_found;
  logic [14:0] copy_first;

  // FLIP write bit 8 arms, bit 9 starts a copy, and both together are refused
  assign refuse       = armed || sym_in_reset || copy_busy;
  assign flip_refused = (bus_wdata[9] && (bus_wdata[8] || refuse || copy_unknown))
                        || (bus_wdata[8] && refuse);
  assign copy_start   = state == IDLE && bus_req && is_flip && bus_we && bus_wdata[9] && !flip_refused;
  assign query_issue  = state == QUERY_WAIT && !sym_in_reset && query_idle && ready_sync[1];

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      state          <= IDLE;
      wait_count     <= '0;
      is_offset_held <= 1'b0;
      link_held      <= '0;
      bus_ack        <= 1'b0;
      bus_err        <= 1'b0;
      bus_rdata      <= '0;
      cal_en         <= 1'b0;
      cal_we         <= 1'b0;
      cal_page       <= 1'b0;
      cal_packed     <= 1'b0;
      cal_slot       <= '0;
      cal_outputs    <= '0;
      cal_entries    <= '0;
      arm            <= 1'b0;
      arm_epoch      <= '0;
    end else begin
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      cal_en  <= 1'b0;
      cal_we  <= 1'b0;
      arm     <= 1'b0;

      case (state)
        IDLE:
          if (bus_req) begin
            bus_rdata <= ERROR_VALUE;
            if (is_flip) begin
              bus_ack <= 1'b1;
              if (!bus_we)
                bus_rdata <= {11'd0, copy_busy, echo_seen, requested_page, active_seen, armed,
                              shadow_epoch, active_epoch};
              else if (flip_refused)
                bus_err <= 1'b1;
              else begin
                bus_rdata <= '0;
                arm       <= bus_wdata[8];
                arm_epoch <= bus_wdata[7:0];
              end
            end else if (is_timer || is_offset) begin
              if (bus_we || sym_in_reset) begin
                bus_ack <= 1'b1;
                bus_err <= 1'b1;
              end else begin
                is_offset_held <= is_offset;
                link_held      <= bus_addr[2:0];
                state          <= QUERY_WAIT;
              end
            end else if (is_copy_status || is_copy_first) begin
              bus_ack <= 1'b1;
              bus_err <= bus_we;
              if (!bus_we)
                bus_rdata <= is_copy_status
                           ? {copy_errors, 13'd0, copy_unknown, copy_unfinished, copy_busy}
                           : {copy_found, 16'd0, copy_first};
            end else if (is_shadow || is_packed || is_page) begin
              if (((is_shadow || is_packed) && refuse) || (is_page && (bus_we || copy_busy))) begin
                bus_ack <= 1'b1;
                bus_err <= 1'b1;
              end else begin
                cal_en      <= 1'b1;
                cal_we      <= bus_we;
                cal_page    <= is_page ? bus_addr[15] : shadow_page;
                cal_packed  <= is_packed;
                cal_slot    <= is_packed ? bus_addr[13:2] : bus_addr[14:3];
                cal_outputs <= is_packed ? 8'b11 << {bus_addr[1:0], 1'b0} : 8'b1 << bus_addr[2:0];
                cal_entries <= is_packed ? bus_wdata : {2{bus_wdata[15:0]}};
                wait_count  <= '0;
                state       <= CAL_WAIT;
              end
            end else begin
              bus_ack <= 1'b1;
              bus_err <= 1'b1;
            end
          end

        CAL_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            bus_ack   <= 1'b1;
            bus_rdata <= cal_we_held ? 32'd0
                       : cal_packed  ? {odd_word[15:0], even_word[15:0]}
                       : {^{entry_word[17], entry_word[15:8]} | ^{entry_word[16], entry_word[7:0]},
                          13'd0, entry_word};
            state     <= IDLE;
          end
        end

        QUERY_WAIT:
          if (sym_in_reset) begin
            bus_ack <= 1'b1;
            bus_err <= 1'b1;
            state   <= IDLE;
          end else if (query_issue) begin
            state   <= REPLY_WAIT;
          end

        REPLY_WAIT:
          if (sym_in_reset) begin
            bus_ack <= 1'b1;
            bus_err <= 1'b1;
            state   <= IDLE;
          end else if (query_idle) begin
            bus_ack   <= 1'b1;
            bus_rdata <= reply_data;
            state     <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n)  cal_we_held <= 1'b0;
    else if (cal_en)  cal_we_held <= cal_we;

  // ARM
  // Applied one cycle after the check. Nothing but an arm can set the flip
  // armed, so the shadow page cannot move in between.
  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      requested_page <= 1'b0;
      page_epochs    <= '0;
    end else if (arm) begin
      requested_page <= shadow_page;
      page_epochs[{shadow_page, 3'd0} +: 8] <= arm_epoch;
    end

  // PAGE COPY
  logic        copy_fetch_en;
  logic [11:0] copy_fetch_slot;
  logic        copy_store_en;
  logic [11:0] copy_store_slot;

  core_copy u_copy (
    .clk_mgmt         (clk_mgmt),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .sym_in_reset     (sym_in_reset),
    .active_seen      (active_seen),
    .start            (copy_start),
    .busy             (copy_busy),
    .unfinished       (copy_unfinished),
    .unknown          (copy_unknown),
    .error_count      (copy_errors),
    .first_found      (copy_found),
    .first_entry      (copy_first),
    .fetch_en         (copy_fetch_en),
    .fetch_slot       (copy_fetch_slot),
    .fetch_data       (fetch_data),
    .store_en         (copy_store_en),
    .store_slot       (copy_store_slot)
  );

  // CALENDAR PORT A
  // The copy owns port A while busy, since every host access to the calendar
  // is refused then. Its select is on the board reset, so a soft reset does
  // not take the port from a running copy.
  logic [17:0] low_word;
  logic [17:0] high_word;

  assign low_word  = {^cal_entries[15:8], ^cal_entries[7:0], cal_entries[15:0]};
  assign high_word = {^cal_entries[31:24], ^cal_entries[23:16], cal_entries[31:16]};

  assign fetch_en      = copy_fetch_en || (cal_en && !cal_we);
  assign fetch_page    = copy_busy ? active_seen : cal_page;
  assign fetch_slot    = copy_busy ? copy_fetch_slot : cal_slot;
  assign fetch_outputs = copy_busy ? '1 : cal_outputs;
  assign store_en      = copy_store_en || (cal_en && cal_we);
  assign store_page    = copy_busy ? shadow_page : cal_page;
  assign store_slot    = copy_busy ? copy_store_slot : cal_slot;
  assign store_outputs = copy_busy ? '1 : cal_outputs;
  assign store_data    = copy_busy ? fetch_data : {4{high_word, low_word}};

endmodule
