// Page copy from the active calendar page into the shadow page on port A.
module core_copy
  import fabric_pkg::*;
(
  input  logic          clk_mgmt,
  input  logic          rst_board_mgmt_n,
  input  logic          sym_in_reset,
  input  logic          active_seen,
  input  logic          start,           // accepted start, in the cycle of the request
  output logic          busy,
  output logic          unfinished,
  output logic          unknown,         // pages unknown since the board reset
  output logic [15:0]   error_count,
  output logic          first_found,
  output logic [14:0]   first_entry,     // slot in 14:3, output in 2:0
  output logic          fetch_en,        // all outputs of the active page
  output logic [11:0]   fetch_slot,
  input  logic [143:0]  fetch_data,
  output logic          store_en,        // all outputs of the shadow page, fetch_data as is
  output logic [11:0]   store_slot
);

  // SLOT PIPELINE
  // A slot is fetched in cycle t, gathered in t + 1 and stored in t + 2.
  // Every flop here is on the board reset only, so a soft reset lets the
  // copy run on. A clk_sym reset empties the pipeline at once, and the store
  // already on the RAM ports in that cycle is the last one.
  logic in_flight;

  assign busy = fetch_en || in_flight || store_en;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      fetch_en   <= 1'b0;
      fetch_slot <= '0;
      in_flight  <= 1'b0;
      store_en   <= 1'b0;
      store_slot <= '0;
    end else if (sym_in_reset) begin
      fetch_en  <= 1'b0;
      in_flight <= 1'b0;
      store_en  <= 1'b0;
    end else begin
      in_flight <= fetch_en;
      store_en  <= in_flight;

      if (start) begin
        fetch_en   <= 1'b1;
        fetch_slot <= '0;
        store_slot <= '0;
      end else if (fetch_en) begin
        fetch_en   <= fetch_slot != '1;
        fetch_slot <= fetch_slot + 12'd1;
      end

      if (store_en) store_slot <= store_slot + 12'd1;
    end

  // PARITY CHECK OF THE STORED WORDS
  logic [LINKS-1:0] corrupt;
  logic [3:0]       corrupt_count;
  logic [2:0]       corrupt_output;

  always_comb begin
    corrupt_count  = '0;
    corrupt_output = '0;
    for (int o = 0; o < LINKS; o++) begin
      corrupt[o] = ^{fetch_data[o*18 + 17], fetch_data[o*18 + 8 +: 8]}
                 | ^{fetch_data[o*18 + 16], fetch_data[o*18 +: 8]};
      corrupt_count = corrupt_count + 4'(corrupt[o]);
    end
    for (int o = LINKS - 1; o >= 0; o--)
      if (corrupt[o]) corrupt_output = 3'(o);
  end

  // STATUS
  // 4,096 slots of 8 words give at most 32,768 errors, so the count never
  // wraps.
  logic page_before;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      page_before <= 1'b0;
      unknown     <= 1'b1;
      unfinished  <= 1'b0;
      error_count <= '0;
      first_found <= 1'b0;
      first_entry <= '0;
    end else begin
      page_before <= active_seen;
      if (active_seen != page_before) unknown <= 1'b0;

      if (sym_in_reset && busy)                unfinished <= 1'b1;
      else if (store_en && store_slot == '1)   unfinished <= 1'b0;

      if (start) begin
        error_count <= '0;
        first_found <= 1'b0;
        first_entry <= '0;
      end else if (store_en) begin
        error_count <= error_count + 16'(corrupt_count);
        if (!first_found && corrupt != '0) begin
          first_found <= 1'b1;
          first_entry <= {store_slot, corrupt_output};
        end
      end
    end

endmodule
