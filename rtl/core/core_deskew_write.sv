// Write side of one link's deskew ring, and the cell-complete event toward clk_sym.
module core_deskew_write
  import fabric_pkg::*;
(
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        cell_start,
  input  logic        hdr_ok,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] hdr,               // reserved nibble in 3:0 is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        out_valid,
  input  logic [5:0]  out_index,
  input  logic [15:0] out_data,
  output logic        ram_we,
  output logic [9:0]  ram_addr,          // entry in 9:6, codeword word in 5:0
  output logic [15:0] ram_data,
  output logic        event_toggle,      // flips when a stored cell is complete
  output logic [3:0]  event_entry,       // ring entry, held until the next event
  output logic [11:0] event_slot,
  output logic [7:0]  event_epoch,
  output logic        event_data,        // type data, else idle
  output logic [11:0] event_source,
  output logic        event_unsync       // last good header was unsynchronized idle
);

  localparam int LAST_WORD = CW_WORDS - 1;
  localparam int LAST_DATA = DATA_WORDS - 1;

  // INPUT REGISTERS
  logic        in_start;
  logic        in_ok;
  logic [39:4] in_hdr;          // reserved bits dropped
  logic        in_valid;
  logic [5:0]  in_index;
  logic [15:0] in_data;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      in_start <= 1'b0;
      in_ok    <= 1'b0;
      in_hdr   <= '0;
      in_valid <= 1'b0;
      in_index <= '0;
      in_data  <= '0;
    end else begin
      in_start <= cell_start & out_valid;
      in_ok    <= hdr_ok;
      in_hdr   <= hdr[39:4];
      in_valid <= out_valid;
      in_index <= out_index;
      in_data  <= out_data;
    end

  // HEADER OF THE CELL IN PROGRESS
  logic [7:0]  hdr_epoch;
  logic [11:0] hdr_slot;
  logic [3:0]  hdr_type;
  logic [11:0] hdr_source;
  logic        hdr_store;

  assign hdr_epoch  = in_hdr[39:32];
  assign hdr_slot   = in_hdr[31:20];
  assign hdr_type   = in_hdr[19:16];
  assign hdr_source = in_hdr[15:4];
  // Unsynchronized idle cells carry no usable slot, so they must never
  // touch the ring.
  assign hdr_store  = in_ok && (hdr_type == TYPE_DATA || hdr_type == TYPE_IDLE);

  logic        storing;
  logic        checked;                  // good header of a known type
  logic        cell_unsync;
  logic [11:0] cell_slot;
  logic [7:0]  cell_epoch;
  logic        cell_data;
  logic [11:0] cell_source;
  logic        store_now;
  logic [3:0]  entry_now;
  logic [3:0]  next_entry;
  logic [3:0]  cell_entry;

  // Stored cells take the ring entries in arrival order, so an entry is
  // written again only 16 stored cells later, whatever the header slots.
  assign store_now = in_start ? hdr_store  : storing;
  assign entry_now = in_start ? next_entry : cell_entry;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)
      next_entry <= '0;
    else if (in_start && hdr_store)
      next_entry <= next_entry + 4'd1;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      storing     <= 1'b0;
      checked     <= 1'b0;
      cell_unsync <= 1'b0;
      cell_entry  <= '0;
      cell_slot   <= '0;
      cell_epoch  <= '0;
      cell_data   <= 1'b0;
      cell_source <= '0;
    end else if (in_valid && in_start) begin
      storing     <= hdr_store;
      checked     <= hdr_store || (in_ok && hdr_type == TYPE_IDLE_UNSYNC);
      cell_unsync <= hdr_type == TYPE_IDLE_UNSYNC;
      cell_entry  <= next_entry;
      cell_slot   <= hdr_slot;
      cell_epoch  <= hdr_epoch;
      cell_data   <= (hdr_type == TYPE_DATA);
      cell_source <= hdr_source;
    end else if (in_valid && in_index == 6'(LAST_WORD)) begin
      storing     <= 1'b0;
      checked     <= 1'b0;
    end

  // RING WRITE
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      ram_we   <= 1'b0;
      ram_addr <= '0;
      ram_data <= '0;
    end else begin
      ram_we   <= in_valid && store_now && in_index <= 6'(LAST_DATA);
      ram_addr <= {entry_now, in_index};
      ram_data <= in_data;
    end

  // CELL COMPLETE
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) begin
      event_toggle <= 1'b0;
      event_entry  <= '0;
      event_slot   <= '0;
      event_epoch  <= '0;
      event_data   <= 1'b0;
      event_source <= '0;
    end else if (in_valid && !in_start && storing && in_index == 6'(LAST_WORD)) begin
      event_toggle <= ~event_toggle;
      event_entry  <= cell_entry;
      event_slot   <= cell_slot;
      event_epoch  <= cell_epoch;
      event_data   <= cell_data;
      event_source <= cell_source;
    end

  // UNSYNCHRONIZED IDLE FLAG
  // Set or cleared on the edge where a stored cell would flip the toggle,
  // so clk_sym sees it with the same latency as a cell event.
  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)
      event_unsync <= 1'b0;
    else if (in_valid && !in_start && checked && in_index == 6'(LAST_WORD))
      event_unsync <= cell_unsync;

endmodule
