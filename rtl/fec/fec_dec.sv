// Cell FEC decoder and header check for one link.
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

  import fabric_pkg::*;

  // Cycles from the capture of cell word 63 to cell_start: 1 to the
  // syndromes, 41 in the key equation, 1 to load the search, 62 more scan
  // cycles, 4 search stages and 3 to read the buffers out.
  localparam int LATENCY = 112;

  localparam int GAP_LIMIT = 8;            // clk_dec cycles without a word inside a cell
  localparam int GAP_BITS  = $clog2(GAP_LIMIT);

  // INPUT STAGE, clk_sym
  // Common edges are at t = 20k ns and dec_phase is set in the clk_sym cycle
  // that starts there. The holding register loads at the end of that cycle,
  // at 20k + 10 ns, and is steady until 20k + 30 ns, so clk_dec samples it at
  // 20k + 20 ns with 10 ns of setup and 10 ns of hold. Words arrive at most
  // every other cycle in any phase, so two queue entries absorb the offset.
  logic [25:0] incoming;
  logic [25:0] queue [2];
  logic [1:0]  queue_count;
  logic        pop;
  logic        hold_valid;
  logic [25:0] hold_word;

  assign incoming = {in_viol, in_k, in_index, in_data};
  assign pop      = dec_phase && queue_count != 2'd0;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      queue_count <= 2'd0;
      hold_valid  <= 1'b0;
    end else begin
      if (dec_phase) hold_valid <= queue_count != 2'd0;
      if (in_valid && !pop && queue_count != 2'd2) queue_count <= queue_count + 2'd1;
      else if (!in_valid && pop)                   queue_count <= queue_count - 2'd1;
    end

  // A word that finds the queue full is lost, and the index jump drops its cell.
  always_ff @(posedge clk_sym) begin
    if (dec_phase) hold_word <= queue[0];
    if (pop) queue[0] <= queue[1];
    if (in_valid)
      case (queue_count - 2'(pop))
        2'd0:    queue[0] <= incoming;
        2'd1:    queue[1] <= incoming;
        default: ;
      endcase
  end

  // CAPTURE, clk_dec
  // While clk_dec is in reset dec_phase is set in every clk_sym cycle, so the
  // holding register can change on a common edge around the release. The
  // first three captures after release are ignored.
  logic        cap_valid;
  logic [25:0] cap_word;
  logic [1:0]  settle;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      cap_valid <= 1'b0;
      settle    <= 2'd0;
    end else begin
      cap_valid <= hold_valid && settle == 2'd3;
      if (settle != 2'd3) settle <= settle + 2'd1;
    end

  always_ff @(posedge clk_dec) cap_word <= hold_word;

  logic [15:0] cap_data;
  logic [5:0]  cap_index;
  logic [1:0]  cap_k;
  logic [1:0]  cap_viol;

  assign {cap_viol, cap_k, cap_index, cap_data} = cap_word;

  // CELL TRACKING
  logic       tracking;                   // the next index is known
  logic [5:0] expect_index;
  logic [GAP_BITS-1:0] gap;
  logic       accept;
  logic       out_of_order;
  logic       timeout;
  logic       drop_now;
  logic       last_word;

  assign accept       = cap_valid && (cap_index == 6'd0 || (tracking && cap_index == expect_index));
  assign out_of_order = cap_valid && tracking && cap_index != expect_index;
  assign timeout      = !cap_valid && tracking && gap == GAP_BITS'(GAP_LIMIT - 1);
  assign drop_now     = out_of_order || (timeout && expect_index != 6'd0);
  assign last_word    = accept && cap_index == 6'd63;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      tracking     <= 1'b0;
      expect_index <= 6'd0;
      gap          <= '0;
    end else begin
      if (cap_valid)     gap <= '0;
      else if (tracking) gap <= gap + 1'b1;
      if (accept) begin
        tracking     <= 1'b1;
        expect_index <= cap_index + 6'd1;
      end else if (out_of_order || timeout) begin
        tracking <= 1'b0;
      end
    end

  // CELL CONTEXT
  logic [2:0]  write_tag;
  logic [47:0] header_raw;                // bytes 0 to 5, byte 0 in 47:40
  logic        comma_miss;
  logic [6:0]  viol_count;
  logic [7:0]  viol_sum;

  assign viol_sum = {1'b0, viol_count} + 8'(cap_viol[0]) + 8'(cap_viol[1]);

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) write_tag <= 3'd0;
    else if (last_word) write_tag <= write_tag + 3'd1;

  always_ff @(posedge clk_dec)
    if (accept) begin
      if (cap_index == 6'd0) begin
        comma_miss <= !(cap_k == 2'b11 && cap_data == {K28_5, K28_5});
        viol_count <= 7'(cap_viol[0]) + 7'(cap_viol[1]);
      end else begin
        viol_count <= viol_sum[7] ? 7'd127 : viol_sum[6:0];
      end
      case (cap_index)
        6'd1: header_raw[47:32] <= {cap_data[7:0], cap_data[15:8]};
        6'd2: header_raw[31:16] <= {cap_data[7:0], cap_data[15:8]};
        6'd3: header_raw[15:0]  <= {cap_data[7:0], cap_data[15:8]};
        default: ;
      endcase
    end

  // Held from the cycle after word 63 until the next cell completes.
  logic        cell_done;
  logic [2:0]  done_tag;
  logic [47:0] done_header;
  logic        done_comma_miss;
  logic [6:0]  done_viol;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) cell_done <= 1'b0;
    else            cell_done <= last_word;

  always_ff @(posedge clk_dec)
    if (last_word) begin
      done_tag        <= write_tag;
      done_header     <= header_raw;
      done_comma_miss <= comma_miss;
      done_viol       <= viol_sum[7] ? 7'd127 : viol_sum[6:0];
    end

  // DELAY BUFFER
  logic [15:0] read_data;
  logic [8:0]  read_addr;

  fec_ram #(.ADDR_BITS(9), .DATA_BITS(16)) u_data_ram (
    .clk          (clk_dec),
    .write_enable (accept && cap_index != 6'd0),
    .write_addr   ({write_tag, cap_index - 6'd1}),
    .write_data   (cap_data),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // SYNDROMES
  logic [127:0] syndromes;

  fec_syndrome u_syndrome (
    .clk       (clk_dec),
    .clear     (accept && cap_index == 6'd0),
    .enable    (accept && cap_index != 6'd0),
    .last      (cap_index == 6'd63),
    .word      (cap_data),
    .syndromes (syndromes)
  );

  // KEY EQUATION
  logic        keyeq_done;
  logic [71:0] locator;
  logic [63:0] evaluator;
  logic [4:0]  length;

  fec_keyeq u_keyeq (
    .clk       (clk_dec),
    .rst_n     (rst_dec_n),
    .start     (cell_done),
    .syndromes (syndromes),
    .done      (keyeq_done),
    .locator   (locator),
    .evaluator (evaluator),
    .length    (length)
  );

  // CHIEN SEARCH AND FORNEY
  logic        error_valid;
  logic [5:0]  error_word;
  logic [15:0] error_value;
  logic [2:0]  error_tag;
  logic [6:0]  roots;
  logic [63:0] search_context;
  logic [2:0]  sum_tag;
  logic [47:0] sum_header;
  logic        sum_comma_miss;
  logic [6:0]  sum_viol;
  logic [4:0]  sum_length;

  fec_chien #(.CONTEXT_BITS(64)) u_chien (
    .clk         (clk_dec),
    .rst_n       (rst_dec_n),
    .start       (keyeq_done),
    .locator     (locator),
    .evaluator   (evaluator),
    .tag         (done_tag),
    .context_in  ({length, done_tag, done_header, done_comma_miss, done_viol}),
    .context_out (search_context),
    .error_valid (error_valid),
    .error_word  (error_word),
    .error_value (error_value),
    .error_tag   (error_tag),
    .roots       (roots)
  );

  assign {sum_length, sum_tag, sum_header, sum_comma_miss, sum_viol} = search_context;

  logic [15:0] read_error;

  fec_ram #(.ADDR_BITS(9), .DATA_BITS(16)) u_error_ram (
    .clk          (clk_dec),
    .write_enable (error_valid),
    .write_addr   ({error_tag, error_word}),
    .write_data   (error_value),
    .read_addr    (read_addr),
    .read_data    (read_error)
  );

  // Header words 2, 1 and 0 are the last three out of the search.
  logic [47:0] header_error;

  always_ff @(posedge clk_dec)
    if (error_valid)
      case (error_word)
        6'd0: header_error[47:32] <= {error_value[7:0], error_value[15:8]};
        6'd1: header_error[31:16] <= {error_value[7:0], error_value[15:8]};
        6'd2: header_error[15:0]  <= {error_value[7:0], error_value[15:8]};
        default: ;
      endcase

  // SUMMARY
  // A cell is corrected only when the number of distinct roots among the 126
  // positions equals the LFSR length. Counting against the length rather than
  // the polynomial degree also rejects a locator whose top coefficient
  // cancelled, which would otherwise pass as a short error pattern.
  logic        read_start;
  logic        fec_ok;
  logic        summary_fec_ok;
  logic [47:0] summary_header;
  logic [3:0]  summary_nerr;
  logic        header_good;

  assign fec_ok = sum_length <= 5'd8 && roots == 7'(sum_length);

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) read_start <= 1'b0;
    else            read_start <= error_valid && error_word == 6'd0;

  always_ff @(posedge clk_dec)
    if (read_start) begin
      summary_fec_ok <= fec_ok;
      summary_header <= sum_header ^ (fec_ok ? header_error : 48'h0);
      summary_nerr   <= fec_ok ? sum_length[3:0] : 4'd0;
    end

  function automatic logic [7:0] crc8(input logic [39:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 39; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[i]) ? CRC8_POLY : 8'h00);
    return crc ^ CRC8_XOROUT;
  endfunction

  assign header_good = crc8(summary_header[47:8]) == summary_header[7:0]
                    && summary_header[27:24] >= TYPE_DATA
                    && summary_header[27:24] <= TYPE_IDLE_UNSYNC;

  // READ-OUT
  logic       read_active;
  logic [5:0] read_word;
  logic [2:0] read_tag;
  logic       read_valid;
  logic [5:0] read_index;

  assign read_addr = {read_active ? read_tag : sum_tag, read_word};

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      read_active <= 1'b0;
      read_word   <= 6'd0;
      read_valid  <= 1'b0;
    end else begin
      read_valid <= read_start || read_active;
      if (read_start) begin
        read_active <= 1'b1;
        read_word   <= 6'd1;
      end else if (read_active) begin
        read_word <= read_word + 6'd1;
        if (read_word == 6'd62) begin
          read_active <= 1'b0;
          read_word   <= 6'd0;
        end
      end
    end

  always_ff @(posedge clk_dec) begin
    if (read_start) read_tag <= sum_tag;
    read_index <= read_word;
  end

  // OUTPUTS
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      out_valid       <= 1'b0;
      cell_start      <= 1'b0;
      cell_fec_ok     <= 1'b0;
      cell_hdr_ok     <= 1'b0;
      cell_nerr       <= 4'd0;
      cell_hdr        <= 40'h0;
      cell_comma_miss <= 1'b0;
      cell_viol       <= 7'd0;
    end else begin
      out_valid  <= read_valid;
      cell_start <= read_valid && read_index == 6'd0;
      if (read_valid && read_index == 6'd0) begin
        cell_fec_ok     <= summary_fec_ok;
        cell_hdr_ok     <= summary_fec_ok && header_good;
        cell_nerr       <= summary_nerr;
        cell_hdr        <= summary_header[47:8];
        cell_comma_miss <= sum_comma_miss;
        cell_viol       <= sum_viol;
      end
    end

  always_ff @(posedge clk_dec)
    if (read_valid) begin
      out_index <= read_index;
      out_error <= summary_fec_ok ? read_error : 16'h0;
      out_data  <= read_data ^ (summary_fec_ok ? read_error : 16'h0);
    end else begin
      out_index <= 6'd0;
      out_error <= 16'h0;
      out_data  <= 16'h0;
    end

  // DROPPED CELLS
  // The drop pulse is delayed like a completed cell, so both reach the comma
  // rule in the order the cells arrived.
  logic [LATENCY-1:0] drop_delay;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) drop_delay <= '0;
    else            drop_delay <= {drop_delay[LATENCY-2:0], drop_now};

  assign cell_drop = drop_delay[LATENCY-1];

  // COMMA RULE
  // The toggle is never reset, so a decoder reset cannot look like an event
  // to the receiver.
  logic bad_cell;
  logic previous_bad;

  assign bad_cell = cell_drop || (cell_start && cell_comma_miss && !cell_fec_ok);

  initial frame_loss_toggle = 1'b0;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) previous_bad <= 1'b0;
    else if (cell_start || cell_drop) previous_bad <= bad_cell && !previous_bad;

  always_ff @(posedge clk_dec)
    if (bad_cell && previous_bad) frame_loss_toggle <= !frame_loss_toggle;

endmodule
