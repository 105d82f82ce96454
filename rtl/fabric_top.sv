// Eight-port TDM cell-fabric element.
module fabric_top #(
  parameter int SLOT_BITS     = 12,
  parameter int READ_DELAY    = 245,
  parameter int TRAIN_SYMBOLS = 1024,
  parameter int TAP_STEP      = 1,
  parameter int LOCK_HOLD     = 32768
) (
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

  // CLOCKS
  logic       clk_edge_left;
  logic       clk_edge_right;
  logic       clk_link_left;
  logic       clk_link_right;
  logic       clk_sym;
  logic       clk_dec;
  logic [1:0] pll_lock;
  logic [1:0] eclk_stop;
  logic [1:0] clkdiv_rst;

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

  // REFERENCE MONITOR CLOCK
  // The monitor divider takes the reference through its own global buffer.
  // With five or more clock loads on the pad net, nextpnr would move the
  // right PLL's input off its dedicated path.
  logic ref_monitor_clk;

  DCCA ref_monitor_buffer (
    .CLKI (ref_clk),
    .CE   (1'b1),
    .CLKO (ref_monitor_clk)
  );

  // RESETS AND MANAGEMENT
  logic [1:0]   rst_link_n;
  logic         rst_sym_n;
  logic         rst_board_sym_n;
  logic         rst_dec_n;
  logic         rst_mgmt_n;
  logic         rst_board_mgmt_n;
  logic         sym_in_reset;
  logic         dec_phase_flag;

  logic [3:0]   qspi_io_out;
  logic [3:0]   qspi_io_oe;

  logic         core_req;
  logic         core_we;
  logic [23:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic         core_err;
  logic [31:0]  core_rdata;

  // per-link buses, link n in slice n
  logic [7:0]   rx_word_valid;
  logic [127:0] rx_word_data;
  logic [15:0]  rx_word_k;
  logic [15:0]  rx_word_viol;
  logic [47:0]  rx_word_index;
  logic [7:0]   rx_framed;
  logic [7:0]   rx_loss;
  logic [127:0] rx_status;
  logic [7:0]   frame_loss_toggle;

  logic [7:0]   dec_cell_start;
  logic [7:0]   dec_fec_ok;
  logic [7:0]   dec_hdr_ok;
  logic [31:0]  dec_nerr;
  logic [319:0] dec_hdr;
  logic [7:0]   dec_comma_miss;
  logic [55:0]  dec_viol;
  logic [7:0]   dec_drop;
  logic [7:0]   dec_out_valid;
  logic [47:0]  dec_out_index;
  logic [127:0] dec_out_data;
  logic [127:0] dec_out_error;

  logic [7:0]   tx_start;
  logic [63:0]  tx_epoch;
  logic [95:0]  tx_slot;
  logic [31:0]  tx_type;
  logic [95:0]  tx_source;
  logic [63:0]  tx_payload;
  logic [7:0]   tx_fill;

  logic         ev_strobe;
  logic [31:0]  ev_in_code;
  logic [31:0]  ev_out_code;
  logic [7:0]   ev_out_fill;
  logic [23:0]  ev_out_port;
  logic [7:0]   live;
  logic         timer_acquired;
  logic         active_page;
  logic         armed;
  logic         cal_parity_error;

  // lane diagnostics, link n in slice n
  logic [255:0] lane_config;
  logic         lane_config_valid;
  logic [7:0]   rx_test_request;
  logic [15:0]  tx_mode_request;
  logic [7:0]   rx_test;
  logic [15:0]  tx_mode;
  logic [7:0]   query_take;
  logic [3:0]   query_select;
  logic [255:0] query_data;

  mgmt_top #(
    .LOCK_HOLD (LOCK_HOLD)
  ) management (
    .clk_mgmt         (mgmt_clk),
    .board_rst_n      (board_rst_n),
    .clk_link_left    (clk_link_left),
    .clk_link_right   (clk_link_right),
    .clk_sym          (clk_sym),
    .clk_dec          (clk_dec),
    .ref_clk          (ref_monitor_clk),
    .pll_lock         (pll_lock),
    .eclk_stop        (eclk_stop),
    .clkdiv_rst       (clkdiv_rst),
    .rst_link_n       (rst_link_n),
    .rst_sym_n        (rst_sym_n),
    .rst_board_sym_n  (rst_board_sym_n),
    .rst_dec_n        (rst_dec_n),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .sym_in_reset     (sym_in_reset),
    .qspi_sclk        (qspi_sclk),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io_in       (qspi_io),
    .qspi_io_out      (qspi_io_out),
    .qspi_io_oe       (qspi_io_oe),
    .alarm_n          (alarm_n),
    .ref_alarm_n      (ref_alarm_n),
    .link_alarm_n     (link_alarm_n),
    .core_req         (core_req),
    .core_we          (core_we),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_ack         (core_ack),
    .core_err         (core_err),
    .core_rdata       (core_rdata),
    .dec_cell_start   (dec_cell_start),
    .dec_fec_ok       (dec_fec_ok),
    .dec_hdr_ok       (dec_hdr_ok),
    .dec_nerr         (dec_nerr),
    .dec_viol         (dec_viol),
    .dec_comma_miss   (dec_comma_miss),
    .dec_drop         (dec_drop),
    .dec_out_valid    (dec_out_valid),
    .dec_out_index    (dec_out_index),
    .dec_out_data     (dec_out_data),
    .dec_out_error    (dec_out_error),
    .ev_strobe        (ev_strobe),
    .ev_in_code       (ev_in_code),
    .ev_out_code      (ev_out_code),
    .ev_out_fill      (ev_out_fill),
    .ev_out_port      (ev_out_port),
    .rx_loss          (rx_loss),
    .rx_status        (rx_status),
    .live             (live),
    .timer_acquired   (timer_acquired),
    .active_page      (active_page),
    .armed            (armed),
    .cal_parity_error (cal_parity_error),
    .lane_config      (lane_config),
    .lane_config_valid(lane_config_valid),
    .query_take       (query_take),
    .query_select     (query_select),
    .query_data       (query_data),
    .rx_test          (rx_test),
    .tx_mode          (tx_mode)
  );

  // QSPI PADS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_qspi_pad
    assign qspi_io[bit_index] = qspi_io_oe[bit_index] ? qspi_io_out[bit_index] : 1'bz;
  end

  dec_phase dec_phase_detect (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .phase     (dec_phase_flag)
  );

  // LINKS
  // Links 0 to 3 sit in the left banks and 4 to 7 in the right banks. Reset
  // and clock vectors from the management block carry the right side in bit 0.
  for (genvar link = 0; link < 8; link++) begin : g_link
    localparam int SIDE = (link < 4) ? 1 : 0;

    logic link_clk_edge;
    logic link_clk_link;
    logic [9:0] loop_bits;
    logic       loop_valid;
    logic [1:0] insert_echo;

    assign rx_test_request[link]       = lane_config_valid && lane_config[32*link +: 2] != 2'd0;
    assign tx_mode_request[2*link +: 2] = lane_config[32*link + 4 +: 2];

    assign link_clk_edge = (SIDE == 1) ? clk_edge_left : clk_edge_right;
    assign link_clk_link = (SIDE == 1) ? clk_link_left : clk_link_right;

    link_rx #(
      .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
      .TAP_STEP      (TAP_STEP)
    ) receiver (
      .clk_edge          (link_clk_edge),
      .clk_link          (link_clk_link),
      .clk_sym           (clk_sym),
      .rst_link_n        (rst_link_n[SIDE]),
      .rst_sym_n         (rst_sym_n),
      .rst_board_sym_n   (rst_board_sym_n),
      .rx_pad            (rx_pad[2*link +: 2]),
      .frame_loss_toggle (frame_loss_toggle[link]),
      .word_valid        (rx_word_valid[link]),
      .word_data         (rx_word_data[16*link +: 16]),
      .word_k            (rx_word_k[2*link +: 2]),
      .word_viol         (rx_word_viol[2*link +: 2]),
      .word_index        (rx_word_index[6*link +: 6]),
      .framed            (rx_framed[link]),
      .loss              (rx_loss[link]),
      .status            (rx_status[16*link +: 16]),
      .lane_config       (lane_config[32*link +: 32]),
      .lane_config_valid (lane_config_valid),
      .rx_test           (rx_test[link]),
      .loop_bits         (loop_bits),
      .loop_valid        (loop_valid),
      .query_take        (query_take[link]),
      .query_select      (query_select),
      .query_data        (query_data[32*link +: 32]),
      .insert_echo       (insert_echo)
    );

    fec_dec decoder (
      .clk_sym           (clk_sym),
      .rst_sym_n         (rst_sym_n),
      .clk_dec           (clk_dec),
      .rst_dec_n         (rst_dec_n),
      .dec_phase         (dec_phase_flag),
      .in_valid          (rx_word_valid[link]),
      .in_data           (rx_word_data[16*link +: 16]),
      .in_k              (rx_word_k[2*link +: 2]),
      .in_viol           (rx_word_viol[2*link +: 2]),
      .in_index          (rx_word_index[6*link +: 6]),
      .cell_start        (dec_cell_start[link]),
      .cell_fec_ok       (dec_fec_ok[link]),
      .cell_hdr_ok       (dec_hdr_ok[link]),
      .cell_nerr         (dec_nerr[4*link +: 4]),
      .cell_hdr          (dec_hdr[40*link +: 40]),
      .cell_comma_miss   (dec_comma_miss[link]),
      .cell_viol         (dec_viol[7*link +: 7]),
      .cell_drop         (dec_drop[link]),
      .out_valid         (dec_out_valid[link]),
      .out_index         (dec_out_index[6*link +: 6]),
      .out_data          (dec_out_data[16*link +: 16]),
      .out_error         (dec_out_error[16*link +: 16]),
      .frame_loss_toggle (frame_loss_toggle[link])
    );

    link_tx transmitter (
      .clk_edge   (link_clk_edge),
      .clk_link   (link_clk_link),
      .clk_sym    (clk_sym),
      .rst_link_n (rst_link_n[SIDE]),
      .rst_sym_n  (rst_sym_n),
      .tx_start   (tx_start[link]),
      .hdr_epoch  (tx_epoch[8*link +: 8]),
      .hdr_slot   (tx_slot[12*link +: 12]),
      .hdr_type   (tx_type[4*link +: 4]),
      .hdr_source (tx_source[12*link +: 12]),
      .payload    (tx_payload[8*link +: 8]),
      .fill       (tx_fill[link]),
      .tx_pad     (tx_pad[2*link +: 2]),
      .lane_config       (lane_config[32*link +: 32]),
      .lane_config_valid (lane_config_valid),
      .tx_mode           (tx_mode[2*link +: 2]),
      .loop_bits         (loop_bits),
      .loop_valid        (loop_valid),
      .insert_echo       (insert_echo)
    );
  end

  // FABRIC CORE
  fabric_core #(
    .SLOT_BITS  (SLOT_BITS),
    .READ_DELAY (READ_DELAY)
  ) core (
    .clk_sym          (clk_sym),
    .rst_sym_n        (rst_sym_n),
    .rst_board_sym_n  (rst_board_sym_n),
    .clk_dec          (clk_dec),
    .rst_dec_n        (rst_dec_n),
    .clk_mgmt         (mgmt_clk),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .dec_phase        (dec_phase_flag),
    .sym_in_reset     (sym_in_reset),
    .dec_cell_start   (dec_cell_start),
    .dec_hdr_ok       (dec_hdr_ok),
    .dec_hdr          (dec_hdr),
    .dec_out_valid    (dec_out_valid),
    .dec_out_index    (dec_out_index),
    .dec_out_data     (dec_out_data),
    .rx_framed        (rx_framed),
    .rx_loss          (rx_loss),
    .tx_start         (tx_start),
    .tx_epoch         (tx_epoch),
    .tx_slot          (tx_slot),
    .tx_type          (tx_type),
    .tx_source        (tx_source),
    .tx_payload       (tx_payload),
    .tx_fill          (tx_fill),
    .ev_strobe        (ev_strobe),
    .ev_in_code       (ev_in_code),
    .ev_out_code      (ev_out_code),
    .ev_out_fill      (ev_out_fill),
    .ev_out_port      (ev_out_port),
    .bus_req          (core_req),
    .bus_we           (core_we),
    .bus_addr         (core_addr),
    .bus_wdata        (core_wdata),
    .bus_ack          (core_ack),
    .bus_err          (core_err),
    .bus_rdata        (core_rdata),
    .live             (live),
    .timer_acquired   (timer_acquired),
    .active_page      (active_page),
    .armed            (armed),
    .cal_parity_error (cal_parity_error),
    .lane_config_valid(lane_config_valid),
    .rx_test_request  (rx_test_request),
    .tx_mode_request  (tx_mode_request),
    .rx_test          (rx_test),
    .tx_mode          (tx_mode)
  );

endmodule
