// PRBS-7 and PRBS-31 checker of one receive lane with its error, bit and lock-loss counts.
module rx_prbs_check (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        enable,            // receive mode in force is PRBS check
  input  logic        pattern,           // 0 PRBS-7, 1 PRBS-31
  input  logic        invert,
  input  logic        clear,             // pulse, zero the counts and seek again
  input  logic [4:0]  bits,              // ring bits, bit 0 earliest
  input  logic        bits_valid,
  output logic        locked,
  output logic [31:0] error_count,       // stops after a carry out, see errors_full
  output logic        errors_full,       // the error count has passed all ones
  output logic [47:0] compared_bits,     // saturating
  output logic [15:0] lock_losses        // saturating
);

  localparam int LOCK_RUN    = 16;   // clean cycles in a row to lock
  localparam int LOSS_CYCLES = 8;    // errored cycles in one window to lose the lock

  // PREDICTION
  // history[0] is the newest bit. Both feedback taps lie at least five bits
  // back, so all five bits of a cycle are predicted from the history alone.
  logic [30:0] history;
  logic [4:0]  received;
  logic [4:0]  predicted;
  logic [4:0]  mismatch;
  logic [2:0]  fill;                 // cycles of history since the search began
  logic        history_full;
  logic        history_live;
  logic        clean;

  assign received = bits ^ {5{invert}};

  always_comb
    for (int k = 0; k < 5; k++)
      predicted[k] = pattern ? history[30 - k] ^ history[27 - k]
                             : history[6 - k] ^ history[5 - k];

  assign mismatch     = received ^ predicted;
  assign history_full = pattern ? fill == 3'd7 : fill >= 3'd2;

  // An all-zero history is the LFSR's stuck state, which a dead line at
  // zero would match forever. It never occurs in a true sequence, so no
  // cycle that starts from it counts as clean.
  assign history_live = pattern ? |history : |history[6:0];
  assign clean        = history_full && history_live && mismatch == 5'd0;

  // SEARCH AND LOCK
  // A changed pattern or polarity, a clear, a stopped ring or leaving the
  // check mode starts a fresh search. Only the stopped ring costs a lock.
  logic [1:0] settings;
  logic       restart;
  logic       ring_drop;
  logic [3:0] clean_run;
  logic [4:0] window_cycle;
  logic [2:0] errored_cycles;
  logic       errored;
  logic       lose;

  assign restart   = !enable || !bits_valid || clear || settings != {pattern, invert};
  assign ring_drop = locked && enable && !clear && !bits_valid;
  assign errored   = mismatch != 5'd0;
  assign lose      = locked && errored && errored_cycles == 3'(LOSS_CYCLES - 1);

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      settings       <= '0;
      history        <= '0;
      fill           <= '0;
      clean_run      <= '0;
      locked         <= 1'b0;
      window_cycle   <= '0;
      errored_cycles <= '0;
    end else begin
      settings <= {pattern, invert};

      if (restart || lose) begin
        fill      <= '0;
        clean_run <= '0;
        locked    <= 1'b0;
      end else if (!locked) begin
        history <= {history[25:0], received[0], received[1], received[2], received[3], received[4]};
        if (fill != 3'd7) fill <= fill + 3'd1;
        if (!clean) begin
          clean_run <= '0;
        end else if (clean_run == 4'(LOCK_RUN - 1)) begin
          locked         <= 1'b1;
          window_cycle   <= '0;
          errored_cycles <= '0;
        end else begin
          clean_run <= clean_run + 4'd1;
        end
      end else begin
        // the own LFSR runs on its predictions from here
        history        <= {history[25:0], predicted[0], predicted[1], predicted[2], predicted[3], predicted[4]};
        window_cycle   <= window_cycle + 5'd1;
        errored_cycles <= window_cycle == 5'd31 ? 3'd0 : errored_cycles + 3'(errored);
      end
    end

  // COUNT STAGE
  // The cycle's bit errors are registered before the adds, which keeps the
  // comparison and the wide adders in separate cycles.
  logic       stage_compared;
  logic [2:0] stage_errors;
  logic       stage_loss;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      stage_compared <= 1'b0;
      stage_errors   <= '0;
      stage_loss     <= 1'b0;
    end else begin
      stage_compared <= locked && !restart;
      stage_errors   <= 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2])
                      + 3'(mismatch[3]) + 3'(mismatch[4]);
      stage_loss     <= (lose && !restart) || ring_drop;
    end

  // COUNTS
  // A clear or the clk_sym reset zeroes the counts at a clock edge, so that
  // the flops take it on their synchronous reset and the adders feed them
  // directly. The compared bits and the lock losses stop on the carry out
  // of their adders, which is exact for the compared bits too, because they
  // grow in fives and 2^48 - 1 is a multiple of 5. The error count grows by
  // up to five, so its carry out sets errors_full instead, which stops it,
  // and the diagnostic word reads all ones while errors_full is set.
  logic        counts_live;
  logic        counts_clear;
  logic [32:0] errors_sum;
  logic [48:0] compared_sum;
  logic [16:0] losses_sum;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) counts_live <= 1'b0;
    else            counts_live <= 1'b1;

  assign counts_clear = clear || !counts_live;
  assign errors_sum   = {1'b0, error_count} + {30'd0, stage_errors};
  assign compared_sum = {1'b0, compared_bits} + 49'd5;
  assign losses_sum   = {1'b0, lock_losses} + 17'd1;

  always_ff @(posedge clk_sym)
    if (counts_clear) begin
      error_count   <= '0;
      errors_full   <= 1'b0;
      compared_bits <= '0;
      lock_losses   <= '0;
    end else begin
      if (stage_compared && !errors_full) begin
        error_count   <= errors_sum[31:0];
        errors_full   <= errors_sum[32];
      end
      if (stage_compared && !compared_sum[48])
        compared_bits <= compared_sum[47:0];
      if (stage_loss && !losses_sum[16])
        lock_losses   <= losses_sum[15:0];
    end

endmodule
