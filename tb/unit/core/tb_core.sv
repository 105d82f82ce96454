`timescale 1ns/1ps
// Self-checking testbench of the fabric core.
module tb_core;
  import fabric_pkg::*;

  parameter int READ_DELAY = 400;

  localparam int SLOT_BITS = 5;
  localparam int SLOTS     = 1 << SLOT_BITS;
  localparam int POS_MOD   = SLOTS * 128;
  localparam int NCELL     = 4096;
  localparam int BASE      = 200;      // clk_dec cycles before upstream cell 0 starts
  localparam int TX_START  = 12;       // tx_start cycle of the slot timer
  localparam int C_GATHER  = 8;        // calendar entry taken
  localparam int C_MATCH   = 9;        // link state taken
  localparam int C_DECIDE  = 10;
  localparam int LEAD      = READ_DELAY - 7;
  localparam int LATEST    = LEAD - 1;     // latest arrival offset whose cells are read

  // CLOCKS
  // clk_sym rises at 5 + 10k, clk_dec on every other clk_sym rising edge,
  // clk_mgmt runs free at about 25 MHz.
  logic clk_sym  = 1'b0;
  logic clk_dec  = 1'b0;
  logic clk_mgmt = 1'b0;

  always #5 clk_sym = ~clk_sym;

  // A slip holds clk_dec low for one more clk_sym period, so that its
  // edges move to the other clk_sym edges, as a restart of the PLL may
  // leave them.
  bit dec_slip = 1'b0;

  initial begin
    #5;
    forever begin
      clk_dec = 1'b1; #10;
      clk_dec = 1'b0; #10;
      if (dec_slip) begin
        dec_slip = 1'b0;
        #10;
      end
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_mgmt = 1'b1; #20.0065;
      clk_mgmt = 1'b0; #20.0065;
    end
  end

  function automatic int sym_cycle();
    return int'($floor(($realtime - 5.0) / 10.0 + 0.001));
  endfunction

  // DUT
  logic          rst_sym_n        = 1'b0;
  logic          rst_board_sym_n  = 1'b0;
  logic          rst_dec_n        = 1'b0;
  logic          rst_mgmt_n       = 1'b0;
  logic          rst_board_mgmt_n = 1'b0;
  logic          sym_in_reset     = 1'b1;
  logic          dec_phase;
  logic [7:0]    dec_cell_start   = '0;
  logic [7:0]    dec_hdr_ok       = '0;
  logic [319:0]  dec_hdr          = '0;
  logic [7:0]    dec_out_valid    = '0;
  logic [47:0]   dec_out_index    = '0;
  logic [127:0]  dec_out_data     = '0;
  logic [7:0]    rx_framed        = '0;
  logic [7:0]    rx_loss          = '0;
  logic          lane_config_valid = 1'b0;
  logic [7:0]    rx_test_request  = '0;
  logic [15:0]   tx_mode_request  = '0;
  logic [7:0]    rx_test;
  logic [15:0]   tx_mode;
  logic [7:0]    tx_start;
  logic [63:0]   tx_epoch;
  logic [95:0]   tx_slot;
  logic [31:0]   tx_type;
  logic [95:0]   tx_source;
  logic [63:0]   tx_payload;
  logic [7:0]    tx_fill;
  logic          ev_strobe;
  logic [31:0]   ev_in_code;
  logic [31:0]   ev_out_code;
  logic [7:0]    ev_out_fill;
  logic          bus_req   = 1'b0;
  logic          bus_we    = 1'b0;
  logic [23:0]   bus_addr  = '0;
  logic [31:0]   bus_wdata = '0;
  logic          bus_ack;
  logic          bus_err;
  logic [31:0]   bus_rdata;
  logic [7:0]    live;
  logic          timer_acquired;
  logic          active_page;
  logic          armed;
  logic          cal_parity_error;

  dec_phase u_phase (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .phase     (dec_phase)
  );

  fabric_core #(.SLOT_BITS(SLOT_BITS), .READ_DELAY(READ_DELAY)) dut (.*, .ev_out_port());

  // ERRORS
  int errors = 0;
  int checks = 0;

  int error_limit = 40;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $realtime, text);
    if (errors > error_limit) begin
      $display("FAIL too many errors");
      $finish;
    end
  endtask

  // UPSTREAM CELLS
  int dly [8] = '{41, 0, 96, 27, 69, 13, 82, 55};   // clk_dec cycles, spread of 1.5 slots

  int  unsync_before [8];          // cells below this index are unsynchronized idle
  int  unsync_from [8];            // cells from this index ...
  int  unsync_to   [8];            // ... up to this one are unsynchronized idle as well
  int  epoch_wrap  [8][4];         // from this upstream wrap on ...
  int  epoch_value [8][4];         // ... the link stamps this epoch
  bit  bad_cell    [8][NCELL];     // uncorrectable cells
  bit  link_up     [8];            // receiver framed and decoder fed
  int  renumber_at   [8][6];       // from this cell on ...
  int  renumber_by   [8][6];       // ... the link numbers its cells this many slots lower,
  int  renumber_keep [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};  // except this one

  int  c_done  [8][NCELL];         // clk_sym cycle of codeword word 62, or -1
  int  c_type  [8][NCELL];
  int  c_epoch [8][NCELL];
  int  c_ok    [8][NCELL];         // good header of type data or idle
  int  c_slot  [8][NCELL];         // header slot of a good cell

  function automatic int link_source(input int l);
    return 'h100 + l;
  endfunction

  function automatic int cell_slot(input int l, input int n);
    int by;
    by = 0;
    for (int j = 0; j < 6; j++)
      if (renumber_at[l][j] >= 0 && n >= renumber_at[l][j]) by = renumber_by[l][j];
    if (n == renumber_keep[l]) by = 0;
    return (n - by + 4 * SLOTS) % SLOTS;
  endfunction

  function automatic int cell_epoch_of(input int l, input int n);
    int e;
    e = 0;
    for (int j = 0; j < 4; j++)
      if (epoch_wrap[l][j] >= 0 && n / SLOTS >= epoch_wrap[l][j]) e = epoch_value[l][j];
    return e;
  endfunction

  function automatic int cell_type_of(input int l, input int n);
    if (n < unsync_before[l] || (n >= unsync_from[l] && n < unsync_to[l])) return 3;
    if ((n * 7 + l * 3) % 19 == 5) return 2;
    return 1;
  endfunction

  function automatic logic [7:0] pay(input int l, input int n, input int j);
    logic [31:0] x;
    x = 32'(l) * 32'd40503 + 32'(n) * 32'd2654435 + 32'(j) * 32'd97 + 32'h5bd1;
    x = x ^ (x >> 11);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  // DECODER OUTPUT STREAMS
  // A clk_dec reset, however short, kills the cells in progress, as it does
  // in the decoder.
  int active_cell [8];
  int gdec = 0;
  bit dec_reset_hit = 1'b0;

  initial for (int l = 0; l < 8; l++) active_cell[l] = -1;

  always @(negedge rst_dec_n) dec_reset_hit = 1'b1;

  always @(posedge clk_dec) begin
    int p, n, w, k;
    k = sym_cycle();
    for (int l = 0; l < 8; l++) begin
      logic [7:0]  b0, b1;
      logic [39:0] hdr;
      logic        start, valid_word, ok;
      logic [15:0] data;
      p = gdec - BASE - dly[l];
      start = 1'b0;
      valid_word = 1'b0;
      data = 16'($urandom);
      hdr  = {$urandom, 8'($urandom)};
      ok   = 1'b0;
      if (p >= 0 && rst_dec_n && rst_sym_n && !dec_reset_hit) begin
        n = p / 64;
        w = p % 64;
        if (w == 0) begin
          active_cell[l] = (link_up[l] && n < NCELL) ? n : -1;
          if (active_cell[l] >= 0) begin
            c_type[l][n]  = cell_type_of(l, n);
            c_epoch[l][n] = cell_epoch_of(l, n);
            c_ok[l][n]    = !bad_cell[l][n] && c_type[l][n] != 3;
            c_done[l][n]  = -1;
          end
        end
        if (active_cell[l] == n && w < 63) begin
          valid_word = 1'b1;
          start = (w == 0);
          if (w == 0) begin
            ok = !bad_cell[l][n];
            c_slot[l][n] = cell_slot(l, n);
            if (ok)
              hdr = {8'(c_epoch[l][n]), 12'(c_type[l][n] == 3 ? $urandom : c_slot[l][n]),
                     4'(c_type[l][n]), 12'(link_source(l)), 4'h0};
          end
          b0 = 8'($urandom);
          b1 = 8'($urandom);
          if (w >= 3 && w <= 54) begin
            b0 = pay(l, n, 2 * w - 6);
            b1 = pay(l, n, 2 * w - 5);
          end
          data = {b1, b0};
          if (w == 62) begin
            c_done[l][n] = k;
            model_schedule_event(l, n, k);
            if (!bad_cell[l][n]) model_schedule_flag(l, c_type[l][n] == 3, k);
          end
        end
      end else begin
        active_cell[l] = -1;
      end
      dec_cell_start[l]      <= start;
      dec_hdr_ok[l]          <= start ? ok : 1'($urandom);
      dec_hdr[l*40 +: 40]    <= hdr;
      dec_out_valid[l]       <= valid_word;
      dec_out_index[l*6 +: 6] <= valid_word ? 6'(p % 64) : 6'($urandom);
      dec_out_data[l*16 +: 16] <= data;
    end
    gdec++;
    dec_reset_hit = 1'b0;
  end

  // RECEIVER STATE
  logic [7:0]  framed_drive  = '0;
  logic [7:0]  loss_drive    = '0;
  logic [7:0]  request_drive = '0;
  logic [15:0] mode_drive    = '0;

  always @(posedge clk_sym) begin
    rx_framed       <= framed_drive;
    rx_loss         <= loss_drive;
    rx_test_request <= request_drive;
    tx_mode_request <= mode_drive;
    loss_drive = '0;
  end

  // The configuration copy becomes valid a while after every clk_sym reset,
  // unless a test holds it back.
  bit config_hold = 1'b0;
  int config_wait = 0;

  always @(posedge clk_sym) begin
    config_wait = rst_sym_n ? config_wait + 1 : 0;
    lane_config_valid <= rst_sym_n && config_wait > 40 && !config_hold;
  end

  // A receiver in a test mode finishes the cell in progress and delivers no
  // more. Its framed flag falls framed_lag cycles after rx_test rises (never
  // when negative, and then the cells keep coming), and a loss pulse may
  // follow loss_lag cycles after it.
  int framed_lag [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int loss_lag   [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int test_age   [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  always @(negedge clk_sym)
    for (int l = 0; l < 8; l++) begin
      if (rx_test[l] !== 1'b1) begin
        test_age[l] = -1;
      end else begin
        test_age[l]++;
        if (test_age[l] == 0 && framed_lag[l] >= 0) link_up[l] = 1'b0;
        if (test_age[l] == framed_lag[l]) framed_drive[l] = 1'b0;
        if (test_age[l] == loss_lag[l]) loss_drive[l] = 1'b1;
      end
    end

  // Link l stops at the next clk_sym edge, with a one-cycle loss pulse.
  task automatic lose_link(input int l);
    link_up[l] = 1'b0;
    framed_drive[l] = 1'b0;
    loss_drive[l] = 1'b1;
  endtask

  task automatic restore_link(input int l);
    link_up[l] = 1'b1;
    framed_drive[l] = 1'b1;
  endtask

  // HOST BUS
  logic        bus_abort = 1'b0;
  int          cal_m [2][SLOTS][8];           // what the calendar should hold
  int          epoch_m [2];

  task automatic bus_access(input bit we, input logic [23:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(posedge clk_mgmt);
    bus_req   <= 1'b1;
    bus_we    <= we;
    bus_addr  <= addr;
    bus_wdata <= wdata;
    @(posedge clk_mgmt);
    bus_req <= 1'b0;
    #1;
    waited = 0;
    while (!bus_ack) begin
      @(posedge clk_mgmt);
      #1;
      waited++;
      if (bus_abort) begin
        rdata = 'x;
        err = 1'b1;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("bus access to %06h never completed", addr));
        rdata = 'x;
        err = 1'b1;
        return;
      end
    end
    rdata = bus_rdata;
    err   = bus_err;
  endtask

  task automatic bus_read(input logic [23:0] addr, output logic [31:0] rdata, output bit err);
    bus_access(1'b0, addr, '0, rdata, err);
  endtask

  task automatic bus_write(input logic [23:0] addr, input logic [31:0] wdata, output bit err);
    logic [31:0] unused;
    bus_access(1'b1, addr, wdata, unused, err);
  endtask

  function automatic logic [23:0] shadow_addr(input int s, input int o);
    return {WIN_SHADOW, 5'd0, 12'(s), 3'(o)};
  endfunction

  function automatic logic [23:0] page_addr(input int p, input int s, input int o);
    return {WIN_PAGE, 4'd0, 1'(p), 12'(s), 3'(o)};
  endfunction

  // Calendar contents for a variant: multicast, disabled entries and wrong
  // sources mixed in, or output o fed by link o in every slot (variant 3).
  function automatic int cal_pattern(input int variant, input int s, input int o);
    int port, source, enable;
    if (variant == 0) begin
      port   = (s % 8 == 3) ? 3 : (o + s) % 8;
      enable = ((s + 2 * o) % 13) != 0;
      source = ((3 * s + o) % 17 == 0) ? 'h200 + port : link_source(port);
    end else if (variant == 3) begin
      port   = o;
      enable = 1;
      source = link_source(o);
    end else if (variant == 2) begin
      // link 3 feeds outputs 0 to 3 and link 6 outputs 4 and 5 in every slot
      port   = (o < 4) ? 3 : (o < 6) ? 6 : (o + s) % 8;
      enable = ((s + o) % 29) != 5;
      source = ((5 * s + o) % 23 == 0) ? 'h300 + port : link_source(port);
    end else begin
      port   = (o + 3 * s + 1) % 8;
      enable = ((s + o) % 11) != 0;
      source = ((5 * s + o) % 19 == 0) ? 'h300 + port : link_source(port);
    end
    return (enable << 15) | (port << 12) | source;
  endfunction

  // Shadow page as the host sees it: the page other than the active one.
  task automatic write_shadow_page(input int variant);
    bit err;
    int shadow;
    shadow = 1 - int'(active_page);
    for (int s = 0; s < SLOTS; s++)
      for (int o = 0; o < 8; o++) begin
        bus_write(shadow_addr(s, o), 32'(cal_pattern(variant, s, o)), err);
        if (err) fail($sformatf("shadow write slot %0d output %0d refused", s, o));
        else cal_m[shadow][s][o] = cal_pattern(variant, s, o);
      end
  endtask

  task automatic check_page(input int p);
    logic [31:0] data;
    bit err;
    for (int s = 0; s < SLOTS; s++)
      for (int o = 0; o < 8; o++) begin
        bus_read(page_addr(p, s, o), data, err);
        checks++;
        if (err || data[15:0] !== 16'(cal_m[p][s][o]) || data[31] !== 1'b0
            || data[17:16] !== {^data[15:8], ^data[7:0]})
          fail($sformatf("page %0d slot %0d output %0d reads %08h err %0d, want %04h",
                         p, s, o, data, err, cal_m[p][s][o]));
      end
  endtask

  task automatic arm_flip(input int epoch, input bit expect_err);
    bit err;
    int shadow;
    shadow = 1 - int'(active_page);
    bus_write(REG_FLIP, 32'h100 | 32'(epoch), err);
    checks++;
    if (err != expect_err) fail($sformatf("arm with epoch %0d gave error %0d", epoch, err));
    if (!err) begin
      logic [31:0] data;
      bit          read_err;
      int          reads;
      epoch_m[shadow] = epoch;
      // bit 19 tells that clk_sym has seen the arm
      reads = 0;
      do begin
        bus_read(REG_FLIP, data, read_err);
        reads++;
      end while (data[19] !== 1'b1 && reads < 10);
      checks++;
      if (data[19] !== 1'b1) fail("REG_FLIP never shows the arm echoed by clk_sym");
    end
  endtask

  task automatic check_flip_register();
    logic [31:0] data;
    bit err;
    bus_read(REG_FLIP, data, err);
    checks++;
    if (err) fail("REG_FLIP read refused");
    // The register is sampled in clk_mgmt, so compare with the DUT's own
    // page state in that domain.
    if (data[16] !== (data[18] ^ data[17]))
      fail($sformatf("REG_FLIP %08h: armed disagrees with the pages", data));
    if (!data[16] && data[19] !== 1'b1)
      fail($sformatf("REG_FLIP %08h: no arm pending but the echo differs", data));
    if (data[7:0] !== 8'(epoch_m[data[17]]) || data[15:8] !== 8'(epoch_m[!data[17]]))
      fail($sformatf("REG_FLIP %08h: epochs %0d and %0d expected", data,
                     epoch_m[data[17]], epoch_m[!data[17]]));
  endtask

  // REFERENCE PIPELINE
  // A cycle-level reference of the documented slot pipeline. It tracks cells
  // by link and index, never by RAM contents, so every byte that reaches an
  // output is checked against the cell it should come from. The m_ state is
  // that of clk_sym cycle k, computed at the falling edge from cycle k-1.
  int  ev_pend_n [8];
  int  ev_pend_k [8];
  int  flag_pend_k [8];
  bit  flag_pend_v [8];
  bit  flag_level [8];                 // write side's unsynchronized flag

  task automatic model_schedule_event(input int l, input int n, input int k);
    if (c_ok[l][n]) begin
      ev_pend_n[l] = n;
      ev_pend_k[l] = k + 7;
    end
  endtask

  // Every cell with a good header sets or clears the unsynchronized flag in
  // the cycle that its event would be seen.
  task automatic model_schedule_flag(input int l, input bit unsync, input int k);
    flag_pend_k[l] = k + 7;
    flag_pend_v[l] = unsync;
    flag_level[l]  = unsync;
  endtask

  // resets
  bit  m_sym_high_prev, m_dec_high_prev;
  int  m_settle, m_dec_ready;
  // timer
  int  m_pos, m_acq, m_synced, m_acq_link, m_start_slot, m_quiet;
  int  m_acquired_ago;                 // cycles since the last acquisition
  bit  m_acq_now;                      // acquisition registered, acting in this cycle
  int  m_acq_now_link, m_acq_now_pos, m_acq_now_cell;
  int  m_acq_now_round;                // cycles the acquisition rounds its position up
  bit  m_parity_open, m_parity_skip;
  bit  m_dec_phase;                    // dec_phase of the cycle before
  int  rounded = 0;                    // acquisitions rounded up
  // links
  bit  m_lost [8];
  bit  m_lost_in [8];
  bit  m_rx_test [8];
  bit  m_request_in [8];
  bit  m_whole [8];
  bit  m_loss [8];                     // loss pulse, taken with m_lost
  bit  m_loss_in [8];
  bit  m_unsync [8];
  int  m_vn [8][16];                   // valid ring entry: cell index, or -1
  int  m_pn [8];                       // tag stage: present cell, or -1
  bit  m_live [8];
  int  m_missing [8];                  // slots read live with no present tag, in a row
  int  m_outside [8];                  // slots read with every good event just outside the window
  bit  m_seen_in [8];                  // good event not just outside since the last update
  bit  m_seen_out [8];                 // just-outside event since the last update
  int  m_value [8];                    // (h - s - 1) mod SLOTS of the last good event
  int  m_diff [8];                     // arrival offset of the last good event, unclamped
  int  m_value_seen [8][SLOTS];        // good events by (h - s - 1) mod SLOTS
  int  m_offset [8];
  bit  m_offset_valid [8];
  bit  m_stale_due [2];                // late offset seen, timer drops in two cycles
  bit  m_outside_due [2];              // the drop comes from an outside count
  // page state
  bit  m_active;
  bit  m_req_sync0, m_req_sync1;
  bit  req_at_edge;
  bit  m_armed_sampled;
  bit  m_vote [8];
  int  m_active_epoch;
  bit  m_epoch_ok [8];
  int  m_cal_page, m_cal_slot;
  // gather and decision
  int  m_entry [8];
  bit  m_g_unsync [8];
  int  m_mode [8];                     // registered mode request
  int  m_mode_in [8];
  bit  m_live_sampled [8];
  bit  m_sel_fwd [8];
  int  m_sel_port [8], m_sel_n [8], m_sel_epoch [8], m_sel_source [8], m_sel_type [8];
  int  m_out_code [8], m_in_code [8];
  int  m_out_reason [8];               // for code 5: 1 idle cell, 2 unsynchronized flag
  int  m_sel_mode [8];
  bit  m_pend_cut [8];
  bit  m_parity_pulse;
  // transmit
  bit  m_cur_fwd [8];
  int  m_cur_port [8], m_cur_n [8];
  int  m_cur_type [8], m_cur_epoch [8], m_cur_source [8], m_cur_mode [8];
  bit  m_cur_cut [8];
  bit  m_acq_fill;
  bit  m_fill [8];
  bit  m_filled [8];
  bit  m_fill_snap [8];
  bit  m_tx_start;
  int  m_tx_slot;
  // events
  int  m_ev_in [8], m_ev_out [8], m_ev_reason [8];
  bit  m_ev_fill [8];

  // bookkeeping for the scenarios
  int  last_acquire_link = -1;
  int  last_acquire_cell = -1;
  int  acquisitions = 0;
  int  commits = 0;
  int  drops = 0;
  int  stale_drops = 0;
  int  outside_drops = 0;
  bit  phase_moved [8];                // link delay changed since the phase reference was taken
  int  acquire_offset = 0;             // offset taken by the last acquisition
  int  count_data = 0;
  int  count_idle = 0;
  int  count_unsync = 0;
  int  count_fill = 0;
  int  count_parity = 0;
  bit  active_unknown = 1'b0;          // a reset hit the commit edge
  int  phase_ref_k = -1;               // cycle at which the slot of cell phase_ref_n is read
  int  phase_ref_n = -1;
  int  acq_check_k = -1;
  int  acq_check_slot = 0;
  int  acq_checks = 0;
  int  parity_page = -1, parity_slot = -1, parity_output = -1;

  always @(posedge clk_sym) req_at_edge = dut.u_host.requested_page;

  function automatic bit parity_good(input int word18);
    logic [17:0] w;
    w = 18'(word18);
    return !(^{w[16], w[7:0]}) && !(^{w[17], w[15:8]});
  endfunction

  function automatic int stored_word(input int p, input int s, input int o);
    logic [15:0] e;
    int word;
    e = 16'(cal_m[p][s][o]);
    word = int'({^e[15:8], ^e[7:0], e});
    if (p == parity_page && s == parity_slot && o == parity_output) word = word ^ 8;
    return word;
  endfunction

  task automatic model_reset_sym();
    m_pos = 0; m_acq = 0; m_synced = 0; m_acq_link = 0; m_start_slot = 0; m_quiet = 0;
    for (int l = 0; l < 8; l++) begin
      m_lost[l] = 1'b1;
      for (int e = 0; e < 16; e++) m_vn[l][e] = -1;
      m_pn[l] = -1; m_live[l] = 1'b0; m_vote[l] = 1'b0; m_epoch_ok[l] = 1'b0; m_missing[l] = 0;
      m_outside[l] = 0; m_seen_in[l] = 1'b0; m_seen_out[l] = 1'b0;
      m_live_sampled[l] = 1'b0;
      m_sel_fwd[l] = 1'b0; m_sel_port[l] = 0; m_sel_n[l] = -1; m_sel_epoch[l] = 0;
      m_sel_source[l] = 0; m_sel_type[l] = 0; m_out_code[l] = 0; m_in_code[l] = 0;
      m_pend_cut[l] = 1'b0; m_cur_fwd[l] = 1'b0; m_cur_port[l] = 0; m_cur_n[l] = -1;
      m_cur_type[l] = 0; m_cur_epoch[l] = 0; m_cur_source[l] = 0;
      m_cur_cut[l] = 1'b0; m_fill[l] = 1'b0; m_filled[l] = 1'b0; m_fill_snap[l] = 1'b0;
      m_ev_in[l] = 0; m_ev_out[l] = 0; m_ev_fill[l] = 1'b0; m_ev_reason[l] = 0;
      m_rx_test[l] = 1'b0; m_whole[l] = 1'b0; m_g_unsync[l] = 1'b0; m_out_reason[l] = 0;
      m_loss[l] = 1'b0;
      m_mode[l] = 3; m_sel_mode[l] = 3; m_cur_mode[l] = 3;
      ev_pend_k[l] = -1;
      // The flag restarts from the write side's level within a few cycles,
      // long before a slot is usable again.
      flag_pend_k[l] = -1;
      m_unsync[l] = flag_level[l];
    end
    m_armed_sampled = 1'b0; m_active_epoch = 0; m_acq_fill = 1'b0; m_acquired_ago = 0;
    m_acq_now = 1'b0; m_acq_now_link = 0; m_acq_now_pos = 0; m_acq_now_cell = 0;
    m_acq_now_round = 0; m_parity_open = 1'b1; m_parity_skip = 1'b0;
    m_stale_due[0] = 1'b0; m_stale_due[1] = 1'b0;
    m_outside_due[0] = 1'b0; m_outside_due[1] = 1'b0;
    m_tx_start = 1'b0; m_parity_pulse = 1'b0;
    m_settle = 0;
  endtask

  task automatic model_step(input int k);
    int  slot, cyc, n;
    bit  dec_ok, settled, track_ok, any_live;
    bit  good [8];
    bit  acquire_now;
    int  acquire_link, acquire_pos, acquire_cell, acquire_round;
    bit  parity_skip;
    bit  header_load, drop, commit;
    bit  joins [8];
    bit  cut_now [8];
    bit  forward [8];
    bit  used [8];
    bit  named [8];
    bit  usable;
    bit  fill_next [8];
    bit  absent [8];
    bit  test_next [8];
    bit  live_next;
    bit  leave [8];
    bit  stale, stale_outside;

    // COMBINATIONAL VALUES OF CYCLE k-1
    slot     = m_pos / 128;
    cyc      = m_pos % 128;
    settled  = m_settle >= 7;
    dec_ok   = m_dec_ready >= 4;
    track_ok = dec_ok && settled;
    any_live = 1'b0;
    for (int l = 0; l < 8; l++) if (m_live[l]) any_live = 1'b1;

    // A link in a receive test mode counts as lost. The mode starts at a
    // slot boundary while the timer is acquired and at once otherwise.
    for (int l = 0; l < 8; l++) begin
      absent[l]    = m_lost[l] || m_rx_test[l];
      test_next[l] = m_request_in[l] && (m_rx_test[l] || !m_acq || cyc == 127);
      if (flag_pend_k[l] >= 0 && flag_pend_k[l] <= k - 1) begin
        m_unsync[l]    = flag_pend_v[l];
        flag_pend_k[l] = -1;
      end
    end

    // The acquiring event is registered, so the acquisition acts one cycle
    // after the event.
    acquire_now  = m_acq_now;
    acquire_link = m_acq_now_link;
    acquire_pos  = m_acq_now_pos;
    acquire_cell = m_acq_now_cell;
    acquire_round = m_acq_now_round;
    for (int l = 0; l < 8; l++) begin
      good[l] = 1'b0;
      if (ev_pend_k[l] == k - 1) begin
        good[l] = track_ok && !absent[l];
        ev_pend_k[l] = -1;
      end
    end
    m_acq_now = 1'b0;
    if (!m_acq && !acquire_now && !m_stale_due[0] && !m_parity_skip)
      for (int l = 7; l >= 0; l--)
        if (good[l]) begin
          m_acq_now      = 1'b1;
          m_acq_now_link = l;
          m_acq_now_cell = ev_pend_n[l];
          // The timer keeps its parity, so the position rounds up when the
          // timer reads the other parity in event cycles.
          m_acq_now_round = (m_pos + LEAD) % 2;
          m_acq_now_pos  = (cell_slot(l, ev_pend_n[l]) * 128 - LEAD + 2 + m_acq_now_round
                            + (m_offset_valid[l] ? m_offset[l] : 0) + 4 * POS_MOD) % POS_MOD;
          acquire_offset = m_offset_valid[l] ? m_offset[l] : 0;
        end

    header_load = cyc == TX_START - 1 && !acquire_now;

    // TIMER PARITY
    // Once clk_dec runs after the reset, the free-running timer skips a
    // count if needed so that it reads the parity of LEAD in event cycles.
    parity_skip = m_parity_skip;
    m_parity_skip = 1'b0;
    if (header_load || acquire_now) begin
      m_parity_open = 1'b0;
    end else if (m_parity_open && dec_ok && cyc < TX_START - 4) begin
      m_parity_open = 1'b0;
      m_parity_skip = !m_acq && (m_pos + int'(m_dec_phase) + LEAD) % 2 != 0;
    end
    drop        = m_acq && m_synced && cyc == C_DECIDE && !any_live && m_quiet == SLOTS - 1;
    usable      = m_acq && m_synced;

    for (int l = 0; l < 8; l++)
      joins[l] = m_acq && m_synced && slot == 0 && cyc == 1 && m_pn[l] >= 0 && !absent[l] && dec_ok;

    commit = 1'b0;
    if (m_acq && m_synced && slot == 0 && cyc == 2 && m_armed_sampled) begin
      bit yes, no;
      yes = 1'b0;
      no  = 1'b0;
      for (int l = 0; l < 8; l++)
        if (m_live[l] && m_pn[l] >= 0) begin
          if (m_vote[l]) yes = 1'b1;
          else           no  = 1'b1;
        end
      commit = yes && !no;
    end

    for (int o = 0; o < 8; o++)
      cut_now[o] = m_cur_fwd[o] && (m_cur_cut[o] || !m_whole[m_cur_port[o]]);

    for (int l = 0; l < 8; l++) begin
      used[l]  = 1'b0;
      named[l] = 1'b0;
    end
    for (int o = 0; o < 8; o++) begin
      int port;
      bit par, en;
      port = (m_entry[o] >> 12) & 7;
      par  = parity_good(m_entry[o]);
      en   = (m_entry[o] >> 15) & 1;
      forward[o] = usable && m_mode[o] == 0 && par && en && m_live_sampled[port] && m_pn[port] >= 0
                   && c_type[port][m_pn[port] < 0 ? 0 : m_pn[port]] == 1
                   && m_epoch_ok[port] && (m_entry[o] & 'hFFF) == link_source(port);
      if (forward[o]) used[port] = 1'b1;
      if (m_mode[o] == 0 && par && en) named[port] = 1'b1;
    end

    for (int o = 0; o < 8; o++)
      fill_next[o] = acquire_now || (m_acq_fill && !header_load)
                     || (cyc != TX_START - 1 && cyc != TX_START && cut_now[o]);

    // OFFSETS
    // An offset past LATEST drops the timer and invalidates every offset at
    // the end of the second cycle after its event. No event is measured in
    // the cycle of a drop.
    stale = m_stale_due[0];
    stale_outside = m_outside_due[0];
    if (stale)
      for (int l = 0; l < 8; l++) m_offset_valid[l] = 1'b0;
    m_stale_due[0] = m_stale_due[1];
    m_stale_due[1] = 1'b0;
    m_outside_due[0] = m_outside_due[1];
    m_outside_due[1] = 1'b0;
    if (m_acq && !stale && !drop)
      for (int l = 0; l < 8; l++)
        if (good[l]) begin
          int diff;
          n = ev_pend_n[l];
          diff = (m_pos - (cell_slot(l, n) * 128 - LEAD) + 4 * POS_MOD) % POS_MOD;
          if (diff >= POS_MOD / 2) diff -= POS_MOD;
          m_diff[l]  = diff;
          m_value[l] = (cell_slot(l, n) - slot - 1 + 4 * SLOTS) % SLOTS;
          if (diff >= -512 && diff < 512) begin
            m_offset[l] = diff & ~1;
            m_offset_valid[l] = 1'b1;
          end
          if (diff > LATEST && diff < 512 && !m_stale_due[0]) m_stale_due[1] = 1'b1;
        end

    // OUTSIDE COUNTS
    // Updated in cycle 10 from the good events since the last update. An
    // event in cycle 10 counts toward the next one.
    for (int l = 0; l < 8; l++) begin
      if (acquire_now || drop || stale) begin
        m_outside[l]  = 0;
        m_seen_in[l]  = 1'b0;
        m_seen_out[l] = 1'b0;
        continue;
      end
      if (m_acq && m_synced && cyc == C_DECIDE) begin
        if (m_live[l] || !any_live || absent[l] || m_seen_in[l]) m_outside[l] = 0;
        else if (m_seen_out[l])                                   m_outside[l]++;
        if (m_outside[l] == SLOTS && !m_stale_due[0]) begin
          m_stale_due[1]   = 1'b1;
          m_outside_due[1] = 1'b1;
        end
        m_seen_in[l]  = 1'b0;
        m_seen_out[l] = 1'b0;
      end
      if (good[l] && m_acq && m_acquired_ago > 2) begin
        int value;
        value = (cell_slot(l, ev_pend_n[l]) - slot - 1 + 4 * SLOTS) % SLOTS;
        if ((value >= 8 && value <= 10) || value >= SLOTS - 2) m_seen_out[l] = 1'b1;
        else                                                   m_seen_in[l]  = 1'b1;
        m_value_seen[l][value]++;
      end
    end

    // TAG STAGE, before this cycle's ring updates
    if (cyc == 0)
      for (int l = 0; l < 8; l++) begin
        n = m_vn[l][slot % 16];
        m_pn[l] = (n >= 0 && cell_slot(l, n) == slot) ? n : -1;
      end

    // RING TAGS
    for (int l = 0; l < 8; l++) begin
      if (!dec_ok || absent[l] || acquire_now)
        for (int e = 0; e < 16; e++) m_vn[l][e] = -1;
      else if (cyc == 0)
        m_vn[l][slot % 16] = -1;
      if (acquire_now) begin
        if (acquire_link == l && !absent[l] && dec_ok) m_vn[l][cell_slot(l, acquire_cell) % 16] = acquire_cell;
      end else if (good[l] && m_acq) begin
        // no tag is taken in the two cycles right after an acquisition
        n = ev_pend_n[l];
        if ((cell_slot(l, n) - slot - 1 + 4 * SLOTS) % SLOTS < 8 && m_acquired_ago > 2)
          m_vn[l][cell_slot(l, n) % 16] = n;
      end
    end

    // CLASSIFY STAGE
    if (cyc == 1) begin
      m_armed_sampled = m_req_sync1 ^ m_active;
      for (int l = 0; l < 8; l++)
        m_vote[l] = m_pn[l] >= 0 && c_epoch[l][m_pn[l]] == epoch_m[!m_active];
    end

    // CALENDAR READ STAGE, with the page as left by the commit stage
    if (cyc == 3) begin
      m_active_epoch = epoch_m[m_active];
      m_cal_page = m_active;
      m_cal_slot = slot;
      for (int l = 0; l < 8; l++)
        m_epoch_ok[l] = m_pn[l] >= 0 && c_epoch[l][m_pn[l]] == m_active_epoch;
    end
    if (commit) begin
      m_active = !m_active;
      commits++;
    end

    // GATHER AND MATCH STAGES
    if (cyc == C_GATHER)
      for (int o = 0; o < 8; o++) begin
        m_entry[o]    = stored_word(m_cal_page, m_cal_slot, o);
        m_g_unsync[o] = m_unsync[(m_entry[o] >> 12) & 7];
      end
    if (cyc == C_MATCH)
      for (int l = 0; l < 8; l++) m_live_sampled[l] = m_live[l];

    // DECISION STAGE
    m_parity_pulse = 1'b0;
    if (cyc == C_DECIDE) begin
      for (int o = 0; o < 8; o++) begin
        int port, word;
        bit par, en;
        word = m_entry[o];
        port = (word >> 12) & 7;
        par  = parity_good(word);
        en   = (word >> 15) & 1;
        if (usable && !par) m_parity_pulse = 1'b1;
        m_sel_fwd[o]    = forward[o];
        m_sel_port[o]   = port;
        m_sel_n[o]      = forward[o] ? m_pn[port] : -1;
        m_sel_epoch[o]  = forward[o] ? c_epoch[port][m_pn[port]] : m_active_epoch;
        m_sel_source[o] = forward[o] ? link_source(port) : 0;
        m_sel_type[o]   = !usable ? 3 : forward[o] ? 1 : 2;
        m_sel_mode[o]   = m_mode[o];
        m_out_reason[o] = 0;
        if      (m_mode[o] != 0)                  m_out_code[o] = 9;
        else if (!usable)                         m_out_code[o] = 8;
        else if (!par)                            m_out_code[o] = 2;
        else if (!en)                             m_out_code[o] = 1;
        else if (!m_live_sampled[port])           m_out_code[o] = 3;
        else if (m_pn[port] < 0) begin
          m_out_code[o]   = m_g_unsync[o] ? 5 : 4;
          m_out_reason[o] = 2;
        end
        else if (c_type[port][m_pn[port]] != 1) begin
          m_out_code[o]   = 5;
          m_out_reason[o] = 1;
        end
        else if (!m_epoch_ok[port])               m_out_code[o] = 6;
        else if ((word & 'hFFF) != link_source(port)) m_out_code[o] = 7;
        else                                      m_out_code[o] = 0;
        m_pend_cut[o] = forward[o] && !m_whole[port];
      end
      for (int l = 0; l < 8; l++) begin
        if      (!usable)                     m_in_code[l] = 0;
        else if (!m_live_sampled[l])          m_in_code[l] = (m_pn[l] >= 0) ? 7 : 0;
        else if (m_pn[l] < 0)                 m_in_code[l] = 6;
        else if (c_type[l][m_pn[l]] != 1)     m_in_code[l] = 2;
        else if (used[l])                     m_in_code[l] = 1;
        else if (!named[l])                   m_in_code[l] = 5;
        else if (!m_epoch_ok[l])              m_in_code[l] = 3;
        else                                  m_in_code[l] = 4;
      end
    end else begin
      for (int o = 0; o < 8; o++)
        if (m_sel_fwd[o] && !m_whole[m_sel_port[o]]) m_pend_cut[o] = 1'b1;
    end

    // TRANSMIT SIDE
    m_tx_start = header_load;
    if (header_load) begin
      for (int o = 0; o < 8; o++) begin
        m_cur_cut[o]    = m_pend_cut[o] || (m_sel_fwd[o] && !m_whole[m_sel_port[o]]);
        m_cur_mode[o]   = m_sel_mode[o];
        m_cur_fwd[o]    = m_sel_fwd[o];
        m_cur_port[o]   = m_sel_port[o];
        m_cur_n[o]      = m_sel_n[o];
        m_cur_type[o]   = m_sel_type[o];
        m_cur_epoch[o]  = m_sel_epoch[o];
        m_cur_source[o] = m_sel_source[o];
        m_fill_snap[o]  = m_filled[o] || m_fill[o];
        m_filled[o]     = 1'b0;
      end
      m_acq_fill = 1'b0;
      m_tx_slot  = (slot + 6) % SLOTS;
    end else begin
      for (int o = 0; o < 8; o++) begin
        if (cut_now[o]) m_cur_cut[o] = 1'b1;
        m_filled[o] = m_filled[o] || m_fill[o];
      end
      if (acquire_now) m_acq_fill = 1'b1;
    end
    for (int o = 0; o < 8; o++) m_fill[o] = fill_next[o];

    // SLOT EVENTS
    if (cyc == TX_START)
      for (int i = 0; i < 8; i++) begin
        m_ev_in[i]   = m_in_code[i];
        m_ev_out[i]  = m_out_code[i];
        m_ev_reason[i] = m_out_reason[i];
        m_ev_fill[i] = m_fill_snap[i];
      end

    // MISSING-SLOT COUNTS
    // A live link leaves once a whole wrap of its slots had no present tag.
    for (int l = 0; l < 8; l++) begin
      leave[l] = 1'b0;
      if (acquire_now || drop || stale) begin
        m_missing[l] = 0;
      end else if (m_acq && m_synced && cyc == C_DECIDE) begin
        m_missing[l] = (m_live[l] && m_pn[l] < 0) ? m_missing[l] + 1 : 0;
        leave[l]     = m_live[l] && m_missing[l] == SLOTS;
      end
    end

    // LIVE LINKS
    // Cells on the wire stay whole from a receive test mode until the link
    // is live again or declares a loss after the mode.
    for (int l = 0; l < 8; l++) begin
      live_next  = (m_live[l] || joins[l]) && !absent[l] && dec_ok && m_acq && !drop && !stale
                   && !acquire_now && !leave[l];
      m_whole[l] = live_next || m_rx_test[l] || (m_whole[l] && !m_live[l] && !m_loss[l]);
      m_live[l]  = live_next;
    end

    m_acquired_ago = acquire_now ? 1 : m_acquired_ago + 1;

    // TIMER
    if (acquire_now) begin
      m_pos        = acquire_pos;
      m_acq        = 1;
      m_synced     = 0;
      m_acq_link   = acquire_link;
      m_start_slot = cell_slot(acquire_link, acquire_cell);
      m_quiet      = 0;
      acquisitions++;
      if (acquire_round != 0) rounded++;
      last_acquire_link = acquire_link;
      last_acquire_cell = acquire_cell;
      // The acquiring slot leaves READ_DELAY + TX_START cycles after the
      // decoder finished its cell, or at the phase kept from before. A link
      // whose delay moved acquires with the offset it had before the move.
      if (phase_ref_n < 0) begin
        phase_ref_k = c_done[acquire_link][last_acquire_cell] + READ_DELAY;
        phase_ref_n = last_acquire_cell;
      end
      if (phase_moved[acquire_link])
        acq_check_k = c_done[acquire_link][last_acquire_cell] + READ_DELAY - acquire_offset + TX_START
                      - acquire_round;
      else
        acq_check_k = phase_ref_k + 128 * (last_acquire_cell - phase_ref_n) + TX_START - acquire_round;
      acq_check_slot = (cell_slot(acquire_link, last_acquire_cell) + 6) % SLOTS;
    end else begin
      m_pos = (m_pos + (parity_skip ? 2 : 1)) % POS_MOD;
      if (drop || stale) begin
        if (m_acq) drops++;
        if (stale && m_acq && stale_outside) begin
          outside_drops++;
          $display("%0t timer dropped on an outside count", $realtime);
        end else if (stale && m_acq) begin
          stale_drops++;
          $display("%0t timer dropped on a late offset", $realtime);
        end
        // With every offset invalid the next acquisition sets a new phase.
        if (stale) begin
          phase_ref_n = -1;
          for (int l = 0; l < 8; l++) phase_moved[l] = 1'b0;
        end
        m_acq    = 0;
        m_synced = 0;
      end else if (cyc == 0 && m_acq && slot == m_start_slot) begin
        m_synced = 1;
      end
      if (m_acq && m_synced && cyc == C_DECIDE) m_quiet = any_live ? 0 : (m_quiet + 1) % SLOTS;
    end

    // REGISTERED INPUTS
    for (int l = 0; l < 8; l++) begin
      m_lost[l]    = m_lost_in[l];
      m_loss[l]    = m_loss_in[l];
      m_rx_test[l] = test_next[l];
      m_mode[l]    = m_mode_in[l];
    end
    m_req_sync1 = m_req_sync0;
    m_req_sync0 = req_at_edge;
  endtask

  always @(negedge clk_sym) begin
    int k;
    k = sym_cycle();
    if (!rst_board_sym_n) begin
      m_active    = 1'b0;
      m_req_sync0 = 1'b0;
      m_req_sync1 = 1'b0;
      for (int l = 0; l < 8; l++) begin
        m_offset[l]       = 0;
        m_offset_valid[l] = 1'b0;
      end
    end
    // Resets move only 2 ns after a rising edge, so the level seen at the
    // previous falling edge is the level the flops saw at the rising edge.
    if (!rst_sym_n || !m_sym_high_prev) begin
      model_reset_sym();
    end else begin
      model_step(k);
      m_settle = (m_settle < 7) ? m_settle + 1 : 7;
    end
    // A clk_dec reset also kills every cell event still on its way.
    if (!rst_dec_n)
      for (int l = 0; l < 8; l++) begin
        ev_pend_k[l]   = -1;
        flag_pend_k[l] = -1;
        flag_level[l]  = 1'b0;
        m_unsync[l]    = 1'b0;
      end
    if (!rst_dec_n || !rst_sym_n || !m_dec_high_prev || !m_sym_high_prev) m_dec_ready = 0;
    else m_dec_ready = (m_dec_ready < 4) ? m_dec_ready + 1 : 4;
    m_sym_high_prev = rst_sym_n;
    m_dec_high_prev = rst_dec_n;
    m_dec_phase     = dec_phase;
    for (int l = 0; l < 8; l++) begin
      m_lost_in[l]    = rx_loss[l] || !rx_framed[l];
      m_loss_in[l]    = rx_loss[l];
      m_request_in[l] = rx_test_request[l];
      m_mode_in[l]    = lane_config_valid ? int'(tx_mode_request[2*l +: 2]) : 3;
    end
    if (rst_board_sym_n) check_cycle(k);
  end

  // CHECKS OF EVERY CYCLE
  // While clk_dec is in reset dec_phase stands still and no strobe is due.
  int strobe_free_until = 0;
  int cur_tx_k = -1;
  bit fill_seen [8];
  bit fill_in_cell [8];
  int strobe_phase = 0;
  int strobes = 0;
  int fill_cycles = 0;                 // cycles with fill on some output
  int out_codes [16];                  // output codes seen at the strobes
  int idle_code5 = 0;                  // code 5 for a present idle cell
  int unsync_code5 = 0;                // code 5 for a missing cell under the flag
  int in_code5 = 0;                    // input code 5
  logic [15:0] last_tx_mode = '1;

  int dut_drops = 0;                   // falls of timer_acquired outside clk_sym resets
  int dut_drop_k [8];                  // cycles of the first of them
  int dut_rise_k = -1;                 // cycle of the last rise of timer_acquired
  int last_start_k = -1;               // cycle of the last tx_start since the clk_sym reset
  int start_checks = 0;
  bit acquired_before = 1'b0;
  int forwarded_from [8];              // slots in which some output forwards the link

  // WHOLE CELLS
  // Apart from the reference, every data cell sent must carry in each byte
  // before its fill the payload of one input cell with its own link, slot
  // and epoch.
  int         sent_k      [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int         sent_source [8];
  int         sent_slot   [8];
  int         sent_epoch  [8];
  bit         sent_cut    [8];
  bit         sent_kept   [8][104];
  logic [7:0] sent_byte   [8][104];
  bit         whole_seen  [8][NCELL];  // cell sent whole under its own header
  int         whole_checks = 0;

  task automatic check_whole(input int o);
    int l, s, kept, found, best, best_count, count, newest;
    kept = 0;
    for (int b = 0; b < 104; b++) kept += sent_kept[o][b];
    if (kept == 0) return;
    checks++;
    whole_checks++;
    l = sent_source[o] - link_source(0);
    if (l < 0 || l > 7) begin
      fail($sformatf("output %0d sent a data cell of source %03h", o, sent_source[o]));
      return;
    end
    s = (sent_slot[o] - 6 + SLOTS) % SLOTS;
    newest = upstream_cell(l) < NCELL ? upstream_cell(l) : NCELL - 1;

    found = -1;
    for (int n = newest; n >= 0 && n > newest - 3 * SLOTS && found < 0; n--)
      if (c_ok[l][n] && c_done[l][n] >= 0 && c_done[l][n] < sent_k[o] && c_type[l][n] == 1
          && c_slot[l][n] == s && c_epoch[l][n] == sent_epoch[o]) begin
        count = 0;
        for (int b = 0; b < 104; b++)
          if (sent_kept[o][b] && sent_byte[o][b] === pay(l, n, b)) count++;
        if (count == kept) found = n;
      end
    if (found >= 0) begin
      if (kept == 104) whole_seen[l][found] = 1'b1;
      return;
    end

    best = -1;
    best_count = -1;
    for (int n = newest; n >= 0 && n > newest - 3 * SLOTS; n--)
      if (c_done[l][n] >= 0) begin
        count = 0;
        for (int b = 0; b < 104; b++)
          if (sent_kept[o][b] && sent_byte[o][b] === pay(l, n, b)) count++;
        if (count > best_count) begin
          best       = n;
          best_count = count;
        end
      end
    fail($sformatf({"output %0d sent link %0d slot %0d epoch %0d with %0d of its %0d payload bytes from cell %0d ",
                    "(slot %0d), none from a cell of that header completed before"},
                   o, l, s, sent_epoch[o], best_count, kept, best, best < 0 ? -1 : c_slot[l][best]));
  endtask

  task automatic check_cycle(input int k);
    int j;
    checks++;
    if (!rst_dec_n) strobe_free_until = k + 20;
    if ((^{tx_start, tx_fill, ev_strobe, live, timer_acquired, active_page, armed,
                    cal_parity_error, rx_test, tx_mode}) === 1'bx)
      fail($sformatf("unknown control output: tx_start %b fill %b strobe %b live %b acq %b page %b armed %b parity %b rx_test %b tx_mode %b",
                     tx_start, tx_fill, ev_strobe, live, timer_acquired, active_page, armed, cal_parity_error,
                     rx_test, tx_mode));
    if (!rst_sym_n) begin
      if (tx_start !== '0 || tx_fill !== '0 || live !== '0 || timer_acquired !== 1'b0
          || rx_test !== '0 || tx_mode !== '1)
        fail($sformatf("outputs not quiet in clk_sym reset: tx_start %02h fill %02h live %02h acquired %0b rx_test %02h tx_mode %04h",
                       tx_start, tx_fill, live, timer_acquired, rx_test, tx_mode));
      cur_tx_k = -1;
      for (int o = 0; o < 8; o++) sent_k[o] = -1;
      last_tx_mode = tx_mode;
      acquired_before = 1'b0;
      last_start_k = -1;
      return;
    end

    // START SPACING
    // A tx_start an odd number of cycles after the one before would move
    // every output lane's code-group boundary by half a group.
    if (tx_start[0] === 1'b1) begin
      if (last_start_k >= 0 && (k - last_start_k) % 2 != 0)
        fail($sformatf("tx_start %0d cycles after the one before", k - last_start_k));
      if (last_start_k >= 0) start_checks++;
      last_start_k = k;
    end
    if (acquired_before && !timer_acquired) begin
      if (dut_drops < 8) dut_drop_k[dut_drops] = k;
      dut_drops++;
    end
    if (!acquired_before && timer_acquired) dut_rise_k = k;
    acquired_before = timer_acquired;
    if (active_unknown) begin
      m_active = active_page;
      active_unknown = 1'b0;
    end
    if (timer_acquired !== 1'(m_acq))
      fail($sformatf("timer_acquired %0b, reference %0d", timer_acquired, m_acq));
    for (int l = 0; l < 8; l++)
      if (live[l] !== m_live[l])
        fail($sformatf("live[%0d] %0b, reference %0b", l, live[l], m_live[l]));
    if (active_page !== m_active)
      fail($sformatf("active_page %0b, reference %0b", active_page, m_active));
    if (cal_parity_error !== m_parity_pulse)
      fail($sformatf("cal_parity_error %0b, reference %0b", cal_parity_error, m_parity_pulse));
    if (cal_parity_error) count_parity++;
    if (tx_fill != '0) fill_cycles++;
    for (int l = 0; l < 8; l++)
      if (rx_test[l] !== m_rx_test[l])
        fail($sformatf("rx_test[%0d] %0b, reference %0b", l, rx_test[l], m_rx_test[l]));

    // transmit modes, which change only with tx_start
    for (int o = 0; o < 8; o++) begin
      if (tx_mode[o*2 +: 2] !== 2'(m_cur_mode[o]))
        fail($sformatf("tx_mode[%0d] %0d, reference %0d", o, tx_mode[o*2 +: 2], m_cur_mode[o]));
      if (tx_mode[o*2 +: 2] !== last_tx_mode[o*2 +: 2] && tx_start[o] !== 1'b1)
        fail($sformatf("tx_mode[%0d] changes from %0d to %0d without tx_start", o,
                       last_tx_mode[o*2 +: 2], tx_mode[o*2 +: 2]));
    end
    last_tx_mode = tx_mode;

    // acquisition timing, independent of the reference timer
    if (k == acq_check_k) begin
      acq_checks++;
      if (tx_start !== '1 || tx_slot[11:0] !== 12'(acq_check_slot) || tx_type[3:0] === 4'd3)
        fail($sformatf("acquiring slot not sent at cycle %0d: tx_start %02h slot %0d type %0d",
                       k, tx_start, tx_slot[11:0], tx_type[3:0]));
    end

    // tx_start and header
    if (tx_start !== {8{m_tx_start}})
      fail($sformatf("tx_start %02h, reference %0b", tx_start, m_tx_start));
    if (m_tx_start) begin
      cur_tx_k = k;
      for (int o = 0; o < 8; o++) begin
        if (tx_type[o*4 +: 4] !== 4'(m_cur_type[o]) || tx_epoch[o*8 +: 8] !== 8'(m_cur_epoch[o])
            || tx_source[o*12 +: 12] !== 12'(m_cur_source[o])
            || tx_slot[o*12 +: 12] !== (m_cur_type[o] == 3 ? 12'd0 : 12'(m_tx_slot)))
          fail($sformatf("output %0d header type %0d epoch %0d slot %0d source %03h, want %0d %0d %0d %03h",
                         o, tx_type[o*4 +: 4], tx_epoch[o*8 +: 8], tx_slot[o*12 +: 12],
                         tx_source[o*12 +: 12], m_cur_type[o], m_cur_epoch[o],
                         m_cur_type[o] == 3 ? 0 : m_tx_slot, m_cur_source[o]));
        case (m_cur_type[o])
          1:       count_data++;
          2:       count_idle++;
          default: count_unsync++;
        endcase
        fill_in_cell[o] = 1'b0;
      end
    end

    // payload and fill of the cells on the wire
    if (cur_tx_k >= 0) begin
      j = k - cur_tx_k;
      for (int o = 0; o < 8; o++) begin
        if (tx_fill[o] !== m_fill[o])
          fail($sformatf("output %0d tx_fill %0b at cell symbol %0d, reference %0b",
                         o, tx_fill[o], j, m_fill[o]));
        if (tx_fill[o] && !fill_seen[o]) count_fill++;
        fill_seen[o] = tx_fill[o];
        if (tx_fill[o] && j < 2) fail($sformatf("output %0d fill on comma symbol %0d", o, j));
        if (tx_fill[o]) fill_in_cell[o] = 1'b1;
        if (j >= 8 && j < 112 && !fill_in_cell[o]) begin
          logic [7:0] want;
          want = (m_cur_n[o] >= 0) ? pay(m_cur_port[o], m_cur_n[o], j - 8) : 8'd0;
          if (tx_payload[o*8 +: 8] !== want)
            fail($sformatf("output %0d payload byte %0d is %02h, want %02h (link %0d cell %0d)",
                           o, j - 8, tx_payload[o*8 +: 8], want, m_cur_port[o], m_cur_n[o]));
        end
      end
    end

    for (int o = 0; o < 8; o++) begin
      if (tx_start[o] === 1'b1) begin
        // an acquisition may start the next cell early
        if (sent_k[o] >= 0) check_whole(o);
        for (int b = 0; b < 104; b++) sent_kept[o][b] = 1'b0;
        sent_k[o]      = (tx_type[o*4 +: 4] === 4'd1) ? k : -1;
        sent_source[o] = int'(tx_source[o*12 +: 12]);
        sent_slot[o]   = int'(tx_slot[o*12 +: 12]);
        sent_epoch[o]  = int'(tx_epoch[o*8 +: 8]);
        sent_cut[o]    = 1'b0;
      end
      if (sent_k[o] >= 0) begin
        j = k - sent_k[o];
        if (tx_fill[o] !== 1'b0) sent_cut[o] = 1'b1;
        if (j >= 8 && j < 112) begin
          sent_kept[o][j - 8] = !sent_cut[o];
          sent_byte[o][j - 8] = tx_payload[o*8 +: 8];
        end
        if (j == 111) begin
          check_whole(o);
          sent_k[o] = -1;
        end
      end
    end

    // slot events: two cycles, loaded at the end of a dec_phase cycle so the
    // strobe changes only between clk_dec edges, two or three cycles after tx_start
    case (strobe_phase)
      0: if (ev_strobe) begin
           strobes++;
           if (dec_phase) fail("ev_strobe starts in a dec_phase cycle, so it changed on a common edge");
           if (cur_tx_k < 0 || k - cur_tx_k < 2 || k - cur_tx_k > 3)
             fail($sformatf("ev_strobe %0d cycles after tx_start", k - cur_tx_k));
           for (int i = 0; i < 8; i++) begin
             if (ev_in_code[i*4 +: 4] !== 4'(m_ev_in[i]))
               fail($sformatf("ev_in_code[%0d] %0d, reference %0d", i, ev_in_code[i*4 +: 4], m_ev_in[i]));
             if (ev_out_code[i*4 +: 4] !== 4'(m_ev_out[i]))
               fail($sformatf("ev_out_code[%0d] %0d, reference %0d", i, ev_out_code[i*4 +: 4], m_ev_out[i]));
             if (ev_out_fill[i] !== m_ev_fill[i])
               fail($sformatf("ev_out_fill[%0d] %0b, reference %0b", i, ev_out_fill[i], m_ev_fill[i]));
             out_codes[ev_out_code[i*4 +: 4]]++;
             if (ev_in_code[i*4 +: 4] == 4'd1) forwarded_from[i]++;
             if (ev_out_code[i*4 +: 4] == 4'd5 && m_ev_reason[i] == 1) idle_code5++;
             if (ev_out_code[i*4 +: 4] == 4'd5 && m_ev_reason[i] == 2) unsync_code5++;
             if (ev_in_code[i*4 +: 4] == 4'd5) in_code5++;
           end
           strobe_phase = 1;
         end else if (cur_tx_k >= 0 && k - cur_tx_k == 4 && k > strobe_free_until) begin
           fail("no ev_strobe after tx_start");
         end
      1: begin
           if (!ev_strobe) fail("ev_strobe lasts one cycle only");
           strobe_phase = 2;
         end
      default: begin
           if (ev_strobe) fail("ev_strobe lasts more than two cycles");
           strobe_phase = 0;
         end
    endcase
  endtask

  // ASSERTIONS
  // Epochs cross into clk_sym unsynchronized. Whenever one changes, clk_sym
  // must not be looking at it: not the active page's, and no arm in flight
  // through the requested-page synchronizer.
  logic [15:0] epochs_seen = '0;

  always @(posedge clk_mgmt) begin
    #0.5;
    if (dut.page_epochs !== epochs_seen) begin
      for (int p = 0; p < 2; p++)
        if (dut.page_epochs[p*8 +: 8] !== epochs_seen[p*8 +: 8]) begin
          checks++;
          if (rst_board_mgmt_n && (p == int'(dut.active_page) || dut.armed_here
                                   || dut.armed_sampled
                                   || dut.requested_sync !== {2{dut.active_page}}))
            fail($sformatf("page %0d epoch changed while clk_sym may use it", p));
        end
      epochs_seen = dut.page_epochs;
    end
  end

  // No ring entry is read while the write side is filling it.
  bit [7:0] writing = '0;
  int       writing_entry [8];
  int       reads_checked = 0;

  for (genvar l = 0; l < 8; l++) begin : g_ring_check
    always @(posedge clk_dec) begin
      #0.1;
      if (dut.g_link[l].ram_we && dut.g_link[l].ram_addr[5:0] == 6'd0) begin
        writing[l] = 1'b1;
        writing_entry[l] = dut.g_link[l].ram_addr[9:6];
      end
      if (!rst_dec_n || (dut.g_link[l].ram_we && dut.g_link[l].ram_addr[5:0] == 6'd54))
        writing[l] = 1'b0;
    end

    always @(posedge clk_sym)
      if (dut.read_en[l]) begin
        reads_checked++;
        if (writing[l] && dut.read_entry[l] == 4'(writing_entry[l]))
          fail($sformatf("link %0d ring entry %0d read while it is written", l, writing_entry[l]));
      end
  end

  // RESETS
  // The checks of every cycle pause in a board reset, which leaves tx_mode
  // all ones. The reset also clears the offsets, so the next acquisition
  // sets a new slot phase.
  task automatic board_reset();
    last_tx_mode     = '1;
    for (int o = 0; o < 8; o++) sent_k[o] = -1;
    phase_ref_n      = -1;
    for (int l = 0; l < 8; l++) phase_moved[l] = 1'b0;
    acquired_before  = 1'b0;
    last_start_k     = -1;
    rst_board_sym_n  = 1'b0;
    rst_board_mgmt_n = 1'b0;
    rst_sym_n        = 1'b0;
    rst_dec_n        = 1'b0;
    rst_mgmt_n       = 1'b0;
    sym_in_reset     = 1'b1;
    repeat (20) @(posedge clk_sym);
    #2;
    rst_board_sym_n = 1'b1;
    rst_dec_n       = 1'b1;
    rst_sym_n       = 1'b1;
    @(posedge clk_mgmt);
    #1;
    rst_board_mgmt_n = 1'b1;
    rst_mgmt_n       = 1'b1;
    sym_in_reset     = 1'b0;
  endtask

  task automatic sym_reset_pulse(input int cycles);
    rst_sym_n    = 1'b0;
    sym_in_reset = 1'b1;
    for (int l = 0; l < 8; l++) begin
      link_up[l] = 1'b0;
      framed_drive[l] = 1'b0;
    end
    repeat (cycles) @(posedge clk_sym);
    #2;
    rst_sym_n = 1'b1;
    @(posedge clk_mgmt);
    #1;
    sym_in_reset = 1'b0;
  endtask

  task automatic dec_reset_pulse(input int cycles);
    @(posedge clk_sym);
    #2;
    rst_dec_n = 1'b0;
    repeat (cycles) @(posedge clk_sym);
    #2;
    rst_dec_n = 1'b1;
  endtask

  // SCENARIO TASKS
  function automatic int upstream_wrap_now();
    return (gdec - BASE) / (64 * SLOTS);
  endfunction

  // Waits until the reference timer reads this slot and cycle, and returns
  // 1 ns after the falling edge in that cycle, after the reference updated.
  task automatic wait_timer(input int slot, input int cyc);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_sym);
      #1;
      guard++;
      if (guard > 3 * POS_MOD) begin
        fail($sformatf("timer never reached slot %0d cycle %0d", slot, cyc));
        return;
      end
    end while (!(m_acq && m_pos == slot * 128 + cyc));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_sym);
  endtask

  // Returns in the cycle before this slot and cycle, so that an input driven
  // now reaches the core in it.
  task automatic wait_before(input int slot, input int cyc);
    if (cyc == 0) wait_timer((slot + SLOTS - 1) % SLOTS, 127);
    else          wait_timer(slot, cyc - 1);
  endtask

  task automatic next_cycle();
    @(negedge clk_sym);
    #1;
  endtask

  function automatic int upstream_cell(input int l);
    return (gdec - BASE - dly[l]) / 64;
  endfunction

  // An enabled entry of the active page names link l.
  function automatic bit names_link(input int s, input int o, input int l);
    int e;
    e = cal_m[m_active][s][o];
    return ((e >> 15) & 1) == 1 && ((e >> 12) & 7) == l;
  endfunction

  // The slot codes, read after cycle 12 of the slot that was decided.
  task automatic check_link_codes(input int s, input int l, input bit want_live);
    int named;
    named = 0;
    for (int o = 0; o < 8; o++)
      if (names_link(s, o, l)) begin
        named++;
        checks++;
        if (want_live ? ev_out_code[o*4 +: 4] == 4'd3 : ev_out_code[o*4 +: 4] != 4'd3)
          fail($sformatf("slot %0d output %0d fed by link %0d has code %0d, link %s", s, o, l,
                         ev_out_code[o*4 +: 4], want_live ? "live" : "not live"));
      end
    checks++;
    if (named < 2) fail($sformatf("slot %0d names link %0d %0d times only", s, l, named));
    checks++;
    if (!want_live && ev_in_code[l*4 +: 4] != 4'd0 && ev_in_code[l*4 +: 4] != 4'd7)
      fail($sformatf("slot %0d link %0d input code %0d, not that of a link that is not live",
                     s, l, ev_in_code[l*4 +: 4]));
  endtask

  task automatic wait_upstream_wrap(input int w);
    while (upstream_wrap_now() < w) @(posedge clk_dec);
  endtask

  task automatic expect_error_read(input logic [23:0] addr, input string what);
    logic [31:0] data;
    bit err;
    bus_read(addr, data, err);
    checks++;
    if (!err || data !== ERROR_VALUE)
      fail($sformatf("%s: read %06h gave %08h error %0d", what, addr, data, err));
  endtask

  task automatic read_timer(output logic [31:0] data, output bit err);
    bus_read(REG_TIMER, data, err);
  endtask

  // Common start: board reset, page 1 loaded through the shadow window and
  // armed with epoch 1, links up with unsynchronized idle cells for
  // unsync_wraps wraps, then data stamped with epoch 1.
  int start_variant = 0;
  logic [7:0] start_links = '1;        // links that come up after the board reset

  task automatic start_fabric(input int unsync_wraps);
    logic [31:0] data;
    bit err;
    for (int l = 0; l < 8; l++) begin
      unsync_before[l] = unsync_wraps * SLOTS;
      unsync_from[l]   = 0;
      unsync_to[l]     = 0;
      flag_pend_k[l]   = -1;
      for (int j = 0; j < 4; j++) begin
        epoch_wrap[l][j]  = -1;
        epoch_value[l][j] = 0;
      end
      epoch_wrap[l][0]  = 0;
      epoch_value[l][0] = 1;
      link_up[l] = 1'b0;
      for (int n = 0; n < NCELL; n++) begin
        bad_cell[l][n] = 1'b0;
        c_done[l][n] = -1;
        c_type[l][n] = 0;
        c_epoch[l][n] = 0;
        c_ok[l][n] = 0;
        whole_seen[l][n] = 1'b0;
      end
      ev_pend_k[l] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      epoch_m[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        for (int o = 0; o < 8; o++) cal_m[p][s][o] = 0;
    end
    board_reset();
    for (int l = 0; l < 8; l++) if (start_links[l]) restore_link(l);

    write_shadow_page(start_variant);
    check_page(0);
    check_page(1);
    arm_flip(1, 1'b0);
    check_flip_register();
  endtask

  // Waits for an acquisition and for the check of its first slot.
  task automatic check_acquisition(input int count);
    int guard;
    guard = 0;
    while (!timer_acquired || acq_checks < count) begin
      @(negedge clk_sym);
      guard++;
      if (guard > 20 * POS_MOD) begin
        fail("no acquisition, or its first slot never checked");
        return;
      end
    end
    $display("%0t acquired from link %0d cell %0d", $realtime, last_acquire_link, last_acquire_cell);
  endtask

  // Offsets are the arrival differences from the acquiring link, in clk_sym cycles.
  task automatic check_offsets(input int reference_link);
    logic [31:0] data;
    bit err;
    for (int l = 0; l < 8; l++) begin
      int want;
      want = 2 * (dly[l] - dly[reference_link]);
      bus_read(REG_OFFSET_BASE + 24'(l), data, err);
      checks++;
      if (err || data[31] !== 1'b1 || data[9:0] !== 10'(want))
        fail($sformatf("offset of link %0d reads %08h error %0d, want %0d", l, data, err, want));
    end
  endtask

  task automatic report_counts(input string name);
    $display("%s: %0d data, %0d idle, %0d unsynchronized cells, %0d fills, %0d parity pulses, %0d strobes",
             name, count_data, count_idle, count_unsync, count_fill, count_parity, strobes);
    $display("%s: %0d acquisitions, %0d commits, %0d drops, %0d ring reads checked, %0d cells checked whole, %0d checks",
             name, acquisitions, commits, drops, reads_checked, whole_checks, checks);
    $display("%s: output codes 0 to 9 seen %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, code 5 %0d idle %0d unsynchronized, input code 5 %0d",
             name, out_codes[0], out_codes[1], out_codes[2], out_codes[3], out_codes[4], out_codes[5],
             out_codes[6], out_codes[7], out_codes[8], out_codes[9], idle_code5, unsync_code5, in_code5);
  endtask

  // TESTS
  string test_name;

  task automatic test_basic();
    logic [31:0] data;
    bit err;
    int unsync_data;
    start_fabric(6);

    // Unsynchronized idle cells frame the links but never acquire the timer.
    wait_upstream_wrap(5);
    checks++;
    if (timer_acquired || count_unsync == 0 || count_data != 0)
      fail("timer acquired from unsynchronized idle cells");
    read_timer(data, err);
    checks++;
    if (err || data[12] !== 1'b0) fail($sformatf("REG_TIMER %08h error %0d before acquisition", data, err));

    // Refused and unknown accesses.
    bus_write(page_addr(0, 1, 1), 32'h8123, err);
    checks++;
    if (!err) fail("page window write accepted");
    bus_write(REG_TIMER, 32'h1, err);
    checks++;
    if (!err) fail("REG_TIMER write accepted");
    expect_error_read(24'h000014, "unknown register");
    expect_error_read({WIN_SHADOW, 6'h3, 14'h0}, "shadow window hole");
    expect_error_read({WIN_SHADOW, 5'h0, 12'd3, 3'd1}, "shadow read while armed");

    check_acquisition(1);
    checks++;
    if (last_acquire_cell != unsync_before[last_acquire_link] || last_acquire_link != 1)
      fail($sformatf("acquired from link %0d cell %0d, not from the first data cell",
                     last_acquire_link, last_acquire_cell));
    unsync_data = count_data;
    wait_cycles(3 * POS_MOD);
    checks++;
    if (commits != 1 || active_page !== 1'b1) fail("first flip did not commit");
    if (count_data - unsync_data < 400) fail($sformatf("only %0d data cells forwarded", count_data - unsync_data));
    check_flip_register();
    check_offsets(last_acquire_link);
    read_timer(data, err);
    checks++;
    if (err || data[12] !== 1'b1 || data[15:13] !== 3'(last_acquire_link))
      fail($sformatf("REG_TIMER %08h error %0d after acquisition", data, err));

    // A parity upset in the active page sends idle for that slot and output.
    wait_timer(20, 40);
    parity_page = 1; parity_slot = 7; parity_output = 2;
    dut.u_calendar.g_page[1].g_output[2].g_block[0].u_ram.g_behavioural.mem[7] =
      dut.u_calendar.g_page[1].g_output[2].g_block[0].u_ram.g_behavioural.mem[7] ^ 18'h8;
    wait_cycles(POS_MOD);
    bus_read(page_addr(1, 7, 2), data, err);
    checks++;
    if (err || data[31] !== 1'b1) fail($sformatf("parity upset not reported, read %08h", data));
    checks++;
    if (count_parity == 0) fail("no cal_parity_error pulse");
    report_counts("basic");
  endtask

  task automatic test_flip();
    logic [31:0] data;
    bit err;
    int w, commits_before;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    // flip with an uncorrectable slot-0 cell on one live link
    write_shadow_page(1);
    check_page(0);
    arm_flip(2, 1'b0);
    bus_write(shadow_addr(4, 4), 32'h1234, err);
    checks++;
    if (!err) fail("shadow write accepted while armed");
    arm_flip(5, 1'b1);
    expect_error_read(shadow_addr(4, 4), "shadow read while armed");
    check_flip_register();
    w = upstream_wrap_now() + 2;
    for (int l = 0; l < 8; l++) begin
      epoch_wrap[l][1]  = w;
      epoch_value[l][1] = 2;
    end
    bad_cell[5][w * SLOTS] = 1'b1;
    commits_before = commits;
    wait_upstream_wrap(w + 1);
    wait_cycles(POS_MOD);
    checks++;
    if (commits != commits_before + 1 || active_page !== 1'b0)
      fail("flip with an abstaining link did not commit");
    check_flip_register();
    check_page(1);

    // flip with one link still on the old epoch: no commit until it follows
    write_shadow_page(0);
    arm_flip(3, 1'b0);
    w = upstream_wrap_now() + 2;
    for (int l = 0; l < 8; l++) begin
      epoch_wrap[l][2]  = (l == 6) ? w + 1 : w;
      epoch_value[l][2] = 3;
    end
    commits_before = commits;
    // slot 0 of wrap w is read a few slots after the wrap starts upstream
    wait_upstream_wrap(w);
    wait_cycles(POS_MOD / 2);
    checks++;
    if (commits != commits_before || active_page !== 1'b0 || !armed)
      fail("flip committed while a live link carried the old epoch");
    wait_upstream_wrap(w + 2);
    wait_cycles(POS_MOD);
    checks++;
    if (commits != commits_before + 1 || active_page !== 1'b1 || armed)
      fail("flip did not commit once every live link carried the new epoch");
    check_flip_register();
    report_counts("flip");
  endtask

  task automatic test_loss();

    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    // A loss seen by the receiver in cycle c+1 reaches the core's lost
    // register in c+2. These land mid-cell, in the gather, decision and
    // header cycles, just after a tag read and on the last symbols.
    wait_timer(5, 60);   lose_link(2);
    wait_timer(9, 7);    lose_link(4);
    wait_timer(12, 8);   lose_link(6);
    wait_timer(16, 127); lose_link(0);
    wait_timer(19, 10);  lose_link(7);
    wait_timer(23, 125); lose_link(5);
    wait_timer(26, 30);
    for (int l = 0; l < 8; l++) restore_link(l);
    wait_timer(2, 0);
    checks++;
    if (live !== 8'hFF) fail($sformatf("links did not rejoin at the wrap, live %02h", live));

    // losses in cycle 0 and cycle 2 of slot 0, where links join and vote
    wait_timer(31, 126); lose_link(6);
    wait_timer(0, 0);    lose_link(1);
    wait_timer(10, 0);
    restore_link(6);
    restore_link(1);

    // a link lost and restored close to the wrap rejoins only at the next one
    wait_timer(30, 100); lose_link(3);
    wait_timer(31, 50);  restore_link(3);
    wait_timer(2, 0);
    checks++;
    if (live !== 8'hF7) fail($sformatf("live %02h after the wrap, want F7", live));
    wait_cycles(POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("link 3 did not rejoin at the following wrap, live %02h", live));
    if (count_fill == 0) fail("no fill seen");
    report_counts("loss");
  endtask

  task automatic test_dec_reset();
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    // long reset in mid-traffic, then a very short one
    wait_timer(6, 70);
    dec_reset_pulse(700);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("links did not rejoin after the clk_dec reset, live %02h", live));
    // short resets at several phases, so that some land between a cell's
    // last word and its event
    wait_timer(11, 20);  dec_reset_pulse(2);
    wait_timer(14, 61);  dec_reset_pulse(3);
    wait_timer(17, 3);   dec_reset_pulse(2);
    wait_timer(20, 100); dec_reset_pulse(1);
    wait_timer(23, 47);  dec_reset_pulse(2);
    // late in the wrap, where a cell event made up by the reset, with all
    // fields zero, would fall inside the tag window as slot 0
    wait_timer(27, 90);  dec_reset_pulse(1);
    wait_timer(29, 33);  dec_reset_pulse(2);
    wait_timer(30, 101); dec_reset_pulse(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("links did not rejoin after the short clk_dec reset, live %02h", live));
    report_counts("decreset");
  endtask

  task automatic test_reacquire();
    int link_first;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    for (int l = 0; l < 8; l++) lose_link(l);
    wait_cycles(POS_MOD + 3 * 128);
    checks++;
    if (timer_acquired || drops != 1) fail("acquisition not dropped after a wrap with no live link");
    wait_cycles(300);

    // The acquiring link stays down and another link trains first. The
    // first slot must leave at the phase of the first acquisition.
    link_first = 5;
    restore_link(link_first);
    wait_cycles(700);
    for (int l = 0; l < 8; l++) if (l != 1 && l != link_first) restore_link(l);
    check_acquisition(2);
    checks++;
    if (last_acquire_link != link_first) fail($sformatf("re-acquired from link %0d", last_acquire_link));
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFD) fail($sformatf("links not live after re-acquisition, live %02h", live));
    report_counts("reacquire");
  endtask

  real reset_skew = 0.0;

  task automatic test_sym_reset();
    logic [31:0] data;
    bit err;
    int w;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    // plain clk_sym reset in mid-traffic: page state and offsets are kept
    wait_timer(13, 57);
    sym_reset_pulse(200);
    checks++;
    if (active_page !== 1'b1) fail("active page lost in a clk_sym reset");
    check_flip_register();
    wait_cycles(300);
    for (int l = 0; l < 8; l++) restore_link(l);
    check_acquisition(2);
    wait_cycles(POS_MOD);

    write_shadow_page(1);
    arm_flip(2, 1'b0);
    w = upstream_wrap_now() + 2;
    for (int l = 0; l < 8; l++) begin
      epoch_wrap[l][1]  = w;
      epoch_value[l][1] = 2;
    end
    wait_upstream_wrap(w);

    // clk_sym reset on the edge that would commit, a little before, at or
    // a little after it
    wait_timer(0, 2);
    #(4.0 + reset_skew);
    rst_sym_n    = 1'b0;
    sym_in_reset = 1'b1;
    active_unknown = 1'b1;
    for (int l = 0; l < 8; l++) begin
      link_up[l] = 1'b0;
      framed_drive[l] = 1'b0;
    end
    #1;
    $display("%0t clk_sym reset %0.3f ns from the commit edge, active_page %0b",
             $realtime, reset_skew, active_page);
    expect_error_read(REG_TIMER, "REG_TIMER in clk_sym reset");
    expect_error_read(REG_OFFSET_BASE + 24'd3, "REG_OFFSET in clk_sym reset");
    bus_write(shadow_addr(1, 1), 32'h8101, err);
    checks++;
    if (!err) fail("shadow write accepted in clk_sym reset");
    check_flip_register();
    repeat (300) @(posedge clk_sym);
    #2;
    rst_sym_n = 1'b1;
    @(posedge clk_mgmt);
    #1;
    sym_in_reset = 1'b0;
    // access in the first clk_mgmt cycle after the reset ends
    read_timer(data, err);
    checks++;
    if (err || data[12] !== 1'b0) fail($sformatf("REG_TIMER after reset reads %08h error %0d", data, err));
    check_flip_register();
    wait_cycles(500);
    for (int l = 0; l < 8; l++) restore_link(l);
    check_acquisition(3);
    wait_cycles(3 * POS_MOD);
    checks++;
    if (armed || active_page !== 1'b0) fail("flip not committed after the clk_sym reset");
    check_flip_register();

    // management soft reset with a query in flight, then an access at once
    fork
      begin
        bus_read(REG_OFFSET_BASE + 24'd3, data, err);
      end
      begin
        @(posedge clk_mgmt);
        @(posedge clk_mgmt);
        #2;
        bus_abort = 1'b1;
        rst_mgmt_n = 1'b0;
      end
    join
    repeat (3) @(posedge clk_mgmt);
    #1;
    rst_mgmt_n = 1'b1;
    bus_abort = 1'b0;
    bus_req <= 1'b0;
    read_timer(data, err);
    checks++;
    if (err || data[12] !== 1'b1 || data[31:16] !== 16'd0)
      fail($sformatf("REG_TIMER after the soft reset reads %08h error %0d", data, err));
    check_offsets(last_acquire_link);
    report_counts("symreset");
  endtask

  // A receive test mode asked for from cycle p of slot s starts with slot
  // s + 1. The cells of the link already on the wire stay whole, whatever
  // the receiver does next.
  task automatic enter_test(input int l, input int s, input int p, input int lag, input int loss);
    int fills;
    logic [7:0] others;
    framed_lag[l] = lag;
    loss_lag[l]   = loss;
    wait_before(s, p);
    request_drive[l] = 1'b1;
    fills  = fill_cycles;
    others = live & ~(8'd1 << l);
    checks++;
    if (!live[l] || rx_test[l]) fail($sformatf("link %0d not live, or in test, before its test starts", l));

    wait_timer(s, 127);
    checks++;
    if (rx_test[l] || !live[l]) fail($sformatf("link %0d leaves live inside slot %0d, phase %0d", l, s, p));
    check_link_codes(s, l, 1'b1);
    wait_timer((s + 1) % SLOTS, 0);
    checks++;
    if (!rx_test[l]) fail($sformatf("link %0d not in test at cycle 0 of slot %0d", l, (s + 1) % SLOTS));
    for (int j = 1; j <= 2; j++) begin
      wait_timer((s + j) % SLOTS, 20);
      check_link_codes((s + j) % SLOTS, l, 1'b0);
    end
    checks++;
    if (fill_cycles != fills) fail($sformatf("fill on some output after link %0d entered a test mode", l));
    checks++;
    if ((live & ~(8'd1 << l)) !== others)
      fail($sformatf("live %02h after link %0d entered a test mode, other links were %02h", live, l, others));
  endtask

  task automatic leave_test(input int l, input int s, input int p);
    wait_before(s, p);
    request_drive[l] = 1'b0;
    next_cycle();
    checks++;
    if (!rx_test[l]) fail($sformatf("link %0d left its test mode before the request went", l));
    next_cycle();
    checks++;
    if (rx_test[l]) fail($sformatf("link %0d did not leave its test mode at once", l));
    wait_cycles(20);
    restore_link(l);
  endtask

  // clk_sym leaves reset while clk_dec is held, so the timer cannot take its
  // parity before its first tx_start. With one of the two hold lengths the
  // timer comes out of the other parity and the acquisitions after it round
  // up by one cycle. A clk_sym reset with clk_dec running then takes the
  // parity again and the acquisition after it is exact.
  task automatic test_late_dec();
    int rounded_before;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);

    for (int hold = 200; hold < 202; hold++) begin
      wait_timer(13, 57);
      rounded_before = rounded;
      @(posedge clk_sym);
      #2;
      rst_dec_n = 1'b0;
      sym_reset_pulse(hold);
      wait_cycles(300);
      @(posedge clk_sym);
      #2;
      rst_dec_n = 1'b1;
      wait_cycles(300);
      for (int l = 0; l < 8; l++) restore_link(l);
      check_acquisition(acq_checks + 1);
      wait_cycles(POS_MOD);
      $display("%0t clk_sym held %0d cycles: %0d acquisitions rounded up", $realtime, hold,
               rounded - rounded_before);
    end
    checks++;
    if (rounded == 0) fail("no acquisition was rounded up after a late clk_dec");

    rounded_before = rounded;
    wait_timer(13, 57);
    sym_reset_pulse(200);
    wait_cycles(300);
    for (int l = 0; l < 8; l++) restore_link(l);
    check_acquisition(acq_checks + 1);
    wait_cycles(POS_MOD);
    checks++;
    if (rounded != rounded_before) fail("acquisition rounded up with clk_dec running at the clk_sym reset");

    // both domains reset, clk_dec back on the other clk_sym edges as after a
    // relock, so every event comes one cycle later and the timer takes the
    // new parity
    wait_timer(13, 57);
    @(posedge clk_sym);
    #2;
    rst_dec_n = 1'b0;
    dec_slip  = 1'b1;
    for (int l = 0; l < 8; l++) phase_moved[l] = 1'b1;
    sym_reset_pulse(200);
    rst_dec_n = 1'b1;
    wait_cycles(300);
    for (int l = 0; l < 8; l++) restore_link(l);
    check_acquisition(acq_checks + 1);
    wait_cycles(POS_MOD);
    checks++;
    if (rounded != rounded_before) fail("acquisition rounded up after clk_dec moved to the other edges");
    report_counts("latedec");
  endtask

  task automatic test_rx_test();
    int phases [8] = '{0, 1, 9, 10, 11, 12, 70, 127};
    int lags   [8] = '{0, 2, 40, 0, 300, 1, -1, 5};
    int losses [8] = '{-1, 3, -1, 130, 6, -1, -1, -1};
    start_variant = 2;
    start_fabric(6);

    // Before the timer is acquired the mode starts at once, and the link
    // that would have acquired the timer leaves it to another, even though
    // its cells keep coming.
    checks++;
    if (timer_acquired || !lane_config_valid) fail("timer acquired, or configuration not valid, at the start");
    framed_lag[1] = -1;
    next_cycle();
    request_drive[1] = 1'b1;
    next_cycle();
    checks++;
    if (rx_test[1]) fail("rx_test rises before the request reaches the core");
    next_cycle();
    checks++;
    if (!rx_test[1]) fail("receive test mode did not start at once while the timer is not acquired");
    check_acquisition(1);
    checks++;
    if (last_acquire_link == 1 || rx_test !== 8'h02)
      fail($sformatf("timer acquired from link %0d, rx_test %02h", last_acquire_link, rx_test));
    wait_cycles(300);
    leave_test(1, (m_pos / 128 + 2) % SLOTS, 50);
    wait_timer(SLOTS - 1, 100);
    wait_timer(0, 2);
    wait_timer(0, 2);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h, not every link joined", live));

    // Entries at several phases, with the receiver dropping framing at once,
    // late or never, and a loss inside the test mode. Both links rejoin at the
    // next wrap and not before.
    for (int i = 0; i < 8; i += 2) begin
      enter_test(3, 4, phases[i], lags[i], losses[i]);
      enter_test(6, 10, phases[i + 1], lags[i + 1], losses[i + 1]);
      leave_test(3, 18, 40);
      leave_test(6, 19, 90);
      wait_timer(SLOTS - 1, 120);
      checks++;
      if (live !== 8'hB7) fail($sformatf("live %02h late in the wrap after the test modes ended", live));
      wait_timer(0, 1);
      checks++;
      if (live !== 8'hB7) fail($sformatf("live %02h before the join cycle", live));
      next_cycle();
      checks++;
      if (live !== 8'hFF) fail($sformatf("links did not rejoin at the wrap, live %02h", live));
    end
    checks++;
    if (out_codes[3] < 40) fail($sformatf("only %0d codes 3", out_codes[3]));
    report_counts("rxtest");
  endtask

  // A mode asked for from cycle p of slot s is taken by the decision of slot
  // s when p is at most 9, else by that of slot s + 1, and goes out with its
  // tx_start.
  task automatic change_mode(input int o, input int mode, input int s, input int p);
    int fills, land, old;
    old = tx_mode[o*2 +: 2];
    wait_before(s, p);
    mode_drive[o*2 +: 2] = 2'(mode);
    fills = fill_cycles;
    land  = (p <= C_DECIDE - 1) ? s : (s + 1) % SLOTS;
    wait_timer(land, TX_START - 1);
    checks++;
    if (tx_mode[o*2 +: 2] !== 2'(old) || (old == 0) == (ev_out_code[o*4 +: 4] == 4'd9))
      fail($sformatf("output %0d mode %0d code %0d before slot %0d", o, tx_mode[o*2 +: 2],
                     ev_out_code[o*4 +: 4], land));
    next_cycle();
    checks++;
    if (tx_mode[o*2 +: 2] !== 2'(mode) || tx_start[o] !== 1'b1)
      fail($sformatf("output %0d mode %0d tx_start %0b at the start of slot %0d, want mode %0d",
                     o, tx_mode[o*2 +: 2], tx_start[o], land, mode));
    wait_timer(land, 20);
    checks++;
    if ((mode == 0) == (ev_out_code[o*4 +: 4] == 4'd9))
      fail($sformatf("output %0d code %0d in slot %0d, mode %0d", o, ev_out_code[o*4 +: 4], land, mode));
    wait_timer((land + 1) % SLOTS, 20);
    checks++;
    if (fill_cycles != fills) fail($sformatf("fill after the mode change of output %0d", o));
  endtask

  task automatic test_tx_mode();
    int data_before, in5_before;
    int test_outputs [4] = '{0, 2, 5, 7};
    config_hold = 1'b1;
    start_fabric(1);

    // Quiet while the configuration is not valid, acquired or not.
    check_acquisition(1);
    wait_cycles(POS_MOD);
    wait_timer(4, 20);
    checks++;
    if (count_data != 0 || tx_mode !== '1 || ev_out_code !== 32'h99999999 || out_codes[8] != 0)
      fail($sformatf("%0d data cells, tx_mode %04h, codes %08h without a valid configuration",
                     count_data, tx_mode, ev_out_code));
    wait_before(5, 9);
    config_hold = 1'b0;
    wait_timer(5, TX_START - 1);
    checks++;
    if (tx_mode !== '1) fail("modes changed before tx_start");
    next_cycle();
    checks++;
    if (tx_mode !== '0 || tx_start !== '1) fail($sformatf("modes %04h with the first valid configuration", tx_mode));
    wait_timer(5, 20);
    checks++;
    for (int o = 0; o < 8; o++)
      if (ev_out_code[o*4 +: 4] == 4'd9) fail($sformatf("output %0d code 9 in normal mode", o));

    // Changes at phases around the decision.
    wait_cycles(POS_MOD);
    change_mode(2, 1, 8, 9);
    change_mode(5, 2, 11, 10);
    change_mode(7, 3, 15, 127);
    change_mode(0, 1, 20, 0);

    // Links named only by outputs in a test mode read as not addressed.
    in5_before = in_code5;
    for (int s = 22; s < 30; s++) begin
      wait_timer(s, 20);
      if (s % 8 != 3)
        foreach (test_outputs[j]) begin
          int l, o;
          o = test_outputs[j];
          l = (o + s) % 8;
          checks++;
          if (ev_in_code[l*4 +: 4] == 4'd1 || ev_in_code[l*4 +: 4] == 4'd3 || ev_in_code[l*4 +: 4] == 4'd4)
            fail($sformatf("slot %0d link %0d named only by output %0d in a test mode has input code %0d",
                           s, l, o, ev_in_code[l*4 +: 4]));
        end
    end
    checks++;
    if (in_code5 == in5_before) fail("no input code 5 for links named only by outputs in a test mode");

    // Back to normal.
    change_mode(2, 0, 3, 5);
    change_mode(5, 0, 7, 30);
    change_mode(7, 0, 9, 1);
    change_mode(0, 0, 14, 9);
    data_before = count_data;
    wait_cycles(POS_MOD);
    checks++;
    if (count_data - data_before < 100) fail("forwarding did not resume in normal mode");

    // After a clk_sym reset every output stays quiet until the configuration
    // is valid again, then takes its requested mode.
    next_cycle();
    mode_drive[3*2 +: 2] = 2'd1;
    config_hold = 1'b1;
    sym_reset_pulse(100);
    wait_cycles(300);
    for (int l = 0; l < 8; l++) restore_link(l);
    data_before = count_data;
    check_acquisition(2);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (count_data != data_before || tx_mode !== '1)
      fail($sformatf("%0d data cells and modes %04h after the reset without a valid configuration",
                     count_data - data_before, tx_mode));
    config_hold = 1'b0;
    wait_cycles(3 * 128);
    checks++;
    if (tx_mode !== 16'h0040) fail($sformatf("modes %04h, want output 3 in PRBS send", tx_mode));
    wait_cycles(POS_MOD);
    checks++;
    if (count_data - data_before < 100) fail("no forwarding with a valid configuration");
    checks++;
    if (out_codes[9] < 300) fail($sformatf("only %0d codes 9", out_codes[9]));
    report_counts("txmode");
  endtask

  // SHORT RECEIVE TEST MODES
  // Link l is in a receive test mode in cycles 0 to length - 1 of slot s, and
  // its lost register is set in cycle at of that slot, by a loss or by a
  // receiver that was no longer framed. The receiver stays framed through the
  // mode. A loss after the mode cuts the link's cell on the wire from cycle
  // at + 2, as for a live link, while it is still on the wire (up to cycle
  // 11). A loss inside the mode, a loss after the cell and an unframed
  // receiver cut nothing.
  int short_cuts = 0;

  task automatic short_test(input int l, input int s, input int length, input int at, input bit declared);
    bit carried [8];
    bit cut;
    int carriers;
    int slot;
    int cyc;
    cut = declared && at >= length && at <= C_DECIDE - 1;
    carriers = 0;
    framed_lag[l] = -1;
    loss_lag[l]   = -1;
    wait_timer((s + SLOTS - 1) % SLOTS, 100);
    checks++;
    if (!live[l] || rx_test[l]) fail($sformatf("link %0d not live, or in test, before its short test", l));
    request_drive[l] = 1'b1;
    wait_timer((s + SLOTS - 1) % SLOTS, 125);

    // cycle n of slot s, from cycle 126 of the slot before
    for (int n = -2; n <= TX_START + 3; n++) begin
      next_cycle();
      slot = n < 0 ? (s + SLOTS - 1) % SLOTS : s;
      cyc  = n < 0 ? 128 + n : n;
      checks++;
      if (m_pos != slot * 128 + cyc) fail($sformatf("short test out of step at slot %0d cycle %0d", slot, cyc));
      if (n == length - 2) request_drive[l] = 1'b0;
      if (n == at - 2) begin
        if (declared) begin
          lose_link(l);
        end else begin
          link_up[l] = 1'b0;
          framed_drive[l] = 1'b0;
        end
      end
      if (n == 0)
        for (int o = 0; o < 8; o++) begin
          carried[o] = tx_type[o*4 +: 4] == 4'd1 && tx_source[o*12 +: 12] == 12'(link_source(l));
          carriers += carried[o];
        end
      if (n >= 0) begin
        checks++;
        if (rx_test[l] !== (n < length))
          fail($sformatf("rx_test[%0d] %0b in cycle %0d of a test mode of %0d cycles", l, rx_test[l], n, length));
      end
      if (n >= 2 && n <= TX_START + 1)
        for (int o = 0; o < 8; o++) begin
          checks++;
          if (tx_fill[o] !== (carried[o] && cut && n >= at + 2 && n < TX_START))
            fail($sformatf("output %0d tx_fill %0b in cycle %0d, test mode of %0d cycles, loss in cycle %0d%s", o,
                           tx_fill[o], n, length, at, carried[o] ? ", carrying the link" : ""));
          if (tx_fill[o] && n == at + 2) short_cuts++;
        end
      if (n == TX_START + 3)
        for (int o = 0; o < 8; o++) begin
          checks++;
          if (ev_out_fill[o] !== (carried[o] && cut))
            fail($sformatf("output %0d fill flag %0b for slot %0d, test mode of %0d cycles, loss in cycle %0d", o,
                           ev_out_fill[o], (s + SLOTS - 1) % SLOTS, length, at));
        end
    end
    checks++;
    if (carriers == 0) fail($sformatf("no output carries link %0d when its test mode begins", l));
  endtask

  task automatic test_rx_short();
    int lengths [16] = '{1, 1, 2, 3, 3, 5, 5, 7, 8, 9, 10, 11, 12, 6, 12, 4};
    int losses  [16] = '{1, 2, 2, 2, 4, 4, 6, 8, 9, 9, 10, 12, 12, 1, 5, 6};
    bit declared [16] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0};
    int wanted;
    start_variant = 2;
    start_fabric(6);
    check_acquisition(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the short test modes", live));

    // Link 3 feeds outputs 0 to 3 in most slots of this calendar. Each case
    // takes a wrap, and the link rejoins at the next slot 0.
    wanted = 0;
    for (int i = 0; i < 16; i++) begin
      short_test(3, 6, lengths[i], losses[i], declared[i]);
      wanted += declared[i] && losses[i] >= lengths[i] && losses[i] <= C_DECIDE - 1;
      wait_timer(12, 0);
      restore_link(3);
      wait_timer(0, 2);
      checks++;
      if (live !== 8'hFF) fail($sformatf("live %02h after short test %0d, link 3 did not rejoin", live, i));
    end
    checks++;
    if (short_cuts < wanted)
      fail($sformatf("%0d cells cut after short test modes, at least %0d expected", short_cuts, wanted));
    report_counts("rxshort");
  endtask

  // Output code 5: an idle cell, and a missing cell while the link's latest
  // cells are unsynchronized idle, also uncorrectable ones among them.
  task automatic test_idle_code();
    int n;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(3 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the unsynchronized cells", live));
    n = upstream_cell(4) + 12;
    unsync_from[4] = n;
    unsync_to[4]   = n + 12;
    bad_cell[4][n + 3] = 1'b1;
    bad_cell[5][n + 4] = 1'b1;
    n = upstream_cell(0) + 20;
    unsync_from[0] = n;
    unsync_to[0]   = n + 1;
    wait_cycles(2 * POS_MOD);
    checks++;
    if (unsync_code5 < 6 || idle_code5 < 3 || out_codes[4] < 1)
      fail($sformatf("codes 5 for %0d unsynchronized and %0d idle cells, %0d codes 4",
                     unsync_code5, idle_code5, out_codes[4]));
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h after the unsynchronized cells", live));
    report_counts("idlecode");
  endtask

  // PAGE COPY AND PACKED WINDOW
  localparam int CAL_SLOTS = 4096;
  localparam logic [31:0] COPY_START = 32'h200;

  // Both pages as the RAM models hold them, saved and loaded behind the ports.
  logic [17:0] image [2][8][CAL_SLOTS];
  logic [17:0] copy_source [8][CAL_SLOTS];   // active page before the copy
  logic [17:0] copy_target [8][CAL_SLOTS];   // shadow page before the copy
  event        image_save;
  event        image_load;

  for (genvar p = 0; p < 2; p++) begin : g_image_page
    for (genvar o = 0; o < 8; o++) begin : g_image_output
      for (genvar b = 0; b < 4; b++) begin : g_image_block
        always @(image_save)
          for (int i = 0; i < 1024; i++)
            image[p][o][b*1024 + i] = dut.u_calendar.g_page[p].g_output[o].g_block[b].u_ram.g_behavioural.mem[i];
        always @(image_load)
          for (int i = 0; i < 1024; i++)
            dut.u_calendar.g_page[p].g_output[o].g_block[b].u_ram.g_behavioural.mem[i] = image[p][o][b*1024 + i];
      end
    end
  end

  task automatic save_image();
    -> image_save;
    #0.01;
  endtask

  task automatic load_image();
    -> image_load;
    #0.01;
  endtask

  // clk_mgmt cycles, the copy's busy flag as the core holds it, and calendar
  // stores after a clk_mgmt edge has seen a reset that must stop the copy
  int mgmt_cycle  = 0;
  int busy_rise   = -1;
  int busy_fall   = -1;
  bit busy_before = 1'b0;
  bit stop_watch  = 1'b0;
  bit stop_seen   = 1'b0;
  int late_stores = 0;

  always @(posedge clk_mgmt) begin
    mgmt_cycle++;
    if (stop_seen && dut.cal_store_en === 1'b1) late_stores++;
    if (stop_watch && (sym_in_reset || !rst_board_mgmt_n)) stop_seen = 1'b1;
    #0.5;
    if (dut.u_host.copy_busy === 1'b1 && !busy_before) busy_rise = mgmt_cycle;
    if (dut.u_host.copy_busy !== 1'b1 && busy_before)  busy_fall = mgmt_cycle;
    busy_before = dut.u_host.copy_busy === 1'b1;
  end

  function automatic logic [17:0] good_word(input logic [15:0] e);
    return {^e[15:8], ^e[7:0], e};
  endfunction

  function automatic logic [23:0] packed_addr(input int s, input int k);
    return PACKED_FIRST | {10'd0, 12'(s), 2'(k)};
  endfunction

  function automatic logic [31:0] first_value(input int s, input int o);
    return {1'b1, 16'd0, 12'(s), 3'(o)};
  endfunction

  function automatic logic [31:0] status_value(input int count, input bit unknown, input bit unfinished,
                                               input bit busy);
    return {16'(count), 13'd0, unknown, unfinished, busy};
  endfunction

  task automatic expect_read(input logic [23:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    bit err;
    bus_read(addr, data, err);
    checks++;
    if (err || data !== want)
      fail($sformatf("%s: read %06h gave %08h error %0d, want %08h", what, addr, data, err, want));
  endtask

  task automatic expect_refused(input bit we, input logic [23:0] addr, input logic [31:0] wdata,
                                input string what);
    logic [31:0] data;
    bit err;
    bus_access(we, addr, wdata, data, err);
    checks++;
    if (!err || data !== ERROR_VALUE)
      fail($sformatf("%s: %s %06h gave %08h error %0d, want a refusal", what,
                     we ? "write" : "read", addr, data, err));
  endtask

  task automatic wait_mgmt(input int cycle);
    while (mgmt_cycle < cycle) @(posedge clk_mgmt);
    #1;
  endtask

  // Waits for the given number of commits and for clk_mgmt to see the last.
  task automatic wait_commit(input int count);
    logic [31:0] data;
    bit err;
    int guard, reads;
    guard = 0;
    while (commits < count && guard < 4 * POS_MOD) begin
      @(negedge clk_sym);
      guard++;
    end
    checks++;
    if (commits < count) fail($sformatf("commit %0d never came", count));
    reads = 0;
    do begin
      bus_read(REG_FLIP, data, err);
      reads++;
    end while (data[16] !== 1'b0 && reads < 10);
    checks++;
    if (err || data[16] !== 1'b0) fail($sformatf("FLIP reads %08h error %0d after the commit", data, err));
  endtask

  // Corrupt words planted in the active page before a copy
  int plants = 0;
  int plant_slot [8];
  int plant_output [8];

  task automatic plant(input int s, input int o);
    plant_slot[plants]   = s;
    plant_output[plants] = o;
    plants++;
  endtask

  // Fills both pages for a copy. The active page keeps the slots that the
  // fabric reads and gets random good words in all others, with the planted
  // corrupt words. Every word of the shadow page is random.
  task automatic prepare_copy();
    int a;
    a = int'(active_page);
    save_image();
    for (int o = 0; o < 8; o++)
      for (int s = 0; s < CAL_SLOTS; s++) begin
        if (s >= SLOTS) image[a][o][s] = good_word(16'($urandom));
        image[1 - a][o][s] = 18'($urandom);
      end
    // low byte, high byte parity bit, and both bytes of one word
    for (int i = 0; i < plants; i++)
      image[a][plant_output[i]][plant_slot[i]] = image[a][plant_output[i]][plant_slot[i]]
        ^ ((i % 3 == 0) ? 18'h00008 : (i % 3 == 1) ? 18'h20000 : 18'h01010);
    load_image();
    for (int o = 0; o < 8; o++)
      for (int s = 0; s < CAL_SLOTS; s++) begin
        copy_source[o][s] = image[a][o][s];
        copy_target[o][s] = image[1 - a][o][s];
      end
  endtask

  // Starts a copy, which must be busy by the cycle of its ack.
  task automatic start_copy(output int ack_cycle);
    logic [31:0] data;
    bit err;
    bus_access(1'b1, REG_FLIP, COPY_START, data, err);
    ack_cycle = mgmt_cycle;
    checks++;
    if (err || data !== 32'd0) fail($sformatf("copy start gave %08h error %0d", data, err));
    checks++;
    if (dut.u_host.copy_busy !== 1'b1) fail("copy not busy in the cycle of the start's ack");
  endtask

  // Polls COPY_STATUS until the copy is done, and returns the clk_mgmt
  // cycles since the ack of the start.
  task automatic wait_copy(input int ack_cycle, output int cycles);
    logic [31:0] data;
    bit err;
    do bus_read(REG_COPY_STATUS, data, err);
    while (!err && data[0] === 1'b1 && mgmt_cycle - ack_cycle < 2 * CAL_SLOTS);
    cycles = mgmt_cycle - ack_cycle;
    checks++;
    if (err || data[0] !== 1'b0) fail($sformatf("copy never completed, COPY_STATUS %08h", data));
  endtask

  // Commits a page, plants two corrupt words and starts a copy, which has
  // run `run_cycles` clk_mgmt cycles on return.
  task automatic start_planted_copy(input int run_cycles, output int a, output int ack_cycle);
    start_fabric(1);
    check_acquisition(1);
    wait_commit(1);
    a = int'(active_page);
    plants = 0;
    plant(100, 3);
    plant(3000, 2);
    prepare_copy();
    start_copy(ack_cycle);
    wait_mgmt(ack_cycle + run_cycles);
  endtask

  task automatic check_whole_copy(input int from);
    int copied;
    check_copied(from, copied);
    checks++;
    if (copied != CAL_SLOTS) fail($sformatf("%0d slots copied", copied));
  endtask

  // Counts the calendar stores made after a reset that must stop the copy.
  task automatic watch_stores();
    stop_watch  = 1'b1;
    stop_seen   = 1'b0;
    late_stores = 0;
  endtask

  // Returns the number of slots copied from page `from` into the other. The
  // copied slots must be a prefix, every later slot as it was, and the
  // source page unchanged. Each rule reports its first offence and a count.
  task automatic check_copied(input int from, output int copied);
    bit copied_slot, kept_slot;
    int changed, changed_slot, changed_output;
    int stray, stray_slot, stray_output;
    save_image();
    copied  = 0;
    changed = 0;
    stray   = 0;
    for (int s = 0; s < CAL_SLOTS; s++) begin
      copied_slot = 1'b1;
      kept_slot   = 1'b1;
      for (int o = 0; o < 8; o++) begin
        if (image[1 - from][o][s] !== copy_source[o][s]) copied_slot = 1'b0;
        if (image[1 - from][o][s] !== copy_target[o][s]) kept_slot = 1'b0;
        if (image[from][o][s] !== copy_source[o][s]) begin
          if (changed == 0) begin
            changed_slot   = s;
            changed_output = o;
          end
          changed++;
        end
      end
      if (copied_slot && copied == s) begin
        copied = s + 1;
      end else if (!kept_slot) begin
        if (stray == 0) stray_slot = s;
        stray++;
      end
    end
    checks++;
    if (changed != 0)
      fail($sformatf("%0d words of source page %0d changed, the first at slot %0d output %0d from %05h to %05h",
                     changed, from, changed_slot, changed_output, copy_source[changed_output][changed_slot],
                     image[from][changed_output][changed_slot]));
    checks++;
    if (stray != 0) begin
      for (stray_output = 0; stray_output < 7; stray_output++)
        if (image[1 - from][stray_output][stray_slot] !== copy_source[stray_output][stray_slot]) break;
      fail($sformatf("%0d slots of page %0d neither copied in order nor kept, the first %0d with output %0d %05h, source %05h",
                     stray, 1 - from, stray_slot, stray_output, image[1 - from][stray_output][stray_slot],
                     copy_source[stray_output][stray_slot]));
    end
  endtask

  // A clk_dec reset clears the write side's toggles. While the timer is not
  // acquired, the level change must not read as a cell that acquires it.
  function automatic bit any_toggle_high();
    return dut.g_link[0].event_toggle || dut.g_link[1].event_toggle || dut.g_link[2].event_toggle
           || dut.g_link[3].event_toggle || dut.g_link[4].event_toggle || dut.g_link[5].event_toggle
           || dut.g_link[6].event_toggle || dut.g_link[7].event_toggle;
  endfunction

  // Round 0 resets clk_dec with the links framed and no cell coming, round 1
  // in the cycle in which the first cell after the links return is seen,
  // and round 2 in the cycle before. No round may acquire from those.
  task automatic test_dec_reset_idle();
    int restore_k, done_k, taken;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < 8; l++) lose_link(l);
      wait_cycles(POS_MOD + 3 * 128);
      checks++;
      if (timer_acquired) fail("timer not dropped after a wrap with no live link");
      taken = acquisitions;
      if (round == 0) begin
        for (int l = 0; l < 8; l++) framed_drive[l] = 1'b1;
        wait_cycles(300);
        checks++;
        if (!any_toggle_high()) fail("no event toggle is high, so the reset changes nothing");
        dec_reset_pulse(3);
        wait_cycles(300);
        for (int l = 0; l < 8; l++) restore_link(l);
      end else begin
        restore_k = sym_cycle();
        for (int l = 0; l < 8; l++) restore_link(l);
        // word 62 of the first cell comes in cycle done_k, its event in done_k + 7
        do begin
          @(posedge clk_dec);
          #1;
          done_k = -1;
          for (int l = 0; l < 8; l++)
            for (int n = 0; n < NCELL; n++)
              if (c_ok[l][n] && c_done[l][n] >= restore_k) done_k = c_done[l][n];
        end while (done_k < 0);
        repeat (round == 1 ? 6 : 5) @(posedge clk_sym);
        dec_reset_pulse(3);
        next_cycle();
        checks++;
        if (timer_acquired || acquisitions != taken)
          fail($sformatf("round %0d: timer acquired from a cell seen in the clk_dec reset", round));
      end
      check_acquisition(acq_checks + 1);
      wait_cycles(2 * POS_MOD);
      checks++;
      if (live !== 8'hFF || acquisitions != taken + 1)
        fail($sformatf("round %0d: live %02h, %0d acquisitions", round, live, acquisitions - taken));
    end
    report_counts("decidle");
  endtask

  // LATE ARRIVAL OFFSETS
  task automatic expect_offset(input int l, input bit want_valid, input int want);
    logic [31:0] data;
    bit err;
    bus_read(REG_OFFSET_BASE + 24'(l), data, err);
    checks++;
    if (err || data[31] !== want_valid || (want_valid && data[9:0] !== 10'(want)))
      fail($sformatf("offset of link %0d reads %08h error %0d, want valid %0b offset %0d",
                     l, data, err, want_valid, want));
  endtask

  // Cycle in which the first good cell of link l completed at or after
  // cycle k is seen as an event, or -1.
  function automatic int event_after(input int l, input int k);
    int first;
    first = -1;
    for (int n = 0; n < NCELL; n++)
      if (c_ok[l][n] && c_done[l][n] >= k && (first < 0 || c_done[l][n] < first)) first = c_done[l][n];
    return first < 0 ? -1 : first + 7;
  endfunction

  // First cycle after k in which some link of the mask raises a good event.
  function automatic int any_event_after(input logic [7:0] links, input int k);
    int first, e;
    first = -1;
    for (int l = 0; l < 8; l++)
      if (links[l]) begin
        e = event_after(l, k - 7);
        if (e >= k && (first < 0 || e < first)) first = e;
      end
    return first;
  endfunction

  // Waits until timer_acquired takes a level, and returns the first cycle
  // in which it has it.
  task automatic wait_acquired(input bit level, input int limit, output int k);
    int guard;
    guard = 0;
    k = -1;
    while (timer_acquired !== level) begin
      @(negedge clk_sym);
      guard++;
      if (guard > limit) begin
        fail($sformatf("timer_acquired not %0b within %0d cycles", level, limit));
        return;
      end
    end
    k = sym_cycle();
  endtask

  // A late link drops the timer at its first counted event, three cycles
  // on. The next counted event of any link acquires with no offset, and the
  // slot of that cell leaves at the link's own phase.
  task automatic expect_stale_drop(input int late_link, input logic [7:0] links, input int restore_k,
                                   input int want_link);
    int fall_k, rise_k, late_k, next_k, drops_before;
    drops_before = dut_drops;
    wait_acquired(1'b0, 4 * 128, fall_k);
    late_k = event_after(late_link, restore_k);
    checks++;
    if (fall_k < 0 || fall_k != late_k + 3)
      fail($sformatf("timer dropped in cycle %0d, link %0d raised its first event in cycle %0d",
                     fall_k, late_link, late_k));
    wait_acquired(1'b1, 2 * 128, rise_k);
    next_k = any_event_after(links, fall_k);
    check_acquisition(acq_checks + 1);
    checks++;
    if (rise_k < 0 || rise_k != next_k + 2 || last_acquire_link != want_link || acquire_offset != 0)
      fail($sformatf("timer taken in cycle %0d from link %0d with offset %0d, want cycle %0d link %0d offset 0",
                     rise_k, last_acquire_link, acquire_offset, next_k + 2, want_link));
    checks++;
    if (dut_drops != drops_before + 1 || stale_drops == 0)
      fail($sformatf("%0d drops, %0d of them on a late offset, want one", dut_drops - drops_before, stale_drops));
  endtask

  // Links 0, 1 and 2 at 0, 1.5 and 1.5 slots, link 0 takes the timer. An
  // outage of every link moves link 1 to 0, and link 1 trains first. Its
  // stored offset puts link 2 three slots late.
  task automatic test_stale(input bit by_wrap);
    int restore_k;
    dly[0] = 0;
    dly[1] = 96;
    dly[2] = 96;
    start_links = 8'h01;
    start_fabric(1);
    check_acquisition(1);
    restore_link(1);
    restore_link(2);
    checks++;
    if (last_acquire_link != 0) fail($sformatf("acquired from link %0d, want 0", last_acquire_link));
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'h07) fail($sformatf("live %02h before the outage", live));
    expect_offset(1, 1'b1, 192);
    expect_offset(2, 1'b1, 192);

    if (by_wrap) begin
      for (int l = 0; l < 3; l++) lose_link(l);
      wait_cycles(POS_MOD + 3 * 128);
      checks++;
      if (timer_acquired) fail("timer not dropped after a wrap with no live link");
    end else begin
      sym_reset_pulse(200);
    end
    dly[1] = 0;
    phase_moved[1] = 1'b1;
    wait_cycles(300);
    restore_link(1);
    check_acquisition(2);
    checks++;
    if (last_acquire_link != 1 || acquire_offset != 192)
      fail($sformatf("acquired from link %0d with offset %0d, want link 1 offset 192",
                     last_acquire_link, acquire_offset));

    // link 0 first, so that it has a cell on the way when link 2 drops the timer
    restore_link(0);
    wait_cycles(300);
    restore_k = sym_cycle();
    restore_link(2);
    expect_stale_drop(2, 8'h07, restore_k, 0);

    // every link joins at the first wrap check
    wait_timer(0, 3);
    checks++;
    if (live !== 8'h07) fail($sformatf("live %02h at the first wrap after the drop", live));
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'h07 || !timer_acquired || stale_drops != 1)
      fail($sformatf("live %02h acquired %0b %0d late drops two wraps on", live, timer_acquired, stale_drops));
    expect_offset(0, 1'b1, 0);
    expect_offset(1, 1'b1, 0);
    expect_offset(2, 1'b1, 192);
    checks++;
    if (forwarded_from[2] == 0) fail("no cell of link 2 forwarded");
    report_counts(by_wrap ? "staledrop" : "stale");
  endtask

  // A link whose delay moves inside the joinable range replaces its offset
  // and rejoins, with no drop.
  task automatic test_offset_move();
    int targets [2] = '{20, LATEST / 2};
    int forwarded;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF || last_acquire_link != 1) fail($sformatf("live %02h link %0d", live, last_acquire_link));
    expect_offset(4, 1'b1, 2 * dly[4]);
    for (int i = 0; i < 2; i++) begin
      lose_link(4);
      wait_cycles(300);
      dly[4] = targets[i];
      phase_moved[4] = 1'b1;
      restore_link(4);
      wait_cycles(POS_MOD + 200);
      forwarded = forwarded_from[4];
      wait_cycles(POS_MOD);
      checks++;
      if (dut_drops != 0 || drops != 0 || acquisitions != 1 || !timer_acquired)
        fail($sformatf("%0d drops and %0d acquisitions after link 4 moved to %0d", dut_drops, acquisitions,
                       targets[i]));
      checks++;
      if (live !== 8'hFF || forwarded_from[4] == forwarded)
        fail($sformatf("live %02h, link 4 forwarded %0d times after its move to %0d", live,
                       forwarded_from[4] - forwarded, targets[i]));
      expect_offset(4, 1'b1, 2 * targets[i]);
    end
    report_counts("offsetmove");
  endtask

  // A clk_sym reset with clk_dec held past its release, repeated until the
  // timer comes out of the other parity, so that the acquisitions after it
  // round up by one cycle and every offset measured against it is odd.
  task automatic sym_reset_odd();
    int hold;
    hold = 200;
    forever begin
      @(posedge clk_sym);
      #2;
      rst_dec_n = 1'b0;
      sym_reset_pulse(hold);
      wait_cycles(300);
      @(posedge clk_sym);
      #2;
      rst_dec_n = 1'b1;
      wait_cycles(10);
      if ((int'(dut.pos[0]) + int'(dec_phase) + LEAD) % 2 != 0) break;
      hold++;
    end
  endtask

  // Link 1 is taken behind link 6 by exactly the given offset: link 6 keeps
  // 1.5 slots as its stored offset from before an outage in which it moved
  // next to link 1. For an odd offset the timer after the outage rounds up
  // by one cycle, and link 1's offset is stored with its low bit cleared.
  task automatic threshold_case(input int offset);
    int parity, behind, restore_k, checked, forwarded, rounded_before;
    parity = offset % 2;
    behind = (offset - 192 - parity) / 2;
    $display("%0t offset %0d: link 1 %0d clk_dec cycles behind link 6", $realtime, offset, behind);
    dly[1] = 0;
    dly[6] = 96;
    start_links = 8'h02;
    checked = acq_checks;
    start_fabric(1);
    check_acquisition(checked + 1);
    restore_link(6);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'h42 || last_acquire_link != 1) fail($sformatf("live %02h link %0d", live, last_acquire_link));
    expect_offset(6, 1'b1, 192);

    rounded_before = rounded;
    if (parity) sym_reset_odd();
    else        sym_reset_pulse(200);
    dly[6] = 0;
    dly[1] = behind;
    phase_moved[1] = 1'b1;
    phase_moved[6] = 1'b1;
    wait_cycles(300);
    restore_link(6);
    check_acquisition(acq_checks + 1);
    checks++;
    if (last_acquire_link != 6 || acquire_offset != 192)
      fail($sformatf("acquired from link %0d with offset %0d", last_acquire_link, acquire_offset));
    checks++;
    if (parity && rounded == rounded_before)
      fail($sformatf("offset %0d: the acquisition after the outage did not round up", offset));
    wait_cycles(20);
    restore_k = sym_cycle();
    restore_link(1);
    if (offset <= LATEST) begin
      forwarded = forwarded_from[1];
      wait_cycles(3 * POS_MOD);
      checks++;
      if (dut_drops != 0 || !timer_acquired || live !== 8'h42 || forwarded_from[1] == forwarded)
        fail($sformatf("offset %0d: %0d drops, acquired %0b, live %02h, link 1 forwarded %0d times", offset,
                       dut_drops, timer_acquired, live, forwarded_from[1] - forwarded));
      expect_offset(1, 1'b1, offset - parity);
    end else begin
      expect_stale_drop(1, 8'h42, restore_k, 6);
      wait_cycles(2 * POS_MOD);
      checks++;
      if (dut_drops != 1 || !timer_acquired || live !== 8'h42)
        fail($sformatf("offset %0d: %0d drops, acquired %0b, live %02h", offset, dut_drops, timer_acquired, live));
      expect_offset(1, 1'b1, 2 * behind);
      expect_offset(6, 1'b1, 0);
    end
    dut_drops = 0;
    stale_drops = 0;
  endtask

  task automatic test_threshold();
    for (int offset = LATEST - 1; offset <= LATEST + 2; offset++) threshold_case(offset);
    report_counts("threshold");
  endtask

  // RENUMBERED LINKS
  // A link whose cells are numbered 10 slots lower than their place misses
  // the tag window with every cell. The cycles in which the tag stage last
  // showed a link's own tag, and in which live fell, are taken from the
  // core and checked against the timing of the rule, apart from the
  // reference.
  int present_k    [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int present_slot [8];
  int live_fall_k  [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  bit live_before  [8];

  always @(negedge clk_sym)
    for (int l = 0; l < 8; l++) begin
      if (rst_sym_n && dut.cycle == 7'd1 && dut.present[l] && timer_acquired) begin
        present_k[l]    = sym_cycle();
        present_slot[l] = int'(dut.slot);
      end
      if (live_before[l] && !live[l]) live_fall_k[l] = sym_cycle();
      live_before[l] = live[l];
    end

  // Each call adds a renumbering from cell from on, after those already set.
  task automatic renumber(input int l, input int from, input int by);
    for (int j = 0; j < 6; j++)
      if (renumber_at[l][j] < 0) begin
        renumber_by[l][j] = by;
        renumber_at[l][j] = from;
        return;
      end
    fail($sformatf("link %0d has no renumbering left", l));
  endtask

  // Waits until none of the links is live, and checks that each left in
  // cycle 11 of the slot one wrap after its last present tag, that tag
  // being the one of slot s.
  task automatic expect_leave(input logic [7:0] links, input int s);
    int guard;
    guard = 0;
    while ((live & links) != '0) begin
      @(negedge clk_sym);
      guard++;
      if (guard > 4 * POS_MOD) begin
        fail($sformatf("links %02h still live %0d cycles on", live & links, guard));
        return;
      end
    end
    #1;
    for (int l = 0; l < 8; l++)
      if (links[l]) begin
        $display("%0t link %0d left live in cycle %0d, its last tag of slot %0d was seen in cycle %0d", $realtime,
                 l, live_fall_k[l], present_slot[l], present_k[l]);
        checks++;
        if (present_slot[l] != s || live_fall_k[l] != present_k[l] + POS_MOD + 10)
          fail($sformatf("link %0d left live in cycle %0d, its last tag was of slot %0d in cycle %0d, want slot %0d and cycle %0d",
                         l, live_fall_k[l], present_slot[l], present_k[l], s, present_k[l] + POS_MOD + 10));
      end
  endtask

  // Checks that the counted event after next_k took the timer two cycles
  // later with the given offset, that the links join at the next slot 0 and
  // that each is forwarded within a wrap.
  task automatic expect_rejoin(input logic [7:0] links, input int next_k, input int rise_k, input int offset);
    int forwarded [8];
    checks++;
    if (rise_k < 0 || rise_k != next_k + 2 || acquire_offset != offset)
      fail($sformatf("timer taken in cycle %0d with offset %0d, want cycle %0d offset %0d", rise_k,
                     acquire_offset, next_k + 2, offset));
    wait_timer(0, 3);
    checks++;
    if (live !== links) fail($sformatf("live %02h at the first slot 0 after the acquisition", live));
    for (int l = 0; l < 8; l++) forwarded[l] = forwarded_from[l];
    wait_cycles(POS_MOD);
    for (int l = 0; l < 8; l++)
      if (links[l]) begin
        checks++;
        if (forwarded_from[l] == forwarded[l]) fail($sformatf("link %0d not forwarded after the acquisition", l));
      end
  endtask

  // A wrap after the last link left, the timer drops, the next counted event
  // takes it and every link rejoins. No other drop may have happened.
  task automatic expect_wrap_drop(input int fall_k, input int first, input string name);
    int drop_k, rise_k, next_k;
    wait_acquired(1'b0, 2 * POS_MOD, drop_k);
    $display("%0t timer dropped in cycle %0d", $realtime, drop_k);
    checks++;
    if (drop_k != fall_k + POS_MOD)
      fail($sformatf("timer dropped in cycle %0d, the last links left in cycle %0d", drop_k, fall_k));
    next_k = any_event_after(8'hFF, drop_k);
    wait_acquired(1'b1, 2 * 128, rise_k);
    check_acquisition(2);
    expect_rejoin(8'hFF, next_k, rise_k, 2 * (dly[last_acquire_link] - dly[first]));
    checks++;
    if (dut_drops != 1 || drops != 1 || stale_drops != 0 || outside_drops != 0 || acquisitions != 2
        || live !== 8'hFF)
      fail($sformatf("%0d drops, %0d late, %0d outside, %0d acquisitions, live %02h at the end", dut_drops,
                     stale_drops, outside_drops, acquisitions, live));
    report_counts(name);
  endtask

  task automatic test_renumber();
    int from, first, fall_k;
    start_fabric(1);
    check_acquisition(1);
    first = last_acquire_link;
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the renumbering", live));

    // link 3 alone, with one cell 12 slots on still in its own slot
    from = upstream_cell(3) + 4;
    renumber_keep[3] = from + 12;
    renumber(3, from, 10);
    expect_leave(8'h08, (from + 12) % SLOTS);
    checks++;
    if (live !== 8'hF7 || !timer_acquired || dut_drops != 0)
      fail($sformatf("live %02h acquired %0b, %0d drops after link 3 left", live, timer_acquired, dut_drops));

    // every link from one upstream cell on
    from = 0;
    for (int l = 0; l < 8; l++) if (upstream_cell(l) + 4 > from) from = upstream_cell(l) + 4;
    for (int l = 0; l < 8; l++) if (l != 3) renumber(l, from, 10);
    expect_leave(8'hF7, (from - 1) % SLOTS);
    fall_k = live_fall_k[0];
    checks++;
    if (!timer_acquired || dut_drops != 0) fail("timer dropped before a wrap with no live link");

    expect_wrap_drop(fall_k, first, "renumber");
  endtask

  // JUST OUTSIDE THE WINDOW
  // First cycle after k in which the timer reads cycle 10, with the timer
  // running on as it does now. Call it between clk_sym edges.
  function automatic int decide_after(input int k);
    int at_k;
    at_k = ((int'(dut.cycle) - (sym_cycle() - k)) % 128 + 128) % 128;
    return k + (C_DECIDE - at_k + 127) % 128 + 1;
  endfunction

  // Waits until cell n of link l completes and returns the cycle of its event.
  task automatic wait_cell(input int l, input int n, output int k);
    while (c_done[l][n] < 0) @(negedge clk_sym);
    k = c_done[l][n] + 7;
  endtask

  // First cell from which a renumbering must start to leave every event
  // up to cycle k as it is, cell n of link l having its event in cycle n_k.
  function automatic int cell_after(input int n, input int n_k, input int k);
    return n + (k - n_k) / 128 + 1;
  endfunction

  function automatic int first_free_cell();
    int from;
    from = 0;
    for (int l = 0; l < 8; l++) if (upstream_cell(l) + 4 > from) from = upstream_cell(l) + 4;
    return from;
  endfunction

  // The timer drops in cycle want_k with every stored offset invalid, the
  // next counted event of the links takes it with no offset, and every
  // link joins at the next slot 0 and is forwarded again.
  task automatic expect_outside_drop(input int want_k, input logic [7:0] links);
    int drop_k, rise_k, next_k, drops_before, outside_before;
    drops_before   = dut_drops;
    outside_before = outside_drops;
    wait_acquired(1'b0, 3 * POS_MOD, drop_k);
    $display("%0t timer dropped in cycle %0d, want %0d", $realtime, drop_k, want_k);
    checks++;
    if (drop_k != want_k) fail($sformatf("timer dropped in cycle %0d, want cycle %0d", drop_k, want_k));
    checks++;
    if (dut.offset_valid !== '0 || live !== '0)
      fail($sformatf("offsets valid %08b, live %02h in the cycle after the drop", dut.offset_valid, live));

    wait_acquired(1'b1, 2 * 128, rise_k);
    next_k = any_event_after(links, drop_k);
    check_acquisition(acq_checks + 1);
    expect_rejoin(links, next_k, rise_k, 0);
    for (int l = 0; l < 8; l++)
      if (links[l]) expect_offset(l, 1'b1, 2 * (dly[l] - dly[last_acquire_link]));
    checks++;
    if (dut_drops != drops_before + 1 || outside_drops != outside_before + 1 || stale_drops != 0
        || !timer_acquired || live !== links)
      fail($sformatf("%0d drops, %0d on an outside count, %0d late, acquired %0b, live %02h", dut_drops - drops_before,
                     outside_drops - outside_before, stale_drops, timer_acquired, live));
  endtask

  // Links 4 to 7 1.45 slots behind links 0 to 3 and holding the timer. A
  // jump leaves links 0 to 3 8 or 9 slots ahead and links 4 to 7 inside.
  // Links 0 to 3 leave live on their missing-slot counts, and a wrap later
  // their outside counts drop the timer.
  task automatic test_outside();
    int from, jump, fall_k;
    for (int l = 0; l < 8; l++) dly[l] = (l < 4) ? 0 : 93;
    start_links = 8'hF0;
    start_fabric(1);
    check_acquisition(1);
    for (int l = 0; l < 4; l++) restore_link(l);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF || last_acquire_link != 4)
      fail($sformatf("live %02h, acquired from link %0d", live, last_acquire_link));
    expect_offset(0, 1'b1, -186);
    expect_offset(7, 1'b1, 0);

    jump = 7 - m_value[4];
    $display("%0t links 0 and 4 land %0d and %0d slots ahead, jump of %0d", $realtime, m_value[0], m_value[4],
             jump);
    checks++;
    if (m_value[0] + jump < 8 || m_value[0] + jump > 9)
      fail($sformatf("a jump of %0d leaves links 0 to 3 %0d slots ahead", jump, m_value[0] + jump));
    from = first_free_cell();
    for (int l = 0; l < 8; l++) renumber(l, from, -jump);
    expect_leave(8'h0F, (from - 1) % SLOTS);
    fall_k = live_fall_k[0];
    checks++;
    if (live !== 8'hF0 || !timer_acquired || dut_drops != 0)
      fail($sformatf("live %02h, acquired %0b, %0d drops after links 0 to 3 left", live, timer_acquired,
                     dut_drops));

    // dropped at the end of cycle e + 2, e being cycle 10 a wrap after they left
    expect_outside_drop(fall_k - 1 + POS_MOD + 3, 8'hFF);
    report_counts("outside");
  endtask

  // An in-window cell clears the count and a lost cell keeps it. While no
  // link is live the counts stay clear, so a jump that leaves every link
  // just outside ends in the wrap drop with the offsets kept.
  task automatic test_outside_count();
    int from, jump, low, high, first, keep_n, bad_n, keep_k, full_k, fall_k, drop_k, rise_k, next_k;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the renumbering", live));

    // link 5 ten slots ahead, with one cell in its own slot and one lost
    // cell after it left live
    jump = 10 - m_value[5];
    from = upstream_cell(5) + 4;
    keep_n = from + SLOTS + 12;
    if (keep_n % SLOTS == 0) keep_n++;
    bad_n = keep_n + 5;
    renumber_keep[5] = keep_n;
    bad_cell[5][bad_n] = 1'b1;
    renumber(5, from, -jump);
    expect_leave(8'h20, (from - 1) % SLOTS);
    fall_k = live_fall_k[5];
    checks++;
    if (live !== 8'hDF || dut_drops != 0) fail($sformatf("live %02h, %0d drops after link 5 left", live, dut_drops));

    wait_cell(5, keep_n, keep_k);
    full_k = decide_after(keep_k) + (SLOTS + 1) * 128;
    $display("%0t link 5 left in cycle %0d, its cell in its own slot came in cycle %0d, count full in cycle %0d",
             $realtime, fall_k, keep_k, full_k);
    checks++;
    if (keep_k < fall_k + 4 * 128) fail("link 5 has no count for its in-window cell to clear");
    renumber(5, cell_after(keep_n, keep_k, full_k), 0);
    expect_outside_drop(full_k + 3, 8'hFF);

    // every link 8 to 10 slots ahead, link 0 three slots before the others
    first = last_acquire_link;
    low  = SLOTS;
    high = 0;
    for (int l = 0; l < 8; l++) begin
      if (m_value[l] < low)  low  = m_value[l];
      if (m_value[l] > high) high = m_value[l];
    end
    jump = 8 - low;
    checks++;
    if (high + jump > 10) fail($sformatf("links land %0d to %0d slots ahead", low, high));
    from = first_free_cell();
    for (int l = 0; l < 8; l++) renumber(l, (l == 0) ? from : from + 3, -jump);
    expect_leave(8'h01, (from - 1) % SLOTS);
    expect_leave(8'hFE, (from + 2) % SLOTS);
    fall_k = live_fall_k[1];
    checks++;
    if (!timer_acquired || dut_drops != 1) fail("timer dropped before a wrap with no live link");

    wait_acquired(1'b0, 2 * POS_MOD, drop_k);
    $display("%0t timer dropped in cycle %0d", $realtime, drop_k);
    checks++;
    if (drop_k != fall_k + POS_MOD)
      fail($sformatf("timer dropped in cycle %0d, the last links left in cycle %0d", drop_k, fall_k));
    checks++;
    if (dut.offset_valid !== '1) fail($sformatf("offsets valid %08b after the wrap drop", dut.offset_valid));
    wait_acquired(1'b1, 2 * 128, rise_k);
    next_k = any_event_after(8'hFF, drop_k);
    check_acquisition(acq_checks + 1);
    expect_rejoin(8'hFF, next_k, rise_k, 2 * (dly[last_acquire_link] - dly[first]));
    checks++;
    if (dut_drops != 2 || drops != 2 || outside_drops != 1 || stale_drops != 0 || acquisitions != 3)
      fail($sformatf("%0d drops, %0d outside, %0d late, %0d acquisitions at the end", dut_drops, outside_drops,
                     stale_drops, acquisitions));
    report_counts("outsidecount");
  endtask

  // Link 3 half a wrap away, then 11 and 29 slots ahead, never drops the
  // timer. Its first cell 9 slots ahead starts the count.
  task automatic test_outside_far();
    int values [4] = '{SLOTS / 2 + 2, 11, SLOTS - 3, 9};
    int stage [4];
    int from, first_k, full_k;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the renumbering", live));

    from = upstream_cell(3) + 4;
    stage[0] = from;
    stage[1] = from + 2 * SLOTS + 8;
    stage[2] = stage[1] + SLOTS + 4;
    stage[3] = stage[2] + SLOTS + 4;
    for (int j = 0; j < 4; j++) renumber(3, stage[j], m_value[3] - values[j]);
    expect_leave(8'h08, (from - 1) % SLOTS);

    wait_cell(3, stage[3], first_k);
    for (int j = 0; j < 3; j++) begin
      checks++;
      if (m_value_seen[3][values[j]] < SLOTS)
        fail($sformatf("only %0d cells of link 3 %0d slots ahead", m_value_seen[3][values[j]], values[j]));
    end
    checks++;
    if (dut_drops != 0 || !timer_acquired || live !== 8'hF7)
      fail($sformatf("%0d drops, acquired %0b, live %02h with link 3 far outside", dut_drops, timer_acquired, live));
    full_k = decide_after(first_k) + (SLOTS - 1) * 128;
    renumber(3, cell_after(stage[3], first_k, full_k), 0);
    expect_outside_drop(full_k + 3, 8'hFF);
    report_counts("outsidefar");
  endtask

  // At a read delay of 400 a link within 1.5 slots of link 1 but numbered
  // one or two slots lower lands behind the window, later than 511 cycles,
  // so no late offset is measured. Link 6 comes up one slot behind, then
  // link 2 two slots behind, each numbered from its first cell on.
  task automatic expect_late_link(input int l, input int by, input int want_value, input logic [7:0] links);
    int restore_k, first_n, first_k, full_k;
    renumber(l, 0, by);
    restore_k = sym_cycle();
    restore_link(l);
    first_n = -1;
    while (first_n < 0) begin
      @(negedge clk_sym);
      for (int n = upstream_cell(l); n >= 0 && n > upstream_cell(l) - 3; n--)
        if (c_ok[l][n] && c_done[l][n] >= restore_k) first_n = n;
    end
    first_k = c_done[l][first_n] + 7;
    full_k  = decide_after(first_k) + (SLOTS - 1) * 128;
    wait_cycles(4 * 128);
    $display("%0t link %0d lands %0d slots ahead, offset %0d, first event in cycle %0d", $realtime, l,
             m_value[l], m_diff[l], first_k);
    checks++;
    if (m_value[l] != want_value || m_diff[l] < 512)
      fail($sformatf("link %0d lands %0d slots ahead with offset %0d, want %0d and no measured offset", l,
                     m_value[l], m_diff[l], want_value));
    checks++;
    if (!timer_acquired || live !== (links & ~(8'(1) << l)) || dut_drops != 0)
      fail($sformatf("acquired %0b, live %02h, %0d drops with link %0d behind the window", timer_acquired, live,
                     dut_drops, l));
    renumber(l, cell_after(first_n, first_k, full_k), 0);
    expect_outside_drop(full_k + 3, links);
    dut_drops = 0;
  endtask

  task automatic test_outside_late();
    dly[1] = 0;
    dly[6] = 2;
    dly[2] = 93;
    start_links = 8'h02;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(POS_MOD);
    checks++;
    if (live !== 8'h02) fail($sformatf("live %02h before the late links come up", live));
    expect_late_link(6, 4, SLOTS - 1, 8'h42);
    expect_late_link(2, 3, SLOTS - 2, 8'h46);
    checks++;
    if (outside_drops != 2 || stale_drops != 0 || acquisitions != 3)
      fail($sformatf("%0d outside drops, %0d late, %0d acquisitions", outside_drops, stale_drops, acquisitions));
    report_counts("outsidelate");
  endtask

  // RING ENTRIES UNDER A RENUMBERING
  // Every link numbers its cells by slots lower from cell from on, in
  // mid-wrap and after span data cells on every link. A tag is exposed when
  // a renumbered cell of the first span is written while the ring entry of
  // its header slot holds that tag still to be read, or while that entry is
  // read.
  int         exposed       [8][4];
  int         exposed_count [8];
  logic [3:0] watched       [8];             // cell of the span complete
  logic [3:0] hit           [8];             // cell of the span exposed a tag

  function automatic bit data_span(input int from, input int span);
    bit all_data;
    all_data = 1'b1;
    for (int l = 0; l < 8; l++)
      for (int n = from - span; n < from; n++)
        if (cell_type_of(l, n) != 1) all_data = 1'b0;
    return all_data;
  endfunction

  task automatic ring_jump(input int by, input int span, output int from);
    int left, n, e;
    from = first_free_cell();
    while (from % SLOTS < SLOTS / 4 || from % SLOTS >= 3 * SLOTS / 4 || !data_span(from, span)) from++;
    for (int l = 0; l < 8; l++) begin
      renumber(l, from, by);
      exposed_count[l] = 0;
      watched[l] = '0;
      hit[l] = '0;
    end
    if (by < 0) $display("%0t every link numbered %0d slots higher from cell %0d (slot %0d) on", $realtime, -by, from,
                         from % SLOTS);
    else        $display("%0t every link numbered %0d slots lower from cell %0d (slot %0d) on", $realtime, by, from,
                         from % SLOTS);

    left = 8 * span;
    while (left > 0) begin
      @(negedge clk_sym);
      #1;
      for (int l = 0; l < 8; l++)
        for (int j = 0; j < span; j++) begin
          n = from + j;
          if (watched[l][j]) continue;
          if (c_done[l][n] >= 0) begin
            watched[l][j] = 1'b1;
            left--;
          end
          if (active_cell[l] != n || hit[l][j]) continue;
          e = cell_slot(l, n) % 16;
          if (m_vn[l][e] >= 0)
            exposed[l][exposed_count[l]] = m_vn[l][e];
          else if (m_acq && (m_pos / 128) % 16 == e && m_pos % 128 <= 118 && m_pn[l] >= 0)
            exposed[l][exposed_count[l]] = m_pn[l];
          else
            continue;
          exposed_count[l]++;
          hit[l][j] = 1'b1;
          $display("%0t link %0d cell %0d of slot %0d written over the entry of cell %0d, timer at slot %0d cycle %0d",
                   $realtime, l, n, cell_slot(l, n), exposed[l][exposed_count[l] - 1], m_pos / 128, m_pos % 128);
        end
    end
  endtask

  // Every exposed cell was sent whole under its own header.
  task automatic expect_exposed_whole();
    for (int l = 0; l < 8; l++)
      for (int i = 0; i < exposed_count[l]; i++) begin
        checks++;
        if (!whole_seen[l][exposed[l][i]])
          fail($sformatf("cell %0d of link %0d, exposed to a renumbered cell, not sent whole", exposed[l][i], l));
      end
  endtask

  // A jump far outside the window, so each renumbered cell of the span
  // reaches the entry of a tag still to be read. Every link leaves live a
  // wrap after its last present tag, the timer drops a wrap later and the
  // next counted event takes it with the stored offsets. A jump of 17 lower
  // puts cell n on the header-slot entry of cell n - 1 on any slot count,
  // and 14 higher on that of cell n - 2. On 32 slots they equal 15 higher
  // and 18 lower.
  task automatic test_ring_outside(input int by, input int span, input string name);
    int from, first, fall_k;
    start_variant = 3;
    start_fabric(1);
    check_acquisition(1);
    first = last_acquire_link;
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the renumbering", live));

    ring_jump(by, span, from);
    for (int l = 0; l < 8; l++) begin
      checks++;
      if (exposed_count[l] != span)
        fail($sformatf("link %0d: %0d of its %0d renumbered cells reach a tag still to be read", l,
                       exposed_count[l], span));
    end

    expect_leave(8'hFF, (from - 1) % SLOTS);
    fall_k = 0;
    for (int l = 0; l < 8; l++) if (live_fall_k[l] > fall_k) fall_k = live_fall_k[l];
    checks++;
    if (!timer_acquired || dut_drops != 0) fail("timer dropped before a wrap with no live link");
    expect_exposed_whole();

    expect_wrap_drop(fall_k, first, name);
  endtask

  // Three slots lower, so renumbered cells reach the entries of the slots
  // being read or about to be. Each renumbered event later than O_max drops
  // the timer three cycles on, and the next counted event takes it with no
  // offset. Cells numbered before the jump still arrive on the later links
  // and may take it, until a renumbered cell does.
  task automatic test_ring_read();
    int from, guard, next_k, sent, exposed_links, cause;
    start_variant = 3;
    start_fabric(1);
    check_acquisition(1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (live !== 8'hFF) fail($sformatf("live %02h before the renumbering", live));

    ring_jump(3, 3, from);
    exposed_links = 0;
    for (int l = 0; l < 8; l++) if (exposed_count[l] > 0) exposed_links++;
    checks++;
    if (exposed_links == 0) fail("no renumbered cell reaches the entry of a tag still to be read");

    guard = 0;
    while ((!timer_acquired || last_acquire_cell < from) && guard <= 2 * POS_MOD) begin
      @(negedge clk_sym);
      #1;
      guard++;
    end
    for (int i = 0; i < dut_drops && i < 8; i++) begin
      cause = -1;
      for (int l = 0; l < 8; l++)
        for (int n = from; n < from + 8; n++)
          if (c_ok[l][n] && c_done[l][n] + 7 == dut_drop_k[i] - 3) cause = l;
      checks++;
      if (cause < 0)
        fail($sformatf("timer dropped in cycle %0d, three cycles after no renumbered event", dut_drop_k[i]));
    end
    checks++;
    if (guard > 2 * POS_MOD) begin
      fail("timer never taken from a renumbered cell");
      return;
    end
    $display("%0t timer taken from link %0d cell %0d after %0d drops", $realtime, last_acquire_link,
             last_acquire_cell, dut_drops);
    check_acquisition(acq_checks + (sym_cycle() <= acq_check_k ? 1 : 0));

    next_k = c_done[last_acquire_link][last_acquire_cell] + 7;
    expect_rejoin(8'hFF, next_k, dut_rise_k, 0);
    for (int l = 0; l < 8; l++) expect_offset(l, 1'b1, 2 * (dly[l] - dly[last_acquire_link]));

    sent = 0;
    for (int l = 0; l < 8; l++)
      for (int i = 0; i < exposed_count[l]; i++) sent += whole_seen[l][exposed[l][i]];
    $display("%0d of the exposed cells on %0d links sent whole", sent, exposed_links);
    checks++;
    if (dut_drops == 0 || dut_drops > 8 || stale_drops != dut_drops || drops != dut_drops || outside_drops != 0
        || acquisitions != dut_drops + 1 || live !== 8'hFF)
      fail($sformatf("%0d drops, %0d late, %0d outside, %0d acquisitions, live %02h at the end", dut_drops,
                     stale_drops, outside_drops, acquisitions, live));
    report_counts("ringread");
  endtask

  task automatic test_copy();
    logic [31:0] data;
    bit err;
    int ack_cycle, cycles, copied, w, a, commits_before;
    start_fabric(1);
    check_acquisition(1);
    wait_commit(1);
    a = int'(active_page);
    expect_read(REG_COPY_STATUS, 32'd0, "COPY_STATUS after the first commit");
    expect_read(REG_COPY_FIRST, 32'd0, "COPY_FIRST before any copy");

    // arm and copy in one write, and writes of the copy registers
    expect_refused(1'b1, REG_FLIP, 32'h305, "arm and copy together");
    expect_refused(1'b1, REG_COPY_STATUS, 32'h1, "COPY_STATUS write");
    expect_refused(1'b1, REG_COPY_FIRST, 32'h1, "COPY_FIRST write");
    bus_read(REG_FLIP, data, err);
    checks++;
    if (err || data[16] !== 1'b0 || data[20] !== 1'b0)
      fail($sformatf("FLIP reads %08h after a refused arm and copy", data));

    // corrupt words planted out of copy order, one in the last slot
    plants = 0;
    plant(1000, 0);
    plant(200, 6);
    plant(200, 1);
    plant(CAL_SLOTS - 1, 7);
    prepare_copy();
    start_copy(ack_cycle);

    // served while busy
    bus_read(REG_FLIP, data, err);
    checks++;
    if (err || data[20] !== 1'b1 || data[16] !== 1'b0)
      fail($sformatf("FLIP reads %08h error %0d during a copy", data, err));
    bus_read(REG_COPY_STATUS, data, err);
    checks++;
    if (err || data[2:0] !== 3'b001) fail($sformatf("COPY_STATUS reads %08h error %0d during a copy", data, err));
    bus_read(REG_COPY_FIRST, data, err);
    checks++;
    if (err) fail("COPY_FIRST read refused during a copy");
    read_timer(data, err);
    checks++;
    if (err || data[12] !== 1'b1) fail($sformatf("REG_TIMER reads %08h error %0d during a copy", data, err));
    check_offsets(last_acquire_link);
    bus_write(REG_FLIP, 32'h0, err);
    checks++;
    if (err) fail("FLIP write with bits 9 and 8 clear refused during a copy");

    // refused while busy
    expect_refused(1'b1, REG_FLIP, 32'h102, "arm during a copy");
    expect_refused(1'b1, REG_FLIP, COPY_START, "second copy");
    expect_refused(1'b1, shadow_addr(0, 0), 32'h8123, "shadow write during a copy");
    expect_refused(1'b0, shadow_addr(1, 2), 32'h0, "shadow read during a copy");
    expect_refused(1'b1, packed_addr(0, 1), 32'h8456_8123, "packed write during a copy");
    expect_refused(1'b0, packed_addr(3, 3), 32'h0, "packed read during a copy");
    expect_refused(1'b0, page_addr(a, 5, 5), 32'h0, "active page read during a copy");
    expect_refused(1'b0, page_addr(1 - a, 5, 5), 32'h0, "shadow page read during a copy");
    expect_refused(1'b1, REG_COPY_STATUS, 32'h1, "COPY_STATUS write during a copy");

    wait_copy(ack_cycle, cycles);
    $display("%0t copy done, %0d clk_mgmt cycles after the start's ack, busy for %0d", $realtime,
             cycles, busy_fall - busy_rise);
    checks++;
    if (cycles < CAL_SLOTS || cycles > CAL_SLOTS + 30)
      fail($sformatf("copy seen done %0d clk_mgmt cycles after its start", cycles));
    checks++;
    if (busy_fall - busy_rise < CAL_SLOTS || busy_fall - busy_rise > CAL_SLOTS + 8)
      fail($sformatf("copy busy for %0d clk_mgmt cycles", busy_fall - busy_rise));
    expect_read(REG_COPY_STATUS, status_value(4, 0, 0, 0), "COPY_STATUS after the copy");
    expect_read(REG_COPY_FIRST, first_value(200, 1), "COPY_FIRST after the copy");
    bus_read(REG_FLIP, data, err);
    checks++;
    if (err || data[20] !== 1'b0 || data[16] !== 1'b0 || data[7:0] !== 8'(epoch_m[a]))
      fail($sformatf("FLIP reads %08h error %0d after the copy", data, err));
    check_whole_copy(a);

    // stored words read back through the page window, corrupt ones flagged
    for (int i = 0; i < plants; i++)
      expect_read(page_addr(1 - a, plant_slot[i], plant_output[i]),
                  {1'b1, 13'd0, copy_source[plant_output[i]][plant_slot[i]]}, "copied corrupt word");
    expect_read(page_addr(1 - a, 40, 3), {14'd0, copy_source[3][40]}, "copied word");
    expect_read(page_addr(1 - a, CAL_SLOTS - 1, 0), {14'd0, copy_source[0][CAL_SLOTS - 1]}, "copied word");
    for (int s = 0; s < SLOTS; s++)
      for (int o = 0; o < 8; o++) cal_m[1 - a][s][o] = cal_m[a][s][o];
    check_page(1 - a);

    // refused while armed, then the copy becomes the active page
    arm_flip(2, 1'b0);
    expect_refused(1'b1, REG_FLIP, COPY_START, "copy while armed");
    expect_read(REG_COPY_STATUS, status_value(4, 0, 0, 0), "COPY_STATUS after a refused start");
    w = upstream_wrap_now() + 2;
    for (int l = 0; l < 8; l++) begin
      epoch_wrap[l][1]  = w;
      epoch_value[l][1] = 2;
    end
    commits_before = commits;
    wait_upstream_wrap(w + 1);
    wait_commit(commits_before + 1);
    wait_cycles(2 * POS_MOD);
    checks++;
    if (active_page !== 1'(1 - a)) fail("the copied page did not become active");
    check_flip_register();
    report_counts("copy");
  endtask

  task automatic test_packed();
    logic [31:0] data;
    logic [15:0] low, high, e0, e1;
    bit err;
    int a, sh, s;
    int slots [6] = '{0, 1, 31, 2047, 2048, CAL_SLOTS - 1};
    start_fabric(1);
    check_acquisition(1);
    wait_commit(1);
    a  = int'(active_page);
    sh = 1 - a;
    save_image();
    for (int o = 0; o < 8; o++)
      for (int i = 0; i < CAL_SLOTS; i++) begin
        copy_source[o][i] = image[a][o][i];
        copy_target[o][i] = image[sh][o][i];
      end

    // every pair of a few slots, both ends of the window among them, and
    // one pair alone
    for (int i = 0; i < 7; i++)
      for (int k = 0; k < 4; k++) begin
        if (i == 6 && k != 1) continue;
        s    = (i == 6) ? 100 : slots[i];
        low  = 16'($urandom);
        high = 16'($urandom);
        bus_write(packed_addr(s, k), {high, low}, err);
        checks++;
        if (err) fail($sformatf("packed write of slot %0d pair %0d refused", s, k));
        copy_target[2*k][s]     = good_word(low);
        copy_target[2*k + 1][s] = good_word(high);
      end
    save_image();
    for (int o = 0; o < 8; o++)
      for (int i = 0; i < CAL_SLOTS; i++) begin
        checks++;
        if (image[sh][o][i] !== copy_target[o][i] || image[a][o][i] !== copy_source[o][i])
          fail($sformatf("slot %0d output %0d holds %05h on the shadow page and %05h on the active one, want %05h and %05h",
                         i, o, image[sh][o][i], image[a][o][i], copy_target[o][i], copy_source[o][i]));
      end

    // both entries in one read, and each alone through the shadow window
    for (int i = 0; i < 7; i++)
      for (int k = 0; k < 4; k++) begin
        s = (i == 6) ? 100 : slots[i];
        expect_read(packed_addr(s, k), {copy_target[2*k + 1][s][15:0], copy_target[2*k][s][15:0]},
                    "packed read");
        expect_read(shadow_addr(s, 2*k), {14'd0, copy_target[2*k][s]}, "shadow read of a packed write");
        expect_read(shadow_addr(s, 2*k + 1), {14'd0, copy_target[2*k + 1][s]}, "shadow read of a packed write");
      end

    // single writes read as a pair, with no parity bits and no flag even
    // when one entry is corrupt
    e0 = 16'h9A51;
    e1 = 16'h4C3E;
    bus_write(shadow_addr(500, 4), {16'd0, e0}, err);
    bus_write(shadow_addr(500, 5), {16'd0, e1}, err);
    expect_read(packed_addr(500, 2), {e1, e0}, "packed read of two single writes");
    save_image();
    image[sh][5][500] = image[sh][5][500] ^ 18'h20000;
    load_image();
    expect_read(packed_addr(500, 2), {e1, e0}, "packed read of a corrupt entry");
    expect_read(shadow_addr(500, 5), {1'b1, 13'd0, good_word(e1) ^ 18'h20000}, "shadow read of a corrupt entry");

    // holes of window 1
    expect_refused(1'b0, 24'h10C000, 32'h0, "window 1 hole");
    expect_refused(1'b1, 24'h10C000, 32'h8001_8001, "window 1 hole");
    expect_refused(1'b0, 24'h10FFFF, 32'h0, "window 1 hole");
    expect_refused(1'b0, 24'h110000, 32'h0, "window 1 hole");
    expect_refused(1'b0, 24'h118000, 32'h0, "window 1 hole");
    expect_refused(1'b1, 24'h1F8000, 32'h8001_8001, "window 1 hole");

    // refused while armed, and nothing written
    arm_flip(2, 1'b0);
    expect_refused(1'b1, packed_addr(7, 2), 32'h8765_4321, "packed write while armed");
    expect_refused(1'b0, packed_addr(7, 2), 32'h0, "packed read while armed");
    save_image();
    checks++;
    if (image[sh][4][7] !== copy_target[4][7] || image[sh][5][7] !== copy_target[5][7])
      fail("packed write while armed reached the RAM");
    report_counts("packed");
  endtask

  // A board reset ends the copy and makes both pages unknown, and only a
  // commit lets a copy start again.
  task automatic test_copy_board();
    int ack_cycle, reset_cycle, cycles, copied, commits_before, a;
    start_planted_copy(1500, a, ack_cycle);
    expect_read(REG_COPY_STATUS, status_value(1, 0, 0, 1), "COPY_STATUS before the board reset");

    watch_stores();
    for (int l = 0; l < 8; l++) begin
      link_up[l] = 1'b0;
      framed_drive[l] = 1'b0;
    end
    reset_cycle = mgmt_cycle;
    board_reset();
    epoch_m[0] = 0;
    epoch_m[1] = 0;
    expect_read(REG_COPY_STATUS, status_value(0, 1, 0, 0), "COPY_STATUS after the board reset");
    expect_read(REG_COPY_FIRST, 32'd0, "COPY_FIRST after the board reset");
    expect_refused(1'b1, REG_FLIP, COPY_START, "copy while the pages are unknown");
    expect_read(REG_COPY_STATUS, status_value(0, 1, 0, 0), "COPY_STATUS after a refused start");
    checks++;
    if (late_stores != 0) fail($sformatf("%0d calendar stores after the board reset", late_stores));
    stop_watch = 1'b0;
    // The board reset makes page 0 active at once, so a store after it
    // would land in page 1 and show as a change of the source.
    check_copied(1, copied);
    $display("%0t board reset %0d cycles into the copy, %0d slots copied", $realtime,
             reset_cycle - ack_cycle, copied);

    // Page 0 is active and holds the slots copied from page 1.
    for (int s = 0; s < SLOTS; s++)
      for (int o = 0; o < 8; o++) cal_m[0][s][o] = cal_m[1][s][o];
    wait_cycles(500);
    for (int l = 0; l < 8; l++) restore_link(l);
    check_acquisition(2);
    expect_refused(1'b1, REG_FLIP, COPY_START, "copy while the pages are unknown");
    commits_before = commits;
    arm_flip(1, 1'b0);
    wait_commit(commits_before + 1);
    expect_read(REG_COPY_STATUS, status_value(0, 0, 0, 0), "COPY_STATUS after the commit");

    prepare_copy();
    start_copy(ack_cycle);
    wait_copy(ack_cycle, cycles);
    expect_read(REG_COPY_STATUS, status_value(2, 0, 0, 0), "COPY_STATUS after the copy");
    expect_read(REG_COPY_FIRST, first_value(100, 3), "COPY_FIRST after the copy");
    check_whole_copy(1);
    report_counts("copyboard");
  endtask

  // A clk_sym reset stops the copy in the clk_mgmt cycle that sees it.
  task automatic test_copy_sym();
    logic [31:0] data;
    bit err;
    int ack_cycle, reset_cycle, cycles, copied, a;
    start_planted_copy(1500, a, ack_cycle);

    watch_stores();
    reset_cycle = mgmt_cycle;
    rst_sym_n    = 1'b0;
    sym_in_reset = 1'b1;
    for (int l = 0; l < 8; l++) begin
      link_up[l] = 1'b0;
      framed_drive[l] = 1'b0;
    end
    expect_read(REG_COPY_STATUS, status_value(1, 0, 1, 0), "COPY_STATUS in the clk_sym reset");
    expect_read(REG_COPY_FIRST, first_value(100, 3), "COPY_FIRST in the clk_sym reset");
    expect_refused(1'b1, REG_FLIP, COPY_START, "copy in the clk_sym reset");
    expect_refused(1'b1, packed_addr(5, 1), 32'h8001_8001, "packed write in the clk_sym reset");
    expect_refused(1'b0, packed_addr(5, 1), 32'h0, "packed read in the clk_sym reset");
    expect_read(REG_COPY_STATUS, status_value(1, 0, 1, 0), "COPY_STATUS after a refused start");
    bus_read(REG_FLIP, data, err);
    checks++;
    if (err || data[20] !== 1'b0) fail($sformatf("FLIP reads %08h error %0d in the clk_sym reset", data, err));
    checks++;
    if (late_stores != 0) fail($sformatf("%0d calendar stores after the clk_sym reset was seen", late_stores));
    stop_watch = 1'b0;
    // Slot k is written at clk_mgmt edge ack_cycle + 3 + k. The reset is
    // raised just after edge reset_cycle, and the next edge is the last one
    // that may write.
    check_copied(a, copied);
    $display("%0t clk_sym reset %0d cycles into the copy, %0d slots copied", $realtime,
             reset_cycle - ack_cycle, copied);
    checks++;
    if (copied != reset_cycle - ack_cycle - 1)
      fail($sformatf("%0d slots copied by a clk_sym reset %0d cycles into the copy", copied,
                     reset_cycle - ack_cycle));

    repeat (300) @(posedge clk_sym);
    #2;
    rst_sym_n = 1'b1;
    @(posedge clk_mgmt);
    #1;
    sym_in_reset = 1'b0;

    // a new copy right after the reset completes and clears unfinished
    prepare_copy();
    start_copy(ack_cycle);
    wait_cycles(500);
    for (int l = 0; l < 8; l++) restore_link(l);
    wait_copy(ack_cycle, cycles);
    expect_read(REG_COPY_STATUS, status_value(2, 0, 0, 0), "COPY_STATUS after the next copy");
    check_whole_copy(a);
    check_acquisition(2);
    report_counts("copysym");
  endtask

  // A soft reset and a clk_dec reset leave the copy running.
  task automatic test_copy_soft();
    int ack_cycle, cycles, a;
    start_planted_copy(1000, a, ack_cycle);

    @(posedge clk_mgmt);
    #2;
    rst_mgmt_n = 1'b0;
    repeat (7) @(posedge clk_mgmt);
    #2;
    rst_mgmt_n = 1'b1;
    expect_read(REG_COPY_STATUS, status_value(1, 0, 0, 1), "COPY_STATUS after the soft reset");
    expect_read(REG_COPY_FIRST, first_value(100, 3), "COPY_FIRST after the soft reset");
    expect_refused(1'b1, REG_FLIP, 32'h103, "arm after the soft reset, during the copy");
    dec_reset_pulse(40);

    wait_copy(ack_cycle, cycles);
    checks++;
    if (busy_fall - busy_rise < CAL_SLOTS || busy_fall - busy_rise > CAL_SLOTS + 8)
      fail($sformatf("copy busy for %0d clk_mgmt cycles", busy_fall - busy_rise));
    expect_read(REG_COPY_STATUS, status_value(2, 0, 0, 0), "COPY_STATUS after the copy");
    expect_read(REG_COPY_FIRST, first_value(100, 3), "COPY_FIRST after the copy");
    check_whole_copy(a);
    report_counts("copysoft");
  endtask

  initial begin
    for (int l = 0; l < 8; l++) begin
      ev_pend_k[l]   = -1;
      flag_pend_k[l] = -1;
      for (int j = 0; j < 6; j++) renumber_at[l][j] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    void'($value$plusargs("errors=%d", error_limit));
    $display("test %s, READ_DELAY %0d", test_name, READ_DELAY);
    if      (test_name == "basic")     test_basic();
    else if (test_name == "flip")      test_flip();
    else if (test_name == "loss")      test_loss();
    else if (test_name == "decreset")  test_dec_reset();
    else if (test_name == "reacquire") test_reacquire();
    else if (test_name == "symreset")  test_sym_reset();
    else if (test_name == "rxtest")    test_rx_test();
    else if (test_name == "txmode")    test_tx_mode();
    else if (test_name == "idlecode")  test_idle_code();
    else if (test_name == "rxshort")   test_rx_short();
    else if (test_name == "copy")      test_copy();
    else if (test_name == "packed")    test_packed();
    else if (test_name == "copyboard") test_copy_board();
    else if (test_name == "copysym")   test_copy_sym();
    else if (test_name == "copysoft")  test_copy_soft();
    else if (test_name == "decidle")    test_dec_reset_idle();
    else if (test_name == "stale")      test_stale(1'b0);
    else if (test_name == "staledrop")  test_stale(1'b1);
    else if (test_name == "offsetmove") test_offset_move();
    else if (test_name == "threshold")  test_threshold();
    else if (test_name == "renumber")   test_renumber();
    else if (test_name == "outside")      test_outside();
    else if (test_name == "outsidecount") test_outside_count();
    else if (test_name == "outsidefar")   test_outside_far();
    else if (test_name == "outsidelate")  test_outside_late();
    else if (test_name == "latedec")    test_late_dec();
    else if (test_name == "ringfar")    test_ring_outside(17, 1, "ringfar");
    else if (test_name == "ringhigh")   test_ring_outside(-14, 2, "ringhigh");
    else if (test_name == "ringread")   test_ring_read();
    else if (test_name == "symreset_early") begin
      reset_skew = -0.001;
      test_sym_reset();
    end else if (test_name == "symreset_late") begin
      reset_skew = 0.001;
      test_sym_reset();
    end
    else fail($sformatf("unknown test %s", test_name));
    if (checks < 1000) fail($sformatf("only %0d checks ran", checks));
    if (start_checks == 0) fail("no tx_start spacing checked");
    if (count_data > 0 && whole_checks == 0) fail("no data cell checked whole");
    $display("%0d tx_start spacings checked, %0d of %0d acquisitions rounded up", start_checks, rounded,
             acquisitions);
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #30ms;
    fail("timeout");
    $display("FAIL %s timeout", test_name);
    $finish;
  end

endmodule
