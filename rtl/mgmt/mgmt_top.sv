// Management block: register port, alarms, reference monitor, resets and statistics.
module mgmt_top #(
  parameter int LOCK_HOLD = 32768        // clk_mgmt cycles of lock before a restart
) (
  input  logic         clk_mgmt,
  input  logic         board_rst_n,
  input  logic         clk_link_left,
  input  logic         clk_link_right,
  input  logic         clk_sym,
  input  logic         clk_dec,
  input  logic         ref_clk,
  input  logic [1:0]   pll_lock,
  output logic [1:0]   eclk_stop,
  output logic [1:0]   clkdiv_rst,
  output logic [1:0]   rst_link_n,
  output logic         rst_sym_n,
  output logic         rst_board_sym_n,
  output logic         rst_dec_n,
  output logic         rst_mgmt_n,
  output logic         rst_board_mgmt_n,
  output logic         sym_in_reset,
  input  logic         qspi_sclk,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_io_in,
  output logic [3:0]   qspi_io_out,
  output logic [3:0]   qspi_io_oe,
  output logic         alarm_n,
  output logic         ref_alarm_n,
  output logic         link_alarm_n,
  output logic         core_req,
  output logic         core_we,
  output logic [23:0]  core_addr,
  output logic [31:0]  core_wdata,
  input  logic         core_ack,
  input  logic         core_err,
  input  logic [31:0]  core_rdata,
  input  logic [7:0]   dec_cell_start,
  input  logic [7:0]   dec_fec_ok,
  input  logic [7:0]   dec_hdr_ok,
  input  logic [31:0]  dec_nerr,
  input  logic [55:0]  dec_viol,
  input  logic [7:0]   dec_comma_miss,
  input  logic [7:0]   dec_drop,
  input  logic [7:0]   dec_out_valid,
  input  logic [47:0]  dec_out_index,
  input  logic [127:0] dec_out_data,
  input  logic [127:0] dec_out_error,
  input  logic         ev_strobe,
  input  logic [31:0]  ev_in_code,
  input  logic [31:0]  ev_out_code,
  input  logic [7:0]   ev_out_fill,
  input  logic [23:0]  ev_out_port,
  input  logic [7:0]   rx_loss,
  input  logic [127:0] rx_status,
  input  logic [7:0]   live,
  input  logic         timer_acquired,
  input  logic         active_page,
  input  logic         armed,
  input  logic         cal_parity_error,
  output logic [255:0] lane_config,
  output logic         lane_config_valid,
  output logic [7:0]   query_take,
  output logic [3:0]   query_select,
  input  logic [255:0] query_data,
  input  logic [7:0]   rx_test,
  input  logic [15:0]  tx_mode
);

  logic         rst_board_dec_n;
  logic         ref_ok;
  logic [1:0]   lock_ok;
  logic [1:0]   link_in_reset;
  logic         dec_in_reset;
  logic         dec_quiet;
  logic [3:0]   domain_hold;
  logic         soft_reset;

  // REFERENCE MONITOR AND RESETS
  mgmt_ref_monitor u_ref_monitor (
    .ref_clk          (ref_clk),
    .board_rst_n      (board_rst_n),
    .clk_mgmt         (clk_mgmt),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .pll_lock         (pll_lock),
    .ref_ok           (ref_ok),
    .lock_ok          (lock_ok)
  );

  mgmt_reset_ctrl #(.LOCK_HOLD(LOCK_HOLD)) u_reset_ctrl (
    .clk_mgmt         (clk_mgmt),
    .board_rst_n      (board_rst_n),
    .clk_link_left    (clk_link_left),
    .clk_link_right   (clk_link_right),
    .clk_sym          (clk_sym),
    .clk_dec          (clk_dec),
    .ref_ok           (ref_ok),
    .lock_ok          (lock_ok),
    .host_hold        (domain_hold),
    .soft_reset       (soft_reset),
    .dec_quiet        (dec_quiet),
    .eclk_stop        (eclk_stop),
    .clkdiv_rst       (clkdiv_rst),
    .rst_link_n       (rst_link_n),
    .rst_sym_n        (rst_sym_n),
    .rst_board_sym_n  (rst_board_sym_n),
    .rst_dec_n        (rst_dec_n),
    .rst_board_dec_n  (rst_board_dec_n),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .link_in_reset    (link_in_reset),
    .sym_in_reset     (sym_in_reset),
    .dec_in_reset     (dec_in_reset)
  );

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) ref_alarm_n <= 1'b0;
    else                   ref_alarm_n <= ref_ok;

  // FABRIC STATUS IN CLK_MGMT
  logic [160:0] mirror;
  logic         page_seen;
  logic [7:0]   loss_toggle;
  logic [7:0]   loss_seen;
  logic         parity_level;
  logic         parity_seen;
  logic         uncorrectable;
  logic         uncorrectable_seen;

  mgmt_status_mirror #(.WIDTH(161)) u_mirror (
    .clk_sym          (clk_sym),
    .rst_sym_n        (rst_sym_n),
    .rst_board_sym_n  (rst_board_sym_n),
    .status_sym       ({tx_mode, rx_test, timer_acquired, live, rx_status}),
    .clk_mgmt         (clk_mgmt),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .sym_in_reset     (sym_in_reset),
    .status_mgmt      (mirror)
  );

  mgmt_stretch #(.CYCLES(16)) u_parity (
    .clk   (clk_sym),
    .rst_n (rst_sym_n),
    .pulse (cal_parity_error),
    .level (parity_level)
  );

  mgmt_sync #(.WIDTH(11)) u_sync_status (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    ({active_page, loss_toggle, parity_level, uncorrectable}),
    .out   ({page_seen, loss_seen, parity_seen, uncorrectable_seen})
  );

  // ALARM EVENTS
  logic       ref_ok_last;
  logic [1:0] lock_last;
  logic [7:0] loss_last;
  logic       page_last;
  logic [5:0] alarm_set;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      ref_ok_last <= 1'b0;
      lock_last   <= '0;
      loss_last   <= '0;
      page_last   <= 1'b0;
    end else begin
      ref_ok_last <= ref_ok;
      lock_last   <= lock_ok;
      loss_last   <= loss_seen;
      page_last   <= page_seen;
    end

  assign alarm_set = {page_seen != page_last,
                      uncorrectable_seen,
                      parity_seen,
                      |(loss_seen ^ loss_last),
                      |(lock_last & ~lock_ok),
                      ref_ok_last && !ref_ok};

  // REGISTER PORT
  logic        bus_req;
  logic        bus_we;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_err;
  logic        bus_in_reset;
  logic [31:0] bus_rdata;
  logic        bus_burst;
  logic        write_refused;
  logic        outcome_valid;
  logic [1:0]  outcome;
  logic        burst_refused;
  logic        burst_dropped;
  logic [23:0] burst_address;
  logic        stats_req;
  logic        stats_we;
  logic [23:0] stats_addr;
  logic        stats_ack;
  logic        stats_err;
  logic        stats_in_reset;
  logic [31:0] stats_rdata;
  logic        lane_req;
  logic        lane_we;
  logic [23:0] lane_addr;
  logic        lane_ack;
  logic        lane_err;
  logic        lane_in_reset;
  logic [31:0] lane_rdata;
  logic        register_write;
  logic [31:0] register_rdata;
  logic        mode_reserved;
  logic        test_mode;

  mgmt_qspi u_qspi (
    .clk           (clk_mgmt),
    .rst_n         (rst_mgmt_n),
    .rst_board_n   (rst_board_mgmt_n),
    .sclk          (qspi_sclk),
    .cs_n          (qspi_cs_n),
    .io_in         (qspi_io_in),
    .io_out        (qspi_io_out),
    .io_oe         (qspi_io_oe),
    .bus_req       (bus_req),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_burst     (bus_burst),
    .bus_ack       (bus_ack),
    .bus_err       (bus_err),
    .bus_in_reset  (bus_in_reset),
    .bus_rdata     (bus_rdata),
    .write_refused (write_refused),
    .outcome_valid (outcome_valid),
    .outcome       (outcome),
    .burst_refused (burst_refused),
    .burst_dropped (burst_dropped),
    .burst_address (burst_address)
  );

  mgmt_regs u_regs (
    .clk            (clk_mgmt),
    .rst_n          (rst_mgmt_n),
    .rst_board_n    (rst_board_mgmt_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_burst      (bus_burst),
    .bus_ack        (bus_ack),
    .bus_err        (bus_err),
    .bus_in_reset   (bus_in_reset),
    .bus_rdata      (bus_rdata),
    .write_refused  (write_refused),
    .outcome_valid  (outcome_valid),
    .outcome        (outcome),
    .burst_refused  (burst_refused),
    .burst_dropped  (burst_dropped),
    .burst_address  (burst_address),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_err       (core_err),
    .core_rdata     (core_rdata),
    .stats_req      (stats_req),
    .stats_we       (stats_we),
    .stats_addr     (stats_addr),
    .stats_ack      (stats_ack),
    .stats_err      (stats_err),
    .stats_in_reset (stats_in_reset),
    .stats_rdata    (stats_rdata),
    .lane_req       (lane_req),
    .lane_we        (lane_we),
    .lane_addr      (lane_addr),
    .lane_ack       (lane_ack),
    .lane_err       (lane_err),
    .lane_in_reset  (lane_in_reset),
    .lane_rdata     (lane_rdata),
    .register_write (register_write),
    .register_rdata (register_rdata),
    .mode_reserved  (mode_reserved),
    .test_mode      (test_mode),
    .ref_ok         (ref_ok),
    .lock_ok        (lock_ok),
    .link_in_reset  (link_in_reset),
    .sym_in_reset   (sym_in_reset),
    .dec_in_reset   (dec_in_reset),
    .armed          (armed),
    .active_page    (page_seen),
    .mirror         (mirror),
    .alarm_set      (alarm_set),
    .domain_hold    (domain_hold),
    .soft_reset     (soft_reset),
    .alarm_n        (alarm_n),
    .link_alarm_n   (link_alarm_n)
  );

  // LINK MODES AND LANE DIAGNOSTICS
  mgmt_lane u_lane (
    .clk_mgmt          (clk_mgmt),
    .rst_mgmt_n        (rst_mgmt_n),
    .rst_board_mgmt_n  (rst_board_mgmt_n),
    .sym_in_reset      (sym_in_reset),
    .register_addr     (bus_addr[7:0]),
    .register_wdata    (bus_wdata[9:0]),
    .register_write    (register_write),
    .register_rdata    (register_rdata),
    .mode_reserved     (mode_reserved),
    .test_mode         (test_mode),
    .bus_req           (lane_req),
    .bus_we            (lane_we),
    .bus_addr          (lane_addr),
    .bus_ack           (lane_ack),
    .bus_err           (lane_err),
    .bus_in_reset      (lane_in_reset),
    .bus_rdata         (lane_rdata),
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .rst_board_sym_n   (rst_board_sym_n),
    .lane_config       (lane_config),
    .lane_config_valid (lane_config_valid),
    .query_take        (query_take),
    .query_select      (query_select),
    .query_data        (query_data)
  );

  // STATISTICS
  mgmt_stats u_stats (
    .clk_mgmt         (clk_mgmt),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_board_mgmt_n (rst_board_mgmt_n),
    .dec_in_reset     (dec_in_reset),
    .dec_quiet        (dec_quiet),
    .bus_req          (stats_req),
    .bus_we           (stats_we),
    .bus_addr         (stats_addr),
    .bus_ack          (stats_ack),
    .bus_err          (stats_err),
    .bus_in_reset     (stats_in_reset),
    .bus_rdata        (stats_rdata),
    .clk_sym          (clk_sym),
    .rst_board_sym_n  (rst_board_sym_n),
    .rx_loss          (rx_loss),
    .loss_toggle      (loss_toggle),
    .clk_dec          (clk_dec),
    .rst_dec_n        (rst_dec_n),
    .rst_board_dec_n  (rst_board_dec_n),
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
    .uncorrectable    (uncorrectable)
  );

endmodule
