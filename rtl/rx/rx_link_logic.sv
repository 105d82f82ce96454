// Receiver logic of one link between the IDDRX2F outputs and the word output.
module rx_link_logic #(
  parameter int TRAIN_SYMBOLS = 1024,
  parameter int TAP_STEP      = 1
) (
  input  logic        clk_link,
  input  logic        clk_sym,
  input  logic        rst_link_n,
  input  logic        rst_sym_n,
  input  logic        rst_board_link_n,    // board reset, synchronized to clk_link
  input  logic        rst_board_sym_n,     // board reset, synchronized to clk_sym
  input  logic [7:0]  iddr_data,           // clk_link, lane 0 Q3..Q0 in 3:0
  output logic [1:0]  delay_loadn,         // clk_link, to the DELAYF lines
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,
  input  logic        frame_loss_toggle,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic [1:0]  word_k,
  output logic [1:0]  word_viol,
  output logic [5:0]  word_index,
  output logic        framed,
  output logic        loss,
  output logic [15:0] status,
  input  logic [31:0] lane_config,         // the link's slice of the mode snapshot
  input  logic        lane_config_valid,
  input  logic        rx_test,             // from the core, receive test mode in force
  input  logic [1:0]  insert_echo,         // from the link's transmitter
  output logic [9:0]  loop_bits,           // lane 0 in 4:0, bit 0 earliest
  output logic        loop_valid,
  input  logic        query_take,          // pulse
  input  logic [3:0]  query_select,        // {lane, word}, steady until the reply is taken
  output logic [31:0] query_data           // valid two cycles after query_take
);

  localparam logic [1:0] RX_CHECK    = 2'd1;
  localparam logic [1:0] TX_LOOPBACK = 2'd2;

  // LOCAL CONFIG COPY
  // The transmit pattern, invert and insert toggles are read by the transmitter.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] config_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        config_valid;
  logic [1:0]  rx_mode;
  logic        suspend;
  logic        check_enable;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      config_q     <= '0;
      config_valid <= 1'b0;
    end else if (lane_config_valid) begin
      config_q     <= lane_config;
      config_valid <= 1'b1;
    end

  // Training also stops while the copy asks for a receive test mode, which
  // covers the cycles before the core's rx_test follows the request, also
  // after a reset.
  assign rx_mode      = rx_test ? config_q[1:0] : 2'd0;
  assign check_enable = rx_mode == RX_CHECK;
  assign suspend      = !config_valid || rx_test || config_q[1:0] != 2'd0 || config_q[5:4] == TX_LOOPBACK;

  // GEARBOX
  logic [9:0] ring_bits;
  logic       ring_valid;
  logic       ring_running;

  rx_ring gearbox (
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .write_data (iddr_data),
    .clk_sym    (clk_sym),
    .rst_sym_n  (rst_sym_n),
    .read_bits  (ring_bits),
    .read_valid (ring_valid),
    .running    (ring_running)
  );

  // TAP CONTROL
  logic        command_toggle;
  logic [13:0] command_taps;
  logic [1:0]  command_hold;
  logic [1:0]  command_train;
  logic        command_due;
  logic        done_toggle;
  logic [13:0] line_taps;

  rx_tap_control taps (
    .clk_link        (clk_link),
    .rst_board_n     (rst_board_link_n),
    .rst_link_n      (rst_link_n),
    .command_toggle  (command_toggle),
    .command_taps    (command_taps),
    .command_hold    (command_hold),
    .command_train   (command_train),
    .done_toggle     (done_toggle),
    .line_taps       (line_taps),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction)
  );

  // LANES
  logic       group_phase;
  logic       align_reset;
  logic       train_align_reset;
  logic       frame_align_reset;
  logic [1:0] lane_locked;
  logic [1:0] lane_valid;
  logic [15:0] lane_data;
  logic [1:0] lane_k;
  logic [1:0] lane_viol;
  logic [1:0] lane_comma;
  logic [1:0] lane_excess;
  logic [1:0] lane_toggling;
  logic [3:0] symbol_delay;
  logic       symbol_phase;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) group_phase <= 1'b0;
    else            group_phase <= ring_valid && !group_phase;

  // symbol slots follow the group phase through the four lane stages
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) symbol_delay <= '0;
    else            symbol_delay <= {symbol_delay[2:0], group_phase};

  assign symbol_phase = symbol_delay[3];
  assign align_reset  = train_align_reset || frame_align_reset;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    rx_lane lane_rx (
      .clk_sym      (clk_sym),
      .rst_sym_n    (rst_sym_n),
      .bits         (ring_bits[5 * lane +: 5]),
      .bits_valid   (ring_valid),
      .group_phase  (group_phase),
      .align_reset  (align_reset),
      .locked       (lane_locked[lane]),
      .symbol_valid (lane_valid[lane]),
      .symbol_data  (lane_data[8 * lane +: 8]),
      .symbol_k     (lane_k[lane]),
      .symbol_viol  (lane_viol[lane]),
      .symbol_comma (lane_comma[lane]),
      .excess_viol  (lane_excess[lane])
    );
  end

  // LINE ACTIVITY
  for (genvar lane = 0; lane < 2; lane++) begin : activity
    assign lane_toggling[lane] = ring_valid && |ring_bits[5 * lane +: 5] && !(&ring_bits[5 * lane +: 5]);
  end

  // TRAINING
  logic trained;
  logic training;
  logic retrain;

  logic        tap_settled;
  logic [13:0] tap_report;
  logic [13:0] eye_first;
  logic [13:0] eye_last;
  logic [13:0] eye_chosen;
  logic [1:0]  eye_valid;

  rx_train #(
    .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
    .TAP_STEP      (TAP_STEP)
  ) train (
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .rst_board_n       (rst_board_sym_n),
    .ring_running      (ring_running),
    .lane_locked       (lane_locked),
    .lane_symbol_valid (lane_valid),
    .lane_viol         (lane_viol),
    .lane_toggling     (lane_toggling),
    .retrain           (retrain),
    .framed            (framed),
    .suspend           (suspend),
    .host_taps         ({config_q[22:16], config_q[14:8]}),
    .tap_override      ({config_q[23], config_q[15]}),
    .trained           (trained),
    .training          (training),
    .align_reset       (train_align_reset),
    .command_toggle    (command_toggle),
    .command_taps      (command_taps),
    .command_hold      (command_hold),
    .command_train     (command_train),
    .command_due       (command_due),
    .done_toggle       (done_toggle),
    .line_taps         (line_taps),
    .tap_report        (tap_report),
    .tap_settled       (tap_settled),
    .eye_first         (eye_first),
    .eye_last          (eye_last),
    .eye_chosen        (eye_chosen),
    .eye_valid         (eye_valid)
  );

  // FRAMING
  rx_frame frame (
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .ring_running      (ring_running),
    .trained           (trained),
    .rx_test           (rx_test),
    .symbol_phase      (symbol_phase),
    .lane_locked       (lane_locked),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_k            (lane_k),
    .lane_viol         (lane_viol),
    .lane_comma        (lane_comma),
    .lane_excess       (lane_excess),
    .frame_loss_toggle (frame_loss_toggle),
    .align_reset       (frame_align_reset),
    .retrain           (retrain),
    .framed            (framed),
    .loss              (loss),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_k            (word_k),
    .word_viol         (word_viol),
    .word_index        (word_index)
  );

  assign status = {command_taps, training, framed};

  // LOOPBACK BITS
  // After the ring stops the echo waits for the first copy of the modes and
  // for the lines to settle at the taps it asks for, so that the far end
  // gets no bits sampled on the way back to a host tap.
  logic echo_ready;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)                                       echo_ready <= 1'b0;
    else if (!ring_running)                               echo_ready <= 1'b0;
    else if (config_valid && tap_settled && !command_due) echo_ready <= 1'b1;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      loop_bits  <= '0;
      loop_valid <= 1'b0;
    end else begin
      loop_bits  <= ring_bits;
      loop_valid <= ring_valid && echo_ready;
    end

  // CLEAR EVENTS
  // The first valid copy after a reset is the reference for the toggles. A
  // clear waits until the taps have settled, so that a tap write and a clear
  // in one host write count only at the new tap. The request is registered,
  // and a tap command that the same copy starts is pending by the time it is
  // looked at. The clear itself is registered too, as it fans out to every
  // count and state flop of its checker.
  logic       reference_taken;
  logic [1:0] clear_last;
  logic [1:0] clear_wanted;
  logic [1:0] clear_now;
  logic [1:0] clear_echo;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      reference_taken <= 1'b0;
      clear_last      <= '0;
      clear_wanted    <= '0;
      clear_now       <= '0;
      clear_echo      <= '0;
    end else begin
      clear_now <= 2'b00;
      if (config_valid) begin
        reference_taken <= 1'b1;
        clear_last      <= config_q[25:24];
        if (!reference_taken) begin
          clear_echo <= config_q[25:24];
        end else begin
          clear_wanted <= (clear_wanted & ~clear_now) | (config_q[25:24] ^ clear_last);
          if (tap_settled) clear_now <= clear_wanted & ~clear_now;
          for (int lane = 0; lane < 2; lane++)
            if (clear_now[lane]) clear_echo[lane] <= config_q[24 + lane];
        end
      end
    end

  // PRBS CHECKERS
  logic [1:0]  checker_locked;
  logic [31:0] error_count   [2];
  logic [1:0]  errors_full;
  logic [47:0] compared_bits [2];
  logic [15:0] lock_losses   [2];

  for (genvar lane = 0; lane < 2; lane++) begin : checkers
    rx_prbs_check prbs (
      .clk_sym       (clk_sym),
      .rst_sym_n     (rst_sym_n),
      .enable        (check_enable),
      .pattern       (config_q[2]),
      .invert        (config_q[3]),
      .clear         (clear_now[lane]),
      .bits          (ring_bits[5 * lane +: 5]),
      .bits_valid    (ring_valid),
      .locked        (checker_locked[lane]),
      .error_count   (error_count[lane]),
      .errors_full   (errors_full[lane]),
      .compared_bits (compared_bits[lane]),
      .lock_losses   (lock_losses[lane])
    );
  end

  // DIAGNOSTIC WORDS
  // Reading word 0 of a lane captures its counts, lock state and clear echo
  // for words 1 to 3. One lane is read at a time, so both lanes share the
  // capture, and word 0 of the other lane replaces it.
  logic [31:0] captured_errors;
  logic        captured_full;
  logic [47:0] captured_compared;
  logic [15:0] captured_losses;
  logic        captured_locked;
  logic        captured_echo;
  logic        query_lane;

  assign query_lane = query_select[3];

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      captured_errors   <= '0;
      captured_full     <= 1'b0;
      captured_compared <= '0;
      captured_losses   <= '0;
      captured_locked   <= 1'b0;
      captured_echo     <= 1'b0;
    end else if (query_take && query_select[2:0] == 3'd0) begin
      captured_errors   <= error_count[query_lane];
      captured_full     <= errors_full[query_lane];
      captured_compared <= compared_bits[query_lane];
      captured_losses   <= lock_losses[query_lane];
      captured_locked   <= checker_locked[query_lane];
      captured_echo     <= clear_echo[query_lane];
    end

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      query_data <= '0;
    end else begin
      case (query_select[2:0])
        3'd0: query_data <= captured_errors | {32{captured_full}};
        3'd1: query_data <= captured_compared[31:0];
        3'd2: query_data <= {16'd0, captured_compared[47:32]};
        3'd3: query_data <= {1'b0, captured_echo, captured_locked, insert_echo[query_lane], 12'd0,
                             captured_losses};
        3'd4: query_data <= {eye_valid[query_lane], 8'd0, eye_chosen[7 * query_lane +: 7],
                             1'b0, eye_last[7 * query_lane +: 7],
                             1'b0, eye_first[7 * query_lane +: 7]};
        3'd5: query_data <= {config_valid, 17'd0, suspend, config_q[5:4], rx_mode, tap_settled,
                             1'b0, tap_report[7 * query_lane +: 7]};
        default: query_data <= '0;
      endcase
    end

endmodule
