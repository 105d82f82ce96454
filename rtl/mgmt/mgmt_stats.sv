// Statistics of all links and their register path from clk_mgmt.
module mgmt_stats
  import mgmt_pkg::*;
(
  input  logic         clk_mgmt,
  input  logic         rst_mgmt_n,
  input  logic         rst_board_mgmt_n,
  input  logic         dec_in_reset,         // clk_mgmt
  output logic         dec_quiet,            // clk_mgmt, counter writes not allowed
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [23:0]  bus_addr,
  output logic         bus_ack,
  output logic         bus_err,
  output logic         bus_in_reset,
  output logic [31:0]  bus_rdata,
  input  logic         clk_sym,
  input  logic         rst_board_sym_n,
  input  logic [7:0]   rx_loss,
  output logic [7:0]   loss_toggle,          // clk_sym
  input  logic         clk_dec,
  input  logic         rst_dec_n,
  input  logic         rst_board_dec_n,
  input  logic [7:0]   dec_cell_start,
  input  logic [7:0]   dec_fec_ok,
  input  logic [7:0]   dec_hdr_ok,
  input  logic [31:0]  dec_nerr,
  input  logic [55:0]  dec_viol,
  input  logic [7:0]   dec_comma_miss,
  input  logic [7:0]   dec_drop,
  input  logic [7:0]   dec_out_valid,
  input  logic [47:0]  dec_out_index,
  input  logic [127:0] dec_out_data,
  input  logic [127:0] dec_out_error,
  input  logic         ev_strobe,
  input  logic [31:0]  ev_in_code,
  input  logic [31:0]  ev_out_code,
  input  logic [7:0]   ev_out_fill,
  input  logic [23:0]  ev_out_port,
  output logic         uncorrectable         // clk_dec, stretched
);

  // ADDRESS DECODE
  logic       counter_window;
  logic       capture_window;
  logic       valid;
  logic [2:0] decoded_op;
  logic [2:0] decoded_link;
  logic [9:0] decoded_offset;

  assign counter_window = bus_addr[23:20] == fabric_pkg::WIN_COUNTER && bus_addr[19:11] == '0
                       && bus_addr[7:6] == '0;
  assign capture_window = bus_addr[23:20] == fabric_pkg::WIN_CAPTURE && bus_addr[19:17] == '0
                       && bus_addr[15:13] == '0 && !bus_we;

  always_comb begin
    valid          = 1'b0;
    decoded_op     = OP_COUNTER;
    decoded_link   = bus_addr[10:8];
    decoded_offset = bus_addr[9:0];
    if (counter_window) begin
      decoded_offset = {4'd0, bus_addr[5:0]};
      if (bus_addr[5]) begin
        if (bus_we) begin
          valid      = bus_addr[5:0] == PAIR_CLEAR_INDEX;
          decoded_op = OP_PAIR_CLEAR;
        end else begin
          valid      = !bus_addr[4];
        end
      end else if (bus_we) begin
        valid      = bus_addr[4:0] == CLEAR_INDEX;
        decoded_op = OP_CLEAR;
      end else begin
        valid      = bus_addr[4:0] < 5'(COUNTERS);
      end
    end else if (capture_window) begin
      decoded_link = bus_addr[12:10];
      if (bus_addr[16]) begin
        valid      = bus_addr[9:0] == '0;
        decoded_op = OP_COUNT;
      end else begin
        valid      = 1'b1;
        decoded_op = bus_addr[5:0] == 6'd63 ? OP_META : OP_RING;
      end
    end
  end

  // REQUESTS IN CLK_MGMT
  typedef enum logic [1:0] {IDLE, DISPATCH, DIRECT, WAIT} stats_state_t;

  stats_state_t state;
  logic [2:0]   op;
  logic [2:0]   link;
  logic [9:0]   offset;
  logic         request;          // toggles once per request
  logic         answer;
  logic         answer_seen;
  logic         allow;
  logic [31:0]  response;         // clk_dec, steady while answer_seen matches
  logic [7:0]   direct_counter_en;
  logic [7:0]   direct_capture_en;
  logic [31:0]  direct_counter [8];
  logic [31:0]  direct_capture [8];
  logic         direct_meta_en;   // metadata read port on the clk_mgmt address
  logic [31:0]  direct_meta [8];
  logic [15:0]  capture_count [8];
  logic [7:0]   stale;            // clk_dec, a link's board clear has not run yet
  logic         counts_cleared;   // clk_dec
  logic         cleared_seen;
  logic [31:0]  direct_data;

  // Block RAM keeps its contents through a board reset, so a direct read
  // returns 0 until every link has run its board clear.
  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) counts_cleared <= 1'b0;
    else                  counts_cleared <= stale == '0;

  mgmt_sync u_cleared (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    (counts_cleared),
    .out   (cleared_seen)
  );

  mgmt_sync u_answer (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    (answer),
    .out   (answer_seen)
  );

  // The clk_mgmt RAM ports are read only while clk_dec is seen in reset.
  // The allow flag rises a cycle after the last such read, and clk_dec waits
  // for it before any write, so the two ports never meet.
  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) allow <= 1'b0;
    else                   allow <= !dec_in_reset;

  assign dec_quiet = !allow;

  always_comb
    for (int n = 0; n < 8; n++) begin
      direct_counter_en[n] = state == DISPATCH && dec_in_reset && op == OP_COUNTER && link == 3'(n);
      direct_capture_en[n] = state == DISPATCH && dec_in_reset && op == OP_RING && link == 3'(n);
    end

  // The metadata RAM has one read port. clk_mgmt takes it only for the
  // DIRECT cycle, decided from its own view of the reset, because clk_dec
  // leaves reset up to three clk_mgmt cycles before that view clears.
  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n) direct_meta_en <= 1'b0;
    else             direct_meta_en <= state == DISPATCH && dec_in_reset && op == OP_META;

  always_comb
    case (op)
      OP_COUNTER: direct_data = direct_counter[link];
      OP_RING:    direct_data = direct_capture[link];
      OP_META:    direct_data = direct_meta[link];
      default:    direct_data = {16'd0, capture_count[link]};
    endcase

  // The toggle and the request fields are kept through a soft reset, so an
  // access in flight drains with the fields it was issued with.
  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      request <= 1'b0;
      op      <= OP_COUNTER;
      link    <= '0;
      offset  <= '0;
    end else begin
      if (state == IDLE && bus_req) begin
        op     <= decoded_op;
        link   <= decoded_link;
        offset <= decoded_offset;
      end
      if (state == DISPATCH && !dec_in_reset && answer_seen == request)
        request <= !request;
    end

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      state        <= IDLE;
      bus_ack      <= 1'b0;
      bus_err      <= 1'b0;
      bus_in_reset <= 1'b0;
      bus_rdata    <= '0;
    end else begin
      bus_ack <= 1'b0;
      case (state)
        IDLE:
          if (bus_req) begin
            if (valid) begin
              state <= DISPATCH;
            end else begin
              bus_ack      <= 1'b1;
              bus_err      <= 1'b1;
              bus_in_reset <= 1'b0;
              bus_rdata    <= fabric_pkg::ERROR_VALUE;
            end
          end

        DISPATCH:
          if (dec_in_reset) begin
            if (op == OP_CLEAR || op == OP_PAIR_CLEAR) begin
              state        <= IDLE;
              bus_ack      <= 1'b1;
              bus_err      <= 1'b1;
              bus_in_reset <= 1'b1;
              bus_rdata    <= fabric_pkg::ERROR_VALUE;
            end else begin
              state <= DIRECT;
            end
          end else if (answer_seen == request) begin
            state <= WAIT;
          end

        DIRECT: begin
          state        <= IDLE;
          bus_ack      <= 1'b1;
          bus_err      <= 1'b0;
          bus_in_reset <= 1'b1;
          bus_rdata    <= (op == OP_COUNTER && !cleared_seen) ? '0 : direct_data;
        end

        WAIT:
          if (dec_in_reset) begin
            state        <= IDLE;
            bus_ack      <= 1'b1;
            bus_err      <= 1'b1;
            bus_in_reset <= 1'b1;
            bus_rdata    <= fabric_pkg::ERROR_VALUE;
          end else if (answer_seen == request) begin
            state        <= IDLE;
            bus_ack      <= 1'b1;
            bus_err      <= 1'b0;
            bus_in_reset <= 1'b0;
            bus_rdata    <= response;
          end

        default: state <= IDLE;
      endcase
    end

  // HANDSHAKE IN CLK_DEC
  // After a clk_dec reset the answer toggle is reloaded from the request
  // level once, on the second cycle, so a request that was in flight is
  // neither run late nor answered.
  logic       request_seen;
  logic       started;
  logic       reload;
  logic       busy;
  logic       enable;
  logic [2:0] active_link;
  logic [7:0] link_req;
  logic [2:0] link_op;
  logic [9:0] link_offset;
  logic [7:0] link_done;
  logic [31:0] link_rdata [8];

  mgmt_sync u_request (
    .clk   (clk_dec),
    .rst_n (rst_board_dec_n),
    .in    (request),
    .out   (request_seen)
  );

  mgmt_sync u_allow (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .in    (allow),
    .out   (enable)
  );

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      started <= 1'b0;
      reload  <= 1'b0;
    end else begin
      started <= 1'b1;
      reload  <= !started;
    end

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n)  answer <= 1'b0;
    else if (reload)       answer <= request_seen;
    else if (|link_done)   answer <= !answer;

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) response <= '0;
    else if (|link_done)  response <= link_rdata[active_link];

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      busy        <= 1'b0;
      active_link <= '0;
      link_req    <= '0;
      link_op     <= OP_COUNTER;
      link_offset <= '0;
    end else begin
      link_req <= '0;
      if (|link_done) begin
        busy <= 1'b0;
      end else if (started && !reload && !busy && request_seen != answer) begin
        busy                 <= 1'b1;
        active_link          <= link;
        link_op              <= op;
        link_offset          <= offset;
        link_req[link]       <= 1'b1;
      end
    end

  // EVENTS IN CLK_DEC
  logic        event_q;
  logic [31:0] in_code_q;
  logic [31:0] out_code_q;
  logic [7:0]  fill_q;
  logic [23:0] port_q;
  logic [6:0]  event_gap;          // clk_dec cycles since the last strobe, saturating
  logic        event_follows;      // this strobe is exactly one slot after the last
  logic [7:0]  loss_seen;
  logic [7:0]  loss_last;
  logic [7:0]  loss_pulse;

  // ev_* change only on clk_sym edges between clk_dec edges and are held
  // for two clk_sym cycles, so they are registered here directly.
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      event_q    <= 1'b0;
      in_code_q  <= '0;
      out_code_q <= '0;
      fill_q     <= '0;
      port_q     <= '0;
    end else begin
      event_q    <= ev_strobe;
      in_code_q  <= ev_in_code;
      out_code_q <= ev_out_code;
      fill_q     <= ev_out_fill;
      port_q     <= ev_out_port;
    end

  // Strobes of one running timer are exactly 64 cycles apart. Any other gap
  // means an acquisition, a clk_sym reset or a dropped strobe in between, and
  // the pair counters then drop the decision they hold.
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)           event_gap <= '1;
    else if (event_q)         event_gap <= 7'd1;
    else if (event_gap != '1) event_gap <= event_gap + 7'd1;

  assign event_follows = event_gap == 7'd64;

  always_ff @(posedge clk_sym or negedge rst_board_sym_n)
    if (!rst_board_sym_n) loss_toggle <= '0;
    else                  loss_toggle <= loss_toggle ^ rx_loss;

  mgmt_sync #(.WIDTH(8)) u_loss (
    .clk   (clk_dec),
    .rst_n (rst_board_dec_n),
    .in    (loss_toggle),
    .out   (loss_seen)
  );

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) loss_last <= '0;
    else                  loss_last <= loss_seen;

  assign loss_pulse = loss_seen ^ loss_last;

  mgmt_stretch #(.CYCLES(8)) u_uncorrectable (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .pulse (|(dec_cell_start & dec_out_valid & ~dec_fec_ok)),
    .level (uncorrectable)
  );

  // LINK UNITS
  for (genvar n = 0; n < 8; n++) begin : g_link
    mgmt_stats_link u_link (
      .clk_dec           (clk_dec),
      .rst_dec_n         (rst_dec_n),
      .rst_board_dec_n   (rst_board_dec_n),
      .enable            (enable),
      .cell_start        (dec_cell_start[n]),
      .fec_ok            (dec_fec_ok[n]),
      .hdr_ok            (dec_hdr_ok[n]),
      .nerr              (dec_nerr[4*n +: 4]),
      .viol              (dec_viol[7*n +: 7]),
      .comma_miss        (dec_comma_miss[n]),
      .drop              (dec_drop[n]),
      .out_valid         (dec_out_valid[n]),
      .out_index         (dec_out_index[6*n +: 6]),
      .out_data          (dec_out_data[16*n +: 16]),
      .out_error         (dec_out_error[16*n +: 16]),
      .slot_event        (event_q),
      .in_code           (in_code_q[4*n +: 4]),
      .out_code          (out_code_q[4*n +: 4]),
      .out_fill          (fill_q[n]),
      .out_port          (port_q[3*n +: 3]),
      .event_follows     (event_follows),
      .loss              (loss_pulse[n]),
      .host_req          (link_req[n]),
      .host_op           (link_op),
      .host_offset       (link_offset),
      .host_done         (link_done[n]),
      .host_rdata        (link_rdata[n]),
      .clk_mgmt          (clk_mgmt),
      .direct_counter_en (direct_counter_en[n]),
      .direct_capture_en (direct_capture_en[n]),
      .direct_meta_en    (direct_meta_en),
      .direct_offset     (offset),
      .direct_counter    (direct_counter[n]),
      .direct_capture    (direct_capture[n]),
      .direct_meta       (direct_meta[n]),
      .capture_count     (capture_count[n]),
      .board_clear       (stale[n])
    );
  end

endmodule
