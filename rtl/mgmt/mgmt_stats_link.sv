// Counters and errored-cell capture of one link.
module mgmt_stats_link
  import mgmt_pkg::*;
(
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        rst_board_dec_n,
  input  logic        enable,             // RAM writes allowed
  input  logic        cell_start,
  input  logic        fec_ok,
  input  logic        hdr_ok,
  input  logic [3:0]  nerr,
  input  logic [6:0]  viol,
  input  logic        comma_miss,
  input  logic        drop,
  input  logic        out_valid,
  input  logic [5:0]  out_index,
  input  logic [15:0] out_data,
  input  logic [15:0] out_error,
  input  logic        slot_event,         // registered in clk_dec
  input  logic [3:0]  in_code,
  input  logic [3:0]  out_code,
  input  logic        out_fill,
  input  logic [2:0]  out_port,
  input  logic        event_follows,      // this event is exactly one slot after the last
  input  logic        loss,               // clk_dec pulse
  input  logic        host_req,
  input  logic [2:0]  host_op,
  input  logic [9:0]  host_offset,
  output logic        host_done,
  output logic [31:0] host_rdata,
  input  logic        clk_mgmt,
  input  logic        direct_counter_en,
  input  logic        direct_capture_en,
  input  logic        direct_meta_en,     // clk_mgmt, steady while a host request runs here
  input  logic [9:0]  direct_offset,
  output logic [31:0] direct_counter,
  output logic [31:0] direct_capture,
  output logic [31:0] direct_meta,
  output logic [15:0] capture_count,
  output logic        board_clear         // counters still hold values from before the board reset
);

  // DECODER INPUT REGISTERS
  logic        start_q;
  logic        fec_ok_q;
  logic        hdr_ok_q;
  logic [3:0]  nerr_q;
  logic [6:0]  viol_q;
  logic        comma_q;
  logic        drop_q;
  logic        valid_q;
  logic [5:0]  index_q;
  logic [15:0] raw_q;
  logic [15:0] error_q;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      start_q  <= 1'b0;
      fec_ok_q <= 1'b0;
      hdr_ok_q <= 1'b0;
      nerr_q   <= '0;
      viol_q   <= '0;
      comma_q  <= 1'b0;
      drop_q   <= 1'b0;
      valid_q  <= 1'b0;
      index_q  <= '0;
      raw_q    <= '0;
      error_q  <= '0;
    end else begin
      start_q  <= cell_start && out_valid;
      fec_ok_q <= fec_ok;
      hdr_ok_q <= hdr_ok;
      nerr_q   <= nerr;
      viol_q   <= viol;
      comma_q  <= comma_miss;
      drop_q   <= drop;
      valid_q  <= out_valid;
      index_q  <= out_index;
      raw_q    <= out_data ^ out_error;
      error_q  <= out_error;
    end

  // INCREMENTS
  logic [8:0] increment [COUNTERS];

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) increment[k] = '0;
    if (start_q) begin
      increment[0] = 9'd1;
      increment[1] = {8'd0, fec_ok_q && nerr_q != 0};
      increment[2] = {8'd0, !fec_ok_q};
      increment[3] = fec_ok_q ? {5'd0, nerr_q} : 9'd0;
      increment[4] = {8'd0, fec_ok_q && !hdr_ok_q};
      increment[5] = {2'd0, viol_q};
    end
    increment[6] = {8'd0, drop_q};
    increment[7] = {8'd0, loss};
    if (slot_event) begin
      for (int code = 1; code < 8; code++)
        increment[7 + code] = {8'd0, in_code == 4'(code)};
      increment[15] = {8'd0, out_code == 4'd0};
      increment[16] = {8'd0, out_code >= 4'd1 && out_code <= 4'd8};  // code 9 sent nothing
      increment[17] = {8'd0, out_fill};
      increment[18] = {8'd0, out_code == 4'd2};
    end
  end

  // UPDATE SCHEDULE
  // Every 64 cycles (one slot) the sweep reads and writes back counters
  // 0 to 18, one per two-cycle step. Step 19 updates one pair counter,
  // steps 20 to 23 serve host reads and steps 24 to 31 zero the pair
  // counters after a pair clear. Step 24 of a sweep that zeroes nothing
  // may also update a pair counter once after a clk_dec reset.
  localparam logic [4:0] PAIR_STEP  = 5'(COUNTERS);
  localparam logic [4:0] HOST_FIRST = 5'd20;
  localparam logic [4:0] HOST_LAST  = 5'd23;
  localparam logic [4:0] ZERO_FIRST = 5'd24;

  logic [5:0]  phase;
  logic [4:0]  step;
  logic        reading;
  logic        writing;
  logic [8:0]  pending [COUNTERS];
  logic [8:0]  taken;
  logic        update_q;
  logic [5:0]  update_addr;
  logic [8:0]  update_amount;
  logic        update_clear;
  logic        clearing;
  logic        clear_wait;
  logic        clear_for_host;
  logic        board_sweep;              // this sweep runs the board reset's clears
  logic        counter_wait;
  logic [5:0]  counter_index;
  logic        counter_fetch;
  logic        host_read;

  assign step    = phase[5:1];
  assign reading = enable && !phase[0];
  assign writing = enable && phase[0];
  assign taken   = (step < 5'(COUNTERS)) ? pending[step] : 9'd0;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      phase <= '0;
      for (int k = 0; k < COUNTERS; k++) pending[k] <= '0;
    end else begin
      if (enable) phase <= phase + 1'b1;
      for (int k = 0; k < COUNTERS; k++) begin
        if (reading && step == 5'(k)) pending[k] <= increment[k] & pending_mask(k);
        else                          pending[k] <= (pending[k] + increment[k]) & pending_mask(k);
      end
    end


`ifndef SYNTHESIS
  always @(posedge clk_dec)
    for (int k = 0; k < COUNTERS; k++)
      if ({1'b0, pending[k]} + {1'b0, increment[k]} > {1'b0, pending_mask(k)})
        $display("%t PENDING OVERFLOW %m counter %0d", $realtime, k);
`endif

  // PAIR DECISIONS
  // A slot's decision is counted at the next strobe, with the fill flag of
  // the cell that it sent. Only codes 0, 4, 6 and 7 count, and a code 0
  // cell counts as a discard when it was cut.
  logic       held_valid;
  logic       held_data;
  logic [2:0] held_port;
  logic       pair_update;
  logic       pair_take;                 // read cycle of step 19
  logic       late_take;                 // read cycle of step 24, entry held back by step 19
  logic       entry_take;
  logic       pair_read;
  logic       pair_pending;
  logic       pair_kind;                 // 0 cells, 1 discards
  logic [2:0] pair_input;
  logic [5:0] pair_word;
  logic       pair_flight;               // read by a pair step, not yet written
  logic [3:0] flight_index;
  logic       pair_late;
  logic [5:0] read_word;
  logic       pair_write;
  logic       pair_zeroing;
  logic       pair_clear_wait;
  logic       pair_clear_for_host;
  logic       pair_written;
  logic [3:0] written_index;             // kind and input written in step 19
  logic [5:0] zero_word;
  logic       zero_write;

  // Code 8 on the next strobe also drops the decision, because only a
  // clk_sym reset or a drop can follow a usable slot with an unusable one.
  assign pair_update = slot_event && event_follows && held_valid && out_code != 4'd8;
  assign pair_word   = PAIR_BASE | {2'd0, pair_kind, pair_input};

  // Step 19 first repeats a write that a clk_dec reset cut off, and the
  // entry then waits for step 24 of the same sweep.
  assign pair_take  = reading && step == PAIR_STEP;
  assign late_take  = reading && step == ZERO_FIRST && pair_late;
  assign entry_take = pair_pending && ((pair_take && !pair_flight) || late_take);
  assign pair_read  = entry_take || (pair_take && pair_flight);
  assign read_word  = (pair_take && pair_flight) ? (PAIR_BASE | {2'd0, flight_index}) : pair_word;
  assign pair_write = writing && update_q && (step == PAIR_STEP || step == ZERO_FIRST);

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      held_valid <= 1'b0;
      held_data  <= 1'b0;
      held_port  <= '0;
    end else if (slot_event) begin
      held_valid <= out_code == 4'd0 || out_code == 4'd4 || out_code == 4'd6 || out_code == 4'd7;
      held_data  <= out_code == 4'd0;
      held_port  <= out_port;
    end

  // PAIR ENTRY
  // The entry and the update in flight are kept through a clk_dec reset and
  // written by the first sweep after it. Both are written before the second
  // strobe after the release, the first that can complete a new update.
  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) begin
      pair_pending <= 1'b0;
      pair_kind    <= 1'b0;
      pair_input   <= '0;
    end else if (pair_update) begin
      pair_pending <= 1'b1;
      pair_kind    <= !held_data || out_fill;
      pair_input   <= held_port;
    end else if (entry_take) begin
      pair_pending <= 1'b0;
    end

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) begin
      pair_flight  <= 1'b0;
      flight_index <= '0;
    end else if (entry_take) begin
      pair_flight  <= 1'b1;
      flight_index <= pair_word[3:0];
    end else if (pair_write) begin
      pair_flight  <= 1'b0;
    end

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)                                                   pair_late <= 1'b0;
    else if (pair_take && pair_flight && pair_pending && !pair_zeroing) pair_late <= 1'b1;
    else if (late_take)                                               pair_late <= 1'b0;

`ifndef SYNTHESIS
  always @(posedge clk_dec)
    if (pair_update && pair_pending && !entry_take)
      $display("FAIL: %t %m pair update while input %0d kind %0d is still pending",
               $realtime, pair_input, pair_kind);
`endif

  // counter RAM, bits 15:0 in one DP16KD and 31:16 in the other
  logic        counter_en;
  logic        counter_we;
  logic [5:0]  counter_addr;
  logic [31:0] counter_din;
  logic [31:0] counter_dout;

  // A pair word is not read in a zeroing sweep, whose zeros come after the
  // host steps. The read waits for the next sweep instead. The zeros come
  // from the adder, which update_clear holds at 0 + 0 from the last host
  // step on.
  assign host_read  = reading && step >= HOST_FIRST && step <= HOST_LAST && counter_wait
                      && !(counter_index[5] && pair_zeroing);
  assign zero_word  = PAIR_BASE | {2'd0, step[2:0], phase[0]};
  assign zero_write = enable && pair_zeroing && step >= ZERO_FIRST
                      && !(pair_written && zero_word[3:0] == written_index);

  always_comb begin
    counter_en   = 1'b0;
    counter_we   = 1'b0;
    counter_addr = {1'b0, step};
    counter_din  = (update_clear ? 32'd0 : counter_dout) + {23'd0, update_amount};
    if (reading && step < 5'(COUNTERS)) begin
      counter_en = 1'b1;
    end else if (pair_read) begin
      counter_en   = 1'b1;
      counter_addr = read_word;
    end else if (host_read) begin
      counter_en   = 1'b1;
      counter_addr = counter_index;
    end else if (writing && update_q) begin
      counter_en   = 1'b1;
      counter_we   = 1'b1;
      counter_addr = update_addr;
    end else if (zero_write) begin
      counter_en   = 1'b1;
      counter_we   = 1'b1;
      counter_addr = zero_word;
    end
  end

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      update_q      <= 1'b0;
      update_addr   <= '0;
      update_amount <= '0;
      update_clear  <= 1'b0;
      counter_fetch <= 1'b0;
      pair_written  <= 1'b0;
      written_index <= '0;
    end else begin
      update_q      <= reading && (step < 5'(COUNTERS) || pair_read);
      update_addr   <= counter_addr;
      update_amount <= pair_read ? 9'd1 : taken;
      update_clear  <= (step == PAIR_STEP) ? pair_zeroing : (clearing || (step >= HOST_LAST && !late_take));
      counter_fetch <= host_read;
      if (pair_take) begin
        pair_written  <= pair_read;
        written_index <= read_word[3:0];
      end
    end

  mgmt_stats_ram #(.ADDR_BITS(6)) u_counter_low (
    .clk_a  (clk_dec),
    .en_a   (counter_en),
    .we_a   (counter_we),
    .addr_a (counter_addr),
    .din_a  (counter_din[15:0]),
    .dout_a (counter_dout[15:0]),
    .clk_b  (clk_mgmt),
    .en_b   (direct_counter_en),
    .addr_b (direct_offset[5:0]),
    .dout_b (direct_counter[15:0])
  );

  mgmt_stats_ram #(.ADDR_BITS(6)) u_counter_high (
    .clk_a  (clk_dec),
    .en_a   (counter_en),
    .we_a   (counter_we),
    .addr_a (counter_addr),
    .din_a  (counter_din[31:16]),
    .dout_a (counter_dout[31:16]),
    .clk_b  (clk_mgmt),
    .en_b   (direct_counter_en),
    .addr_b (direct_offset[5:0]),
    .dout_b (direct_counter[31:16])
  );

  // CLEAR
  // A clear runs for one whole sweep from step 0. Each counter restarts at
  // the increments taken at its own step. After a board reset the next
  // sweep clears too, and the board clear stays pending until a whole such
  // sweep has run, so a clk_dec reset in the middle repeats it.
  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n)                             board_clear <= 1'b1;
    else if (enable && phase == 6'd63 && board_sweep) board_clear <= 1'b0;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)                  board_sweep <= 1'b0;
    else if (enable && phase == 6'd63) board_sweep <= board_clear && !board_sweep;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      clearing       <= 1'b0;
      clear_for_host <= 1'b0;
    end else if (enable && phase == 6'd63) begin
      clearing       <= clear_wait || (board_clear && !board_sweep);
      clear_for_host <= clear_wait;
    end else if (writing && step == 5'(COUNTERS - 1)) begin
      clearing       <= 1'b0;
      clear_for_host <= 1'b0;
    end

  // A pair clear zeroes the 16 pair words in steps 24 to 31 and leaves the
  // word that step 19 of the same sweep wrote, which then holds 0 + 1.
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      pair_zeroing        <= 1'b0;
      pair_clear_for_host <= 1'b0;
    end else if (enable && phase == 6'd63) begin
      pair_zeroing        <= pair_clear_wait || (board_clear && !board_sweep);
      pair_clear_for_host <= pair_clear_wait;
    end

  // ERRORED-CELL CAPTURE
  // A capture takes entry count mod 16. The metadata word is written after
  // the last codeword word, so an entry whose metadata holds its own
  // sequence number is complete. The RAMs keep their contents through a
  // board reset, so an entry not written since then reads a sequence number
  // whose low four bits differ from the entry, which no capture can carry.
  logic        capturing;
  logic        begin_capture;
  logic        capture_write;
  logic [3:0]  capture_entry;
  logic [3:0]  write_entry;
  logic [15:0] capture_info;
  logic        meta_we;
  logic [31:0] meta [16];
  logic [15:0] meta_written;            // entry written since the board reset
  logic [3:0]  meta_entry;
  logic [31:0] meta_word;
  logic        ring_wait;
  logic [9:0]  ring_offset;
  logic        ring_fetch;
  logic        capture_en;
  logic [9:0]  capture_addr;
  logic [31:0] capture_dout;            // error pattern in 31:16

  assign begin_capture = enable && valid_q && start_q && (!fec_ok_q || nerr_q != 0);
  assign capture_write = begin_capture || (enable && capturing && valid_q);
  assign write_entry   = begin_capture ? capture_count[3:0] : capture_entry;
  assign meta_we       = capture_write && index_q == 6'd62;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      capturing     <= 1'b0;
      capture_entry <= '0;
      capture_info  <= '0;
    end else if (begin_capture) begin
      capturing     <= index_q != 6'd62;
      capture_entry <= capture_count[3:0];
      capture_info  <= {2'b00, viol_q, comma_q, hdr_ok_q, fec_ok_q, nerr_q};
    end else if (!valid_q || index_q == 6'd62) begin
      capturing <= 1'b0;
    end

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n)  capture_count <= '0;
    else if (begin_capture) capture_count <= capture_count + 1'b1;

  // sequence number of an entry is the count at its start
  always_ff @(posedge clk_dec)
    if (meta_we)
      meta[write_entry] <= begin_capture
                         ? {2'b00, viol_q, comma_q, hdr_ok_q, fec_ok_q, nerr_q, capture_count}
                         : {capture_info, capture_count - 1'b1};

  always_ff @(posedge clk_dec or negedge rst_board_dec_n)
    if (!rst_board_dec_n) meta_written <= '0;
    else if (meta_we)     meta_written[write_entry] <= 1'b1;

  // metadata read port, host request or clk_mgmt direct read
  assign meta_entry  = direct_meta_en ? direct_offset[9:6] : host_offset[9:6];
  assign meta_word   = meta_written[meta_entry] ? meta[meta_entry] : {16'd0, 12'hFFF, ~meta_entry};
  assign direct_meta = meta_word;

  always_comb begin
    capture_en   = capture_write;
    capture_addr = {write_entry, index_q};
    if (!capture_write && enable && ring_wait) begin
      capture_en   = 1'b1;
      capture_addr = ring_offset;
    end
  end

  mgmt_stats_ram #(.ADDR_BITS(10)) u_capture_raw (
    .clk_a  (clk_dec),
    .en_a   (capture_en),
    .we_a   (capture_write),
    .addr_a (capture_addr),
    .din_a  (raw_q),
    .dout_a (capture_dout[15:0]),
    .clk_b  (clk_mgmt),
    .en_b   (direct_capture_en),
    .addr_b (direct_offset),
    .dout_b (direct_capture[15:0])
  );

  mgmt_stats_ram #(.ADDR_BITS(10)) u_capture_error (
    .clk_a  (clk_dec),
    .en_a   (capture_en),
    .we_a   (capture_write),
    .addr_a (capture_addr),
    .din_a  (error_q),
    .dout_a (capture_dout[31:16]),
    .clk_b  (clk_mgmt),
    .en_b   (direct_capture_en),
    .addr_b (direct_offset),
    .dout_b (direct_capture[31:16])
  );

  // HOST REQUESTS
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      counter_wait    <= 1'b0;
      counter_index   <= '0;
      clear_wait      <= 1'b0;
      pair_clear_wait <= 1'b0;
      ring_wait       <= 1'b0;
      ring_offset     <= '0;
      ring_fetch      <= 1'b0;
      host_done       <= 1'b0;
      host_rdata      <= '0;
    end else begin
      host_done  <= 1'b0;
      ring_fetch <= !capture_write && enable && ring_wait;

      if (host_req) begin
        case (host_op)
          OP_COUNTER: begin
            counter_wait  <= 1'b1;
            counter_index <= host_offset[5:0];
          end
          OP_CLEAR:      clear_wait      <= 1'b1;
          OP_PAIR_CLEAR: pair_clear_wait <= 1'b1;
          OP_RING: begin
            ring_wait   <= 1'b1;
            ring_offset <= host_offset;
          end
          OP_META: begin
            host_done  <= 1'b1;
            host_rdata <= meta_word;
          end
          default: begin
            host_done  <= 1'b1;
            host_rdata <= {16'd0, capture_count};
          end
        endcase
      end

      if (host_read) counter_wait <= 1'b0;
      if (counter_fetch) begin
        host_done  <= 1'b1;
        host_rdata <= board_clear ? '0 : counter_dout;
      end

      if (enable && phase == 6'd63 && clear_wait) clear_wait <= 1'b0;
      if (writing && step == 5'(COUNTERS - 1) && clear_for_host) begin
        host_done  <= 1'b1;
        host_rdata <= '0;
      end

      if (enable && phase == 6'd63 && pair_clear_wait) pair_clear_wait <= 1'b0;
      if (writing && step == 5'd31 && pair_clear_for_host) begin
        host_done  <= 1'b1;
        host_rdata <= '0;
      end

      if (!capture_write && enable && ring_wait) ring_wait <= 1'b0;
      if (ring_fetch) begin
        host_done  <= 1'b1;
        host_rdata <= capture_dout;
      end
    end

endmodule
