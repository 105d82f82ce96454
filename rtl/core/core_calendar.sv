// Two calendar pages of 4,096 slots by 8 outputs in 64 block RAMs.
module core_calendar
  import fabric_pkg::*;
(
  input  logic          clk_mgmt,
  input  logic          fetch_en,
  input  logic          fetch_page,
  input  logic [11:0]   fetch_slot,
  input  logic [7:0]    fetch_outputs,
  output logic [143:0]  fetch_data,      // third clk_mgmt cycle after fetch_en, 0 where not fetched
  input  logic          store_en,        // never to the page fetched in the same cycle
  input  logic          store_page,
  input  logic [11:0]   store_slot,
  input  logic [7:0]    store_outputs,
  input  logic [143:0]  store_data,      // output o in 18o +: 18, parity bits included
  input  logic          clk_sym,
  input  logic          read_en,
  input  logic          read_page,
  input  logic [11:0]   read_slot,
  output logic [143:0]  entry            // fifth clk_sym cycle after read_en
);

  localparam int PAGES  = 2;
  localparam int BLOCKS = 4;

  // PORT A
  // A store and a fetch in one cycle use different pages, so each page
  // takes its word address from whichever of them names it.
  logic [PAGES-1:0] storing;
  logic [9:0]       a_addr [PAGES];

  for (genvar p = 0; p < PAGES; p++) begin : g_address
    assign storing[p] = store_en && store_page == 1'(p);
    assign a_addr[p]  = storing[p] ? store_slot[9:0] : fetch_slot[9:0];
  end

  // READ PORT
  // The enables are registered next to the request, because each one fans
  // out to 8 RAMs across the die. The slot address holds for a whole slot.
  logic [7:0] b_en;                      // page in bit 2, block in 1:0
  logic       b_page;
  logic [1:0] b_block;

  always_ff @(posedge clk_sym) begin
    b_en <= '0;
    if (read_en) begin
      b_en[{read_page, read_slot[11:10]}] <= 1'b1;
      b_page  <= read_page;
      b_block <= read_slot[11:10];
    end
  end

  // RAMS
  logic [17:0] a_data [PAGES][LINKS][BLOCKS];
  logic [17:0] b_data [PAGES][LINKS][BLOCKS];

  for (genvar p = 0; p < PAGES; p++) begin : g_page
    for (genvar o = 0; o < LINKS; o++) begin : g_output
      for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        core_ram #(.A_WIDTH(18), .A_ADDR(10), .B_WIDTH(18), .A_CLEAR(1'b1), .B_OUTREG(1'b1)) u_ram (
          .clk_a   (clk_mgmt),
          .en_a    ((fetch_en && fetch_page == 1'(p) && fetch_outputs[o]
                     && fetch_slot[11:10] == 2'(b))
                    || (storing[p] && store_outputs[o] && store_slot[11:10] == 2'(b))),
          .we_a    (storing[p]),
          .addr_a  (a_addr[p]),
          .wdata_a (store_data[o*18 +: 18]),
          .rdata_a (a_data[p][o][b]),
          .clk_b   (clk_sym),
          .en_b    (b_en[p*BLOCKS + b]),
          .addr_b  (read_slot[9:0]),
          .rdata_b (b_data[p][o][b])
        );
      end
    end
  end

  // FETCH GATHER
  // Idle RAMs read zero on port A, but a RAM being written returns its old
  // word, so only the page fetched in the last cycle is gathered.
  logic fetched_page;

  always_ff @(posedge clk_mgmt) fetched_page <= fetch_page;

  always_ff @(posedge clk_mgmt)
    for (int o = 0; o < LINKS; o++) begin
      logic [17:0] any;
      any = '0;
      for (int b = 0; b < BLOCKS; b++) any = any | a_data[fetched_page][o][b];
      fetch_data[o*18 +: 18] <= any;
    end

  // READ MUX, BLOCK THEN PAGE
  // The RAMs use their output registers and each mux level is registered,
  // because the 64 RAMs sit in several columns and the 144 bits gather at
  // 100 MHz.
  logic [17:0] block_word [PAGES][LINKS];

  always_ff @(posedge clk_sym)
    for (int p = 0; p < PAGES; p++)
      for (int o = 0; o < LINKS; o++)
        block_word[p][o] <= b_data[p][o][b_block];

  always_ff @(posedge clk_sym)
    for (int o = 0; o < LINKS; o++)
      entry[o*18 +: 18] <= block_word[b_page][o];

endmodule
