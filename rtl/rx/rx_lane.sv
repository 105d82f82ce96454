// Comma search, word alignment, 8b/10b decode and violation window of one lane.
module rx_lane (
  input  logic       clk_sym,
  input  logic       rst_sym_n,
  input  logic [4:0] bits,            // five bits per cycle, bit 0 earliest
  input  logic       bits_valid,
  input  logic       group_phase,     // high in the cycle that closes a group
  input  logic       align_reset,     // forget the word boundary
  output logic       locked,
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_k,
  output logic       symbol_viol,     // code violation or disparity error
  output logic       symbol_comma,
  output logic       excess_viol      // more than 34 violations in the last 64 symbols
);

  localparam logic [9:0] COMMA_NEG = 10'h17C;   // K28.5 sent at negative disparity
  localparam logic [9:0] COMMA_POS = 10'h283;
  localparam int         WINDOW    = 64;
  localparam int         LIMIT     = 34;

  // BIT WINDOW
  // Bit 0 is the oldest. A group at offset o is window[o +: 10], and two
  // cycles later the same offset holds the next group.
  logic [19:0] window;
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)      window <= '0;
    else if (bits_valid) window <= {bits, window[19:5]};

  // A word-boundary reset or a stopped ring empties the comma search and
  // every decode stage, so that no group from before can reach the output
  // or meet the new lock's disparity seed.
  logic flush;
  assign flush = align_reset || !bits_valid;

  // COMMA SEARCH
  logic [9:0] hit;
  logic [9:0] hit_negative;
  always_comb
    for (int o = 0; o < 10; o++) begin
      hit_negative[o] = (window[o +: 10] == COMMA_NEG);
      hit[o]          = hit_negative[o] || (window[o +: 10] == COMMA_POS);
    end

  logic [9:0] hit_q;
  logic [9:0] hit_negative_q;
  logic       hit_any;
  logic [3:0] hit_offset;
  logic       hit_after_rd;     // disparity after the comma that was hit

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      hit_q          <= '0;
      hit_negative_q <= '0;
    end else if (flush) begin
      hit_q          <= '0;
      hit_negative_q <= '0;
    end else if (group_phase) begin
      hit_q          <= hit;
      hit_negative_q <= hit_negative;
    end

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      hit_any      <= 1'b0;
      hit_offset   <= '0;
      hit_after_rd <= 1'b0;
    end else if (flush) begin
      hit_any      <= 1'b0;
      hit_offset   <= '0;
      hit_after_rd <= 1'b0;
    end else if (!group_phase) begin
      hit_any      <= |hit_q;
      hit_offset   <= '0;
      hit_after_rd <= 1'b0;
      for (int o = 9; o >= 0; o--)
        if (hit_q[o]) begin
          hit_offset   <= 4'(o);
          hit_after_rd <= hit_negative_q[o];
        end
    end

  // WORD ALIGNMENT
  // The lock takes effect one group after the comma, so the first decoded
  // group is the one that follows it and its disparity is known from the
  // comma's form.
  logic [3:0] offset;
  logic [4:0] select;
  logic       lock_now;
  logic [9:0] group;
  logic       group_valid;
  logic       rd;

  assign lock_now = group_phase && !locked && hit_any && !flush;
  assign select   = {1'b0, lock_now ? hit_offset : offset};

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      locked      <= 1'b0;
      offset      <= '0;
      group       <= '0;
      group_valid <= 1'b0;
    end else begin
      group_valid <= 1'b0;
      if (flush) begin
        locked <= 1'b0;
      end else if (group_phase && (locked || lock_now)) begin
        group       <= window[select +: 10];
        group_valid <= 1'b1;
        if (lock_now) begin
          locked <= 1'b1;
          offset <= hit_offset;
        end
      end
    end

  // DECODE
  // The decoder registers its table lookup, and its result is registered
  // again before the disparity check, which keeps the running-disparity loop
  // down to a few gates.
  logic [7:0] decoded;
  logic       decoded_k;
  logic       valid_neg, valid_pos;
  logic       heavy, light;
  logic       table_valid;
  logic       stage_valid;
  logic [7:0] stage_data;
  logic       stage_k;
  logic       stage_neg, stage_pos;
  logic       stage_heavy, stage_light;

  rx_decode_8b10b decoder (
    .clk       (clk_sym),
    .code      (group),
    .data      (decoded),
    .k         (decoded_k),
    .valid_neg (valid_neg),
    .valid_pos (valid_pos),
    .heavy     (heavy),
    .light     (light)
  );

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      table_valid <= 1'b0;
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_k     <= 1'b0;
      stage_neg   <= 1'b0;
      stage_pos   <= 1'b0;
      stage_heavy <= 1'b0;
      stage_light <= 1'b0;
    end else begin
      table_valid <= group_valid && !flush;
      stage_valid <= table_valid && !flush;
      stage_data  <= decoded;
      stage_k     <= decoded_k;
      stage_neg   <= valid_neg;
      stage_pos   <= valid_pos;
      stage_heavy <= heavy;
      stage_light <= light;
    end

  logic code_error;
  logic disparity_error;
  logic rd_out;

  rx_disparity disparity (
    .rd_in           (rd),
    .valid_neg       (stage_neg),
    .valid_pos       (stage_pos),
    .heavy           (stage_heavy),
    .light           (stage_light),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .rd_out          (rd_out)
  );

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)       rd <= 1'b0;
    else if (lock_now)    rd <= hit_after_rd;
    else if (stage_valid) rd <= rd_out;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      symbol_valid <= 1'b0;
      symbol_data  <= '0;
      symbol_k     <= 1'b0;
      symbol_viol  <= 1'b0;
      symbol_comma <= 1'b0;
    end else begin
      symbol_valid <= stage_valid && !flush;
      if (stage_valid) begin
        symbol_data  <= stage_data;
        symbol_k     <= stage_k;
        symbol_viol  <= code_error || disparity_error;
        symbol_comma <= stage_k && stage_data == 8'hBC && !code_error && !disparity_error;
      end
    end

  // VIOLATION WINDOW
  logic [WINDOW-1:0] history;
  logic [6:0]        count;
  logic [6:0]        count_next;

  assign count_next = count + 7'(symbol_viol) - 7'(history[WINDOW-1]);

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      history     <= '0;
      count       <= '0;
      excess_viol <= 1'b0;
    end else if (flush || !locked) begin
      history     <= '0;
      count       <= '0;
      excess_viol <= 1'b0;
    end else if (symbol_valid) begin
      history     <= {history[WINDOW-2:0], symbol_viol};
      count       <= count_next;
      excess_viol <= count_next > 7'(LIMIT);
    end

endmodule
