// Pin probe with the fabric_top ports, the real clocking and every pad's I/O gearing.
module probe_top (
  input  logic        ref_clk,
  input  logic        mgmt_clk,
  input  logic        board_rst_n,
  input  logic [15:0] rx_pad,
  output logic [15:0] tx_pad,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        alarm_n,
  output logic        ref_alarm_n,
  output logic        link_alarm_n
);

  logic       clk_edge_left;
  logic       clk_edge_right;
  logic       clk_link_left;
  logic       clk_link_right;
  logic       clk_sym;
  logic       clk_dec;
  logic [1:0] pll_lock;
  logic [1:0] eclk_stop;
  logic [1:0] clkdiv_rst;

  // CLOCKS
  clock_gen clocks (
    .ref_clk        (ref_clk),
    .eclk_stop      (eclk_stop),
    .clkdiv_rst     (clkdiv_rst),
    .clk_edge_left  (clk_edge_left),
    .clk_edge_right (clk_edge_right),
    .clk_link_left  (clk_link_left),
    .clk_link_right (clk_link_right),
    .clk_sym        (clk_sym),
    .clk_dec        (clk_dec),
    .pll_lock       (pll_lock)
  );

  // MANAGEMENT RESET
  logic [1:0] board_sync;
  logic       rst_mgmt_n;

  always_ff @(posedge mgmt_clk or negedge board_rst_n)
    if (!board_rst_n) board_sync <= 2'b00;
    else              board_sync <= {board_sync[0], 1'b1};

  assign rst_mgmt_n = board_sync[1];

  // EDGE CLOCK START
  logic [1:0] lock_meta;
  logic [1:0] lock_sync;
  logic [2:0] start_step;
  logic       fabric_go;

  always_ff @(posedge mgmt_clk or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      lock_meta  <= 2'b00;
      lock_sync  <= 2'b00;
      start_step <= 3'd0;
    end else begin
      lock_meta <= pll_lock;
      lock_sync <= lock_meta;
      if (lock_sync != 2'b11)    start_step <= 3'd0;
      else if (start_step != 3'd7) start_step <= start_step + 3'd1;
    end

  assign eclk_stop  = {2{start_step < 3'd4}};
  assign clkdiv_rst = {2{start_step < 3'd2}};
  assign fabric_go  = (start_step == 3'd7);

  // REFERENCE MONITOR
  // The divider runs off the reference pin through its own DCCA. Without it,
  // nextpnr promotes the pad net once it has five clock loads and then feeds
  // the right PLL from the global network instead of its dedicated input.
  logic       ref_monitor_clk;
  logic [3:0] ref_divider;
  logic [2:0] ref_sample;
  logic [3:0] ref_quiet;

  DCCA ref_buffer (
    .CLKI (ref_clk),
    .CE   (1'b1),
    .CLKO (ref_monitor_clk)
  );

  always_ff @(posedge ref_monitor_clk or negedge board_rst_n)
    if (!board_rst_n) ref_divider <= 4'd0;
    else              ref_divider <= ref_divider + 4'd1;

  always_ff @(posedge mgmt_clk or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      ref_sample <= 3'b000;
      ref_quiet  <= 4'd0;
    end else begin
      ref_sample <= {ref_sample[1:0], ref_divider[3]};
      if (ref_sample[2] != ref_sample[1]) ref_quiet <= 4'd0;
      else if (!ref_quiet[3])             ref_quiet <= ref_quiet + 4'd1;
    end

  assign ref_alarm_n = ~ref_quiet[3];

  // LINK SIDES
  // Side 0 is the right (links 4 to 7), side 1 the left (links 0 to 3). Each
  // pair keeps its own small pattern, delay and fold logic so that it can sit
  // next to its pad, as the receivers and transmitters will.
  logic [1:0]  side_edge;
  logic [1:0]  side_link;
  logic [1:0]  rx_fold_bit;

  assign side_edge = {clk_edge_left, clk_edge_right};
  assign side_link = {clk_link_left, clk_link_right};

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic       clk_link;
    logic       clk_edge;
    logic [1:0] ready_sync;
    logic [7:0] pair_fold;
    logic       side_fold;

    assign clk_link = side_link[side];
    assign clk_edge = side_edge[side];

    always_ff @(posedge clk_link or negedge fabric_go)
      if (!fabric_go) ready_sync <= 2'b00;
      else            ready_sync <= {ready_sync[0], 1'b1};

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      localparam int BIT = (side == 0) ? 8 + pair : pair;
      logic       pair_rst;
      logic [7:0] lfsr;
      logic [3:0] tap_timer;
      logic       delayed;
      logic       tap_flag;
      logic [3:0] rx_word;
      logic [3:0] rx_fold;

      always_ff @(posedge clk_link)
        pair_rst <= ~ready_sync[1];

      // transmit pattern
      always_ff @(posedge clk_link or posedge pair_rst)
        if (pair_rst) lfsr <= 8'(pair + 1);
        else          lfsr <= {lfsr[6:0], 1'b0} ^ (lfsr[7] ? 8'h1D : 8'h00);

      ODDRX2F tx_gear (
        .SCLK (clk_link),
        .ECLK (clk_edge),
        .RST  (pair_rst),
        .D0   (lfsr[0]),
        .D1   (lfsr[1]),
        .D2   (lfsr[2]),
        .D3   (lfsr[3]),
        .Q    (tx_pad[BIT])
      );

      // receive delay and gearing
      always_ff @(posedge clk_link or posedge pair_rst)
        if (pair_rst) tap_timer <= 4'd0;
        else          tap_timer <= tap_timer + 4'd1;

      DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
      ) rx_delay (
        .A         (rx_pad[BIT]),
        .LOADN     (~pair_rst),
        .MOVE      (tap_timer[3]),
        .DIRECTION (tap_timer[2]),
        .Z         (delayed),
        .CFLAG     (tap_flag)
      );

      IDDRX2F rx_gear (
        .D       (delayed),
        .SCLK    (clk_link),
        .ECLK    (clk_edge),
        .RST     (pair_rst),
        .ALIGNWD (1'b0),
        .Q0      (rx_word[0]),
        .Q1      (rx_word[1]),
        .Q2      (rx_word[2]),
        .Q3      (rx_word[3])
      );

      always_ff @(posedge clk_link or posedge pair_rst)
        if (pair_rst) rx_fold <= 4'd0;
        else          rx_fold <= {rx_fold[2:0], rx_fold[3] ^ tap_flag} ^ rx_word;

      always_ff @(posedge clk_link)
        pair_fold[pair] <= ^rx_fold;
    end

    always_ff @(posedge clk_link)
      side_fold <= ^pair_fold;

    assign rx_fold_bit[side] = side_fold;
  end

  // SYMBOL AND DECODER CLOCKS
  logic       sym_meta;
  logic       dec_meta;
  logic       rst_sym_n;
  logic       rst_dec_n;
  logic       dec_phase_flag;
  logic [7:0] sym_count;
  logic [7:0] dec_count;
  logic       sym_dec_mix;

  always_ff @(posedge clk_sym or negedge fabric_go)
    if (!fabric_go) {rst_sym_n, sym_meta} <= 2'b00;
    else            {rst_sym_n, sym_meta} <= {sym_meta, 1'b1};

  always_ff @(posedge clk_dec or negedge fabric_go)
    if (!fabric_go) {rst_dec_n, dec_meta} <= 2'b00;
    else            {rst_dec_n, dec_meta} <= {dec_meta, 1'b1};

  dec_phase sym_dec_phase (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .phase     (dec_phase_flag)
  );

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)          sym_count <= 8'd0;
    else if (dec_phase_flag) sym_count <= sym_count + 8'd1;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n)   dec_count <= 8'd0;
    else              dec_count <= dec_count + {7'd0, sym_count[0]};

  assign sym_dec_mix = dec_count[7];

  // QSPI PORT
  logic [3:0] qspi_in;
  logic [2:0] sclk_sample;
  logic [1:0] cs_sample;
  logic [7:0] qspi_shift;
  logic [3:0] qspi_oe;

  assign qspi_in = qspi_io;

  always_ff @(posedge mgmt_clk or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      sclk_sample <= 3'b000;
      cs_sample   <= 2'b11;
      qspi_shift  <= 8'd0;
      qspi_oe     <= 4'd0;
    end else begin
      sclk_sample <= {sclk_sample[1:0], qspi_sclk};
      cs_sample   <= {cs_sample[0], qspi_cs_n};
      if (sclk_sample[2:1] == 2'b01 && !cs_sample[1])
        qspi_shift <= {qspi_shift[3:0], qspi_in};
      qspi_oe <= cs_sample[1] ? 4'd0 : {4{^qspi_shift[3:0]}};
    end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_qspi
    assign qspi_io[bit_index] = qspi_oe[bit_index] ? qspi_shift[4 + bit_index] : 1'bz;
  end

  // ALARMS
  logic [2:0] fold_meta;
  logic [2:0] fold_sync;

  always_ff @(posedge mgmt_clk or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      fold_meta <= 3'b000;
      fold_sync <= 3'b000;
    end else begin
      fold_meta <= {sym_dec_mix, rx_fold_bit};
      fold_sync <= fold_meta;
    end

  assign link_alarm_n = ~(fold_sync[0] ^ fold_sync[1]);
  assign alarm_n      = ~(fold_sync[2] | ~fabric_go);

endmodule
