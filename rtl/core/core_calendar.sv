// Two calendar pages of 4,096 slots by 8 outputs in 64 block RAMs.
module core_calendar
  import fabric_pkg::*;
(
  input  logic          clk_mgmt,
  input  logic          host_en,
  input  logic          host_we,
  input  logic          host_page,
  input  logic [11:0]   host_slot,
  input  logic [2:0]    host_output,
  input  logic [15:0]   host_entry,
  output logic [17:0]   host_rdata,      // third clk_mgmt cycle after host_en
  input  logic          clk_sym,
  input  logic          read_en,
  input  logic          read_page,
  input  logic [11:0]   read_slot,
  output logic [143:0]  entry            // fifth clk_sym cycle after read_en
);

  localparam int PAGES  = 2;
  localparam int BLOCKS = 4;

  // HOST PORT
  logic [17:0] host_word;

  assign host_word = {^host_entry[15:8], ^host_entry[7:0], host_entry};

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
          .en_a    (host_en && host_page == 1'(p) && host_output == 3'(o)
                    && host_slot[11:10] == 2'(b)),
          .we_a    (host_we),
          .addr_a  (host_slot[9:0]),
          .wdata_a (host_word),
          .rdata_a (a_data[p][o][b]),
          .clk_b   (clk_sym),
          .en_b    (b_en[p*BLOCKS + b]),
          .addr_b  (read_slot[9:0]),
          .rdata_b (b_data[p][o][b])
        );
      end
    end
  end

  // HOST READ
  // Only the RAM just read holds data on port A, the others read zero.
  always_ff @(posedge clk_mgmt) begin
    logic [17:0] any;
    any = '0;
    for (int p = 0; p < PAGES; p++)
      for (int o = 0; o < LINKS; o++)
        for (int b = 0; b < BLOCKS; b++) any = any | a_data[p][o][b];
    host_rdata <= any;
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
