// Testbench of mgmt_top with a QSPI host, a core bus stub and decoder stubs.
`timescale 1ns / 1ps

module tb_mgmt_top;

  import fabric_pkg::*;

  localparam int  LOCK_HOLD   = 64;
  localparam int  STEP        = 8;
  localparam real MGMT_PERIOD = 39.998;
  localparam real SCLK_PERIOD = 333.333;   // 3 MHz
  localparam real PIN_DELAY   = 3.0;       // host pin to device flop, board and input buffer
  localparam real OUT_DELAY   = 9.0;       // device flop to host pin, output buffer and board
  localparam real HOST_TCO    = 5.0;
  localparam real HOST_SETUP  = 10.0;

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // CLOCKS
  logic clk_mgmt       = 1'b0;
  logic clk_sym        = 1'b0;
  logic clk_dec        = 1'b0;
  logic clk_link_right = 1'b0;
  logic clk_link_left  = 1'b0;
  logic ref_clk        = 1'b0;
  logic fabric_run     = 1'b1;    // PLL outputs toggle
  logic ref_run        = 1'b1;
  realtime last_ref_edge = 0.0;

  always #(MGMT_PERIOD / 2.0) clk_mgmt = !clk_mgmt;

  // clk_dec rises on every other clk_sym rising edge
  always begin
    #5.0;
    if (fabric_run) begin
      clk_sym = !clk_sym;
      if (clk_sym) clk_dec = !clk_dec;
    end
  end

  always begin
    #4.0;
    if (fabric_run) clk_link_right = !clk_link_right;
  end

  initial begin
    #1.7;
    forever begin
      #4.0;
      if (fabric_run) clk_link_left = !clk_link_left;
    end
  end

  initial begin
    #2.3;
    forever begin
      #5.0;
      if (ref_run) begin
        ref_clk = !ref_clk;
        last_ref_edge = $realtime;
      end
    end
  end

  // DEVICE UNDER TEST
  logic         board_rst_n = 1'b0;
  logic [1:0]   pll_lock = 2'b00;
  logic [1:0]   eclk_stop;
  logic [1:0]   clkdiv_rst;
  logic [1:0]   rst_link_n;
  logic         rst_sym_n;
  logic         rst_board_sym_n;
  logic         rst_dec_n;
  logic         rst_mgmt_n;
  logic         rst_board_mgmt_n;
  logic         sym_in_reset;
  wire          qspi_sclk;
  wire          qspi_cs_n;
  wire  [3:0]   qspi_io_in;
  logic [3:0]   qspi_io_out;
  logic [3:0]   qspi_io_oe;
  logic         alarm_n;
  logic         ref_alarm_n;
  logic         link_alarm_n;
  logic         core_req;
  logic         core_we;
  logic [23:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack = 1'b0;
  logic         core_err = 1'b0;
  logic [31:0]  core_rdata = '0;
  logic [7:0]   dec_cell_start = '0;
  logic [7:0]   dec_fec_ok = '0;
  logic [7:0]   dec_hdr_ok = '0;
  logic [31:0]  dec_nerr = '0;
  logic [55:0]  dec_viol = '0;
  logic [7:0]   dec_comma_miss = '0;
  logic [7:0]   dec_drop = '0;
  logic [7:0]   dec_out_valid = '0;
  logic [47:0]  dec_out_index = '0;
  logic [127:0] dec_out_data = '0;
  logic [127:0] dec_out_error = '0;
  logic         ev_strobe = 1'b0;
  logic [31:0]  ev_in_code = '0;
  logic [31:0]  ev_out_code = '0;
  logic [7:0]   ev_out_fill = '0;
  logic [23:0]  ev_out_port = '0;
  logic [7:0]   rx_loss = '0;
  logic [127:0] rx_status = '0;
  logic [7:0]   live = '0;
  logic         timer_acquired = 1'b0;
  logic         active_page = 1'b0;
  logic         armed = 1'b0;
  logic         cal_parity_error = 1'b0;
  logic [255:0] lane_config;
  logic         lane_config_valid;
  logic [7:0]   query_take;
  logic [3:0]   query_select;
  logic [255:0] query_data = '0;
  logic [7:0]   rx_test = '0;
  logic [15:0]  tx_mode = '0;

  mgmt_top #(.LOCK_HOLD(LOCK_HOLD)) dut (.*);

  // QSPI HOST
  logic       host_sclk  = 1'b0;
  logic       host_cs_n  = 1'b1;
  logic [3:0] host_drive = 4'h0;
  logic       host_oe    = 1'b0;
  wire  [3:0] device_out;
  wire        device_oe;
  wire  [3:0] host_view;
  realtime    host_view_change = 0.0;

  assign #(PIN_DELAY) qspi_sclk  = host_sclk;
  assign #(PIN_DELAY) qspi_cs_n  = host_cs_n;
  assign #(PIN_DELAY) qspi_io_in = host_oe ? host_drive : 4'hF;
  assign #(OUT_DELAY) device_out = qspi_io_out;
  assign #(OUT_DELAY) device_oe  = qspi_io_oe[0];
  assign host_view = device_oe ? device_out : 4'hz;

  // The device's IO flops change on rising clk_mgmt edges, so a change is
  // seen at the falling edge and dated half a period earlier plus the
  // output delay. A process woken by the delayed host view never ran in
  // the Verilator build. A change still on its way at a sample gives a
  // negative setup.
  logic [3:0] device_out_last = 4'h0;
  logic       device_oe_last  = 1'b0;

  always @(negedge clk_mgmt) begin
    if (qspi_io_out !== device_out_last || qspi_io_oe[0] !== device_oe_last)
      host_view_change = $realtime - MGMT_PERIOD / 2.0 + OUT_DELAY;
    device_out_last = qspi_io_out;
    device_oe_last  = qspi_io_oe[0];
  end

  always @(posedge clk_mgmt)
    if (host_oe && device_oe) begin
      errors++;
      $display("%t FAIL QSPI contention, host and device both drive IO", $realtime);
    end

  always @(posedge clk_mgmt)
    if (qspi_io_oe != 4'h0 && qspi_io_oe != 4'hF) begin
      errors++;
      $display("%t FAIL QSPI output enables differ", $realtime);
    end

  realtime sample_setup = 0.0;          // IO stable before the last rising edge

  task automatic sclk_cycle(input logic drive, input logic [3:0] nibble, output logic [3:0] sampled);
    #(HOST_TCO);
    if (drive) host_drive = nibble;
    #(SCLK_PERIOD / 2.0 - HOST_TCO);
    host_sclk    = 1'b1;
    sampled      = host_view;
    sample_setup = $realtime - host_view_change;
    #(SCLK_PERIOD / 2.0);
    host_sclk = 1'b0;
  endtask

  task automatic qspi_deselect();
    #100.0;
    host_cs_n = 1'b1;
    host_oe   = 1'b0;
    #250.0;
  endtask

  // cycles limits the transfer to that many SCLK cycles, 0 means all
  task automatic qspi_write(input logic [23:0] addr, input logic [31:0] data, input int cycles = 0,
                            input logic deselect = 1'b1);
    logic [63:0] bits;
    logic [3:0]  ignored;
    bits = {8'h02, addr, data};
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 0; k < 16; k++) begin
      if (cycles != 0 && k >= cycles) break;
      sclk_cycle(1'b1, bits[63 - 4*k -: 4], ignored);
    end
    if (deselect) qspi_deselect();
  endtask

  task automatic qspi_command(input logic [7:0] command, input logic [23:0] addr);
    logic [31:0] bits;
    logic [3:0]  ignored;
    bits = {command, addr};
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], ignored);
    qspi_deselect();
  endtask

  // one read transfer, status is the status byte as sampled
  task automatic qspi_read(input logic [23:0] addr, output logic [31:0] data, output logic [7:0] status);
    logic [31:0] bits;
    logic [39:0] sampled;
    logic [3:0]  nibble;
    bits = {8'h0B, addr};
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], nibble);
    host_oe = 1'b0;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b0, 4'h0, nibble);
    for (int k = 0; k < 10; k++) begin
      sclk_cycle(1'b0, 4'h0, nibble);
      if (sample_setup < HOST_SETUP) begin
        errors++;
        $display("%t FAIL QSPI read data changed %0.1f ns before the SCLK edge at the host",
                 $realtime, sample_setup);
      end
      sampled[39 - 4*k -: 4] = nibble;
    end
    qspi_deselect();
    data   = sampled[39:8];
    status = sampled[7:0];
  endtask

  // Burst words go through host_words, host_count of them.
  logic [31:0] host_words [16];
  int          host_count = 0;

  // Burst write of host_words, then cut_nibbles nibbles of one more word
  // that CS_N cuts short.
  task automatic qspi_burst_write(input logic [23:0] addr, input int cut_nibbles = 0);
    logic [31:0] bits;
    logic [3:0]  ignored;
    bits = {CMD_BURST_WRITE, addr};
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], ignored);
    for (int w = 0; w < host_count; w++) begin
      bits = host_words[w];
      for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], ignored);
    end
    for (int k = 0; k < cut_nibbles; k++) sclk_cycle(1'b1, 4'(k + 9), ignored);
    qspi_deselect();
  endtask

  // burst read of count words into host_words
  task automatic qspi_burst_read(input logic [23:0] addr, input int count);
    logic [31:0] bits;
    logic [3:0]  nibble;
    bits = {CMD_BURST_READ, addr};
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], nibble);
    host_oe = 1'b0;
    for (int k = 0; k < 8; k++) sclk_cycle(1'b0, 4'h0, nibble);
    for (int w = 0; w < count; w++) begin
      for (int k = 0; k < 8; k++) begin
        sclk_cycle(1'b0, 4'h0, nibble);
        if (sample_setup < HOST_SETUP) begin
          errors++;
          $display("%t FAIL QSPI burst data changed %0.1f ns before the SCLK edge at the host",
                   $realtime, sample_setup);
        end
        bits[31 - 4*k -: 4] = nibble;
      end
      host_words[w] = bits;
    end
    host_count = count;
    qspi_deselect();
  endtask

  int read_retries = 0;

  // read with retries until the status says ready
  task automatic reg_read(input logic [23:0] addr, output logic [31:0] data, output logic [7:0] status);
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi_read(addr, data, status);
      if (status === 8'h80 || status === 8'h81 || status === 8'h82 || status === 8'h83) return;
      check(status === 8'h00 && data === 32'h0, $sformatf("not-ready read of %h returns zeros, got %h %h",
                                                          addr, data, status));
      read_retries++;
    end
    check(1'b0, $sformatf("read of %h never became ready", addr));
  endtask

  task automatic expect_read(input logic [23:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    reg_read(addr, data, status);
    check(status === 8'h80 && data === value,
          $sformatf("%s: read %h gave %h status %h, expected %h", what, addr, data, status, value));
  endtask

  // LAST_STATUS
  // Bit 3 is modelled here, set by every board or soft reset and cleared by
  // a read, and added to every value expected.
  logic reset_unread = 1'b1;

  always @(negedge rst_mgmt_n) reset_unread = 1'b1;

  task automatic expect_last_status(input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] expected_value;
    expected_value = value | {28'd0, reset_unread, 3'd0};
    reg_read(REG_LAST_STATUS, data, status);
    check(status === 8'h80 && data === expected_value,
          $sformatf("%s: LAST_STATUS %h, expected %h", what, data, expected_value));
    if (status === 8'h80) reset_unread = 1'b0;
  endtask

  task automatic expect_status(input logic [2:0] value, input string what);
    expect_last_status({29'd0, value}, what);
  endtask

  // bits 1:0, then the burst record
  function automatic logic [31:0] burst_status(input logic [1:0] outcome, input logic refused,
                                               input logic dropped, input logic [23:0] first);
    return {first, 2'b00, dropped, refused, 2'b00, outcome};
  endfunction

  task automatic reg_write(input logic [23:0] addr, input logic [31:0] value);
    qspi_write(addr, value);
  endtask

  // CORE BUS STUB
  // Window 0 sits in core_memory. The shadow, packed and page windows have
  // their own words, so a word taken to a wrong address or window shows.
  // One address can be made slow and one refused. Every request is logged.
  logic [31:0] core_memory [256];
  logic [31:0] window_memory [3][65536];
  int          core_delay  = 3;       // clk_mgmt cycles to the answer
  logic        core_refuse = 1'b0;
  logic [23:0] slow_address = 24'hFFFFFF;
  int          slow_delay = 3;
  logic [23:0] refused_address = 24'hFFFFFF;
  int          core_wait   = -1;
  int          core_count  = 0;
  logic [23:0] core_held_addr;
  logic        core_held_we;
  logic [31:0] core_held_wdata;
  logic [7:0]  core_index;
  logic [23:0] log_addr [65536];
  logic        log_we [65536];
  int          log_count = 0;

  function automatic int window_of(input logic [23:0] addr);
    if (addr >= SHADOW_FIRST && addr <= SHADOW_LAST) return 0;
    if (addr >= PACKED_FIRST && addr <= PACKED_LAST) return 1;
    if (addr >= PAGE_FIRST && addr <= PAGE_LAST)     return 2;
    return -1;
  endfunction

  function automatic logic [31:0] memory_at(input logic [23:0] addr);
    return window_memory[window_of(addr)][addr[15:0]];
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) core_memory[i] = 32'h0C0E_0000 + i;
    for (int w = 0; w < 3; w++)
      for (int i = 0; i < 65536; i++) window_memory[w][i] = 32'({w[1:0], i[15:0]} + 1) * 32'h9E37_79B1;
  end

  assign core_index = core_held_addr[7:0] ^ {4'd0, core_held_addr[23:20]};

  always @(posedge clk_mgmt) begin
    int window;
    core_ack <= 1'b0;
    if (core_req) begin
      if (core_wait >= 0) begin
        errors++;
        $display("%t FAIL second core request before the first was answered", $realtime);
      end
      core_wait       = (core_addr == slow_address) ? slow_delay : core_delay;
      core_held_addr  = core_addr;
      core_held_we    = core_we;
      core_held_wdata = core_wdata;
      core_count++;
      log_addr[log_count % 65536] = core_addr;
      log_we[log_count % 65536]   = core_we;
      log_count++;
    end else if (core_wait > 0) begin
      core_wait--;
    end else if (core_wait == 0) begin
      core_wait = -1;
      core_ack <= 1'b1;
      window   = window_of(core_held_addr);
      if (core_refuse || core_held_addr == refused_address
          || (sym_in_reset && core_held_addr[23:20] == 4'h0 && core_held_addr[7:0] != REG_FLIP[7:0])
          || (sym_in_reset && (window == 0 || window == 1))) begin
        core_err   <= 1'b1;
        core_rdata <= ERROR_VALUE;
      end else if (window >= 0) begin
        core_err   <= 1'b0;
        core_rdata <= core_held_we ? 32'd0 : window_memory[window][core_held_addr[15:0]];
        if (core_held_we) window_memory[window][core_held_addr[15:0]] = core_held_wdata;
      end else begin
        core_err   <= 1'b0;
        core_rdata <= core_held_we ? 32'd0 : core_memory[core_index];
        if (core_held_we) core_memory[core_index] = core_held_wdata;
      end
    end
  end

  // every access the port asks of the bus master, local ones included
  int port_requests = 0;

  always @(posedge clk_mgmt)
    if (dut.bus_req) port_requests++;

  // DECODER AND EVENT STUBS
  // Counts kept here are compared with the counters read over QSPI.
  logic        traffic = 1'b0;
  logic        all_uncorrectable = 1'b0;
  int          viol_fixed = -1;          // a fixed violation count per cell, or random
  int          expected [8][19];
  int          capture_total [8];
  int          capture_base [8];         // first capture whose contents are known here
  logic [15:0] capture_raw   [8][16][63];
  logic [15:0] capture_error [8][16][63];
  logic [31:0] capture_meta  [8][16];
  int          capture_done  [8][16];    // last capture delivered whole to the entry, -1 for none
  int          position [8];
  longint      dec_cycles = 0;
  logic [7:0]  in_cell;
  logic [15:0] cell_errors [8];
  logic        cell_capture [8];
  int          cell_entry [8];

  initial begin
    for (int l = 0; l < 8; l++) begin
      position[l]      = (l * 23) % 64;
      capture_total[l] = 0;
      capture_base[l]  = 0;
      for (int k = 0; k < 19; k++) expected[l][k] = 0;
      for (int e = 0; e < 16; e++) capture_done[l][e] = -1;
    end
    in_cell = '0;
  end

  task automatic expect_cleared(input int link);
    for (int k = 0; k < 19; k++) expected[link][k] = 0;
  endtask

  // Next values are built with blocking assignments and applied as whole
  // vectors at the end of the edge. Rare events follow fixed schedules
  // rather than random draws, because Verilator evaluated a random draw in
  // an if condition inside this loop differently for the two statements it
  // guarded.
  always @(posedge clk_dec) begin
    logic [7:0]   start_next;
    logic [7:0]   fec_ok_next;
    logic [7:0]   hdr_ok_next;
    logic [31:0]  nerr_next;
    logic [55:0]  viol_next;
    logic [7:0]   comma_next;
    logic [7:0]   drop_next;
    logic [7:0]   valid_next;
    logic [47:0]  index_next;
    logic [127:0] data_next;
    logic [127:0] error_next;
    start_next  = '0;
    fec_ok_next = dec_fec_ok;
    hdr_ok_next = dec_hdr_ok;
    nerr_next   = dec_nerr;
    viol_next   = dec_viol;
    comma_next  = dec_comma_miss;
    drop_next   = '0;
    valid_next  = '0;
    index_next  = dec_out_index;
    data_next   = dec_out_data;
    error_next  = dec_out_error;
    dec_cycles++;
    if (!rst_dec_n) in_cell = '0;
    else
      for (int l = 0; l < 8; l++) begin
        int          pick;
        logic [3:0]  nerr;
        logic        fec_ok;
        logic        hdr_ok;
        logic [6:0]  viol;
        logic        comma;
        logic [5:0]  index;
        logic [15:0] data;
        logic [15:0] error;
        position[l] = (position[l] + 1) % 64;
        index = dec_out_index[6*l +: 6];
        if (position[l] == 0 && traffic) begin
          pick   = $urandom % 100;
          fec_ok = pick >= 8 && !all_uncorrectable;
          hdr_ok = !(pick >= 8 && pick < 12);
          nerr   = (pick >= 60) ? 4'($urandom % 8 + 1) : 4'd0;
          viol   = (viol_fixed >= 0) ? 7'(viol_fixed) : (($urandom % 10 == 0) ? 7'($urandom % 128) : 7'd0);
          comma  = $urandom % 16 == 0;
          start_next[l]       = 1'b1;
          fec_ok_next[l]      = fec_ok;
          hdr_ok_next[l]      = hdr_ok;
          nerr_next[4*l +: 4] = nerr;
          viol_next[7*l +: 7] = viol;
          comma_next[l]       = comma;
          in_cell[l]          = 1'b1;
          index               = 6'd0;
          cell_errors[l]      = (fec_ok && nerr != 0) ? 16'hFFFF : 16'h0000;
          expected[l][0]++;
          if (fec_ok && nerr != 0) expected[l][1]++;
          if (!fec_ok)             expected[l][2]++;
          if (fec_ok)              expected[l][3] += nerr;
          if (fec_ok && !hdr_ok)   expected[l][4]++;
          expected[l][5] += viol;
          cell_capture[l] = !fec_ok || nerr != 0;
          if (cell_capture[l]) begin
            cell_entry[l] = capture_total[l] % 16;
            capture_meta[l][cell_entry[l]] = {2'b00, viol, comma, hdr_ok, fec_ok, nerr,
                                              16'(capture_total[l])};
            capture_total[l]++;
          end
        end else if (in_cell[l] && index != 6'd62) begin
          index = index + 1'b1;
        end else begin
          in_cell[l] = 1'b0;
        end
        if (in_cell[l]) begin
          data  = 16'($urandom);
          error = ($urandom % 8 == 0) ? (16'($urandom) & cell_errors[l]) : 16'h0000;
          valid_next[l]           = 1'b1;
          index_next[6*l +: 6]    = index;
          data_next[16*l +: 16]   = data;
          error_next[16*l +: 16]  = error;
          if (cell_capture[l]) begin
            capture_raw[l][cell_entry[l]][index]   = data ^ error;
            capture_error[l][cell_entry[l]][index] = error;
            if (index == 6'd62) capture_done[l][cell_entry[l]] = int'(capture_meta[l][cell_entry[l]][15:0]);
          end
        end
        if (traffic && (dec_cycles + 373 * l) % 3001 == 0) begin
          drop_next[l] = 1'b1;
          expected[l][6]++;
        end
      end
    dec_cell_start <= start_next;
    dec_fec_ok     <= fec_ok_next;
    dec_hdr_ok     <= hdr_ok_next;
    dec_nerr       <= nerr_next;
    dec_viol       <= viol_next;
    dec_comma_miss <= comma_next;
    dec_drop       <= drop_next;
    dec_out_valid  <= valid_next;
    dec_out_index  <= index_next;
    dec_out_data   <= data_next;
    dec_out_error  <= error_next;
  end

  // slot events two clk_sym cycles long, starting between clk_dec edges
  int         mid_edges = 0;
  logic       event_traffic = 1'b0;
  logic [7:0] loss_inject = '0;
  longint     sym_cycles = 0;

  // Scripted events are sent while event_traffic is off, each one gap
  // clk_dec cycles after the one before. A gap must be at least 2.
  int          script_gap  [$];
  logic [31:0] script_code [$];
  logic [23:0] script_port [$];
  logic [7:0]  script_fill [$];
  int          script_count = 0;

  // Code 9, an output in a test mode, sends no cell and counts nowhere.
  task automatic count_link_event(input int link, input logic [3:0] out_code, input logic fill);
    if (out_code == 0)      expected[link][15]++;
    else if (out_code != 9) expected[link][16]++;
    if (fill)               expected[link][17]++;
    if (out_code == 2)      expected[link][18]++;
  endtask

  always @(posedge clk_sym) begin
    logic [7:0]  loss_next;
    logic [31:0] in_next;
    logic [31:0] out_next;
    logic [7:0]  fill_next;
    logic [23:0] port_next;
    int          gap_used;
    sym_cycles++;
    loss_next = loss_inject;
    in_next   = ev_in_code;
    out_next  = ev_out_code;
    fill_next = ev_out_fill;
    port_next = ev_out_port;
    for (int l = 0; l < 8; l++) if (loss_inject[l]) expected[l][7]++;
    loss_inject = '0;
    if (!clk_dec) begin
      mid_edges = (mid_edges + 1) % 64;
      script_count++;
      if (ev_strobe) begin
        ev_strobe <= 1'b0;
      end else if (mid_edges == 17 && event_traffic && rst_sym_n) begin
        ev_strobe <= 1'b1;
        for (int l = 0; l < 8; l++) begin
          logic [3:0] in_code;
          logic [3:0] out_code;
          logic       fill;
          logic [2:0] source;
          in_code  = 4'($urandom % 8);
          out_code = 4'($urandom % 10);
          fill     = $urandom % 10 == 0;
          source   = 3'($urandom % 8);
          in_next[4*l +: 4]   = in_code;
          out_next[4*l +: 4]  = out_code;
          fill_next[l]        = fill;
          port_next[3*l +: 3] = source;
          if (in_code != 0) expected[l][7 + in_code]++;
          count_link_event(l, out_code, fill);
        end
      end else if (!event_traffic && script_gap.size() != 0 && script_count >= script_gap[0]) begin
        ev_strobe <= 1'b1;
        script_count = 0;
        gap_used  = script_gap.pop_front();
        in_next   = '0;
        out_next  = script_code.pop_front();
        port_next = script_port.pop_front();
        fill_next = script_fill.pop_front();
        if (rst_dec_n)
          for (int l = 0; l < 8; l++) count_link_event(l, out_next[4*l +: 4], fill_next[l]);
      end
    end
    if (event_traffic && rst_sym_n)
      for (int l = 0; l < 8; l++)
        if ((sym_cycles + 4099 * l) % 29989 == 0 && !loss_next[l]) begin
          loss_next[l] = 1'b1;
          expected[l][7]++;
        end
    rx_loss     <= loss_next;
    ev_in_code  <= in_next;
    ev_out_code <= out_next;
    ev_out_fill <= fill_next;
    ev_out_port <= port_next;
  end

  // RESET MONITORS
  realtime lock_time      = 0.0;     // reference and both locks good since
  realtime divider_release = 0.0;
  realtime stop_release   = 0.0;
  realtime link_release [2];
  realtime sym_release    = 0.0;
  realtime dec_release    = 0.0;
  int      resets_seen [6];          // falling edges of link right, left, sym, dec, mgmt, board sym

  initial for (int i = 0; i < 6; i++) resets_seen[i] = 0;

  always @(negedge clkdiv_rst[0]) divider_release = $realtime;
  always @(negedge eclk_stop[0])  stop_release    = $realtime;
  always @(posedge rst_link_n[0]) link_release[0] = $realtime;
  always @(posedge rst_link_n[1]) link_release[1] = $realtime;
  always @(posedge rst_sym_n)     sym_release     = $realtime;
  always @(posedge rst_dec_n)     dec_release     = $realtime;
  realtime assert_time [4];          // last assertion of sym, dec, both links, edge clock stop

  always @(negedge rst_sym_n)     assert_time[0] = $realtime;
  always @(negedge rst_dec_n)     assert_time[1] = $realtime;
  always @(negedge rst_link_n[1]) assert_time[2] = $realtime;
  always @(posedge eclk_stop[0])  assert_time[3] = $realtime;
  always @(negedge rst_link_n[0]) resets_seen[0]++;
  always @(negedge rst_link_n[1]) resets_seen[1]++;
  always @(negedge rst_sym_n)     resets_seen[2]++;
  always @(negedge rst_dec_n)     resets_seen[3]++;
  always @(negedge rst_mgmt_n)    resets_seen[4]++;
  always @(negedge rst_board_sym_n) resets_seen[5]++;

  always @(clkdiv_rst or eclk_stop)
    if (clkdiv_rst[0] !== clkdiv_rst[1] || eclk_stop[0] !== eclk_stop[1]) begin
      errors++;
      $display("%t FAIL gearing controls of the two sides differ", $realtime);
    end

  // divider reset must never be released or pulsed while the edge clock runs
  always @(clkdiv_rst[0])
    if (eclk_stop[0] !== 1'b1 && rst_board_mgmt_n === 1'b1) begin
      errors++;
      $display("%t FAIL CLKDIVF reset changed while ECLKSYNCB was not stopped", $realtime);
    end

  task automatic check_restart(input string what);
    realtime hold;
    realtime links_out;
    hold = LOCK_HOLD * MGMT_PERIOD;
    check(divider_release > lock_time + hold && divider_release < lock_time + hold + 12 * MGMT_PERIOD,
          $sformatf("%s: divider reset released %0.0f ns after lock, expected about %0.0f",
                    what, divider_release - lock_time, hold));
    check(stop_release >= divider_release + (STEP - 1) * MGMT_PERIOD,
          $sformatf("%s: edge clock restarted %0.0f ns after the divider", what,
                    stop_release - divider_release));
    check(link_release[0] > stop_release + (STEP - 1) * MGMT_PERIOD && link_release[1] > stop_release
          + (STEP - 1) * MGMT_PERIOD, $sformatf("%s: link domains released after the edge clocks", what));
    // clk_mgmt must see both link domains out of reset through its two-flop
    // synchronizers first, which takes more than one clk_mgmt period
    links_out = (link_release[0] > link_release[1]) ? link_release[0] : link_release[1];
    check(sym_release > links_out + MGMT_PERIOD && dec_release > links_out + MGMT_PERIOD,
          $sformatf("%s: sym and dec released %0.1f and %0.1f ns after the later link domain", what,
                    sym_release - links_out, dec_release - links_out));
    check(rst_sym_n && rst_dec_n && rst_link_n == 2'b11 && !eclk_stop[0] && !clkdiv_rst[0],
          $sformatf("%s: every domain running", what));
  endtask

  // BUS TRACE, with +trace_bus
  always @(posedge clk_mgmt)
    if ($test$plusargs("trace_bus")) begin
      if (dut.bus_req) $display("%t bus request we %b addr %h data %h", $realtime, dut.bus_we, dut.bus_addr,
                                dut.bus_wdata);
      if (dut.bus_ack) $display("%t bus answer err %b in_reset %b data %h", $realtime, dut.bus_err,
                                dut.bus_in_reset, dut.bus_rdata);
      if (dut.write_refused) $display("%t write refused", $realtime);
    end

  // HANDSHAKE BOOKKEEPING
  // Every request toggle from clk_mgmt may run at most once in clk_dec.
  int requests_sent = 0;
  int requests_run  = 0;
  logic request_last = 1'b0;

  always @(posedge clk_mgmt) begin
    if (dut.u_stats.request !== request_last) requests_sent++;
    request_last <= dut.u_stats.request;
  end

  always @(posedge clk_dec)
    if (|dut.u_stats.link_req) requests_run++;

  always @(posedge clk_mgmt)
    if (requests_run > requests_sent) begin
      errors++;
      $display("%t FAIL statistics request run %0d times for %0d sent", $realtime, requests_run,
               requests_sent);
      requests_run = requests_sent;
    end

  // X check on the control outputs once out of board reset
  always @(posedge clk_mgmt)
    if (rst_board_mgmt_n && (^{eclk_stop, clkdiv_rst, rst_link_n, rst_sym_n, rst_dec_n, rst_mgmt_n,
                               sym_in_reset, qspi_io_oe, alarm_n, ref_alarm_n, link_alarm_n,
                               core_req, query_take, lane_config_valid}) === 1'bx) begin
      errors++;
      $display("%t FAIL unknown value on a control output %b", $realtime, {eclk_stop, clkdiv_rst,
               rst_link_n, rst_sym_n, rst_dec_n, rst_mgmt_n, sym_in_reset, qspi_io_oe, alarm_n, ref_alarm_n,
               link_alarm_n, core_req});
    end

  // COUNTER CHECKS
  function automatic logic [23:0] counter_addr(input int link, input int index);
    return {WIN_COUNTER, 9'd0, 3'(link), 3'd0, 5'(index)};
  endfunction

  function automatic logic [23:0] ring_addr(input int link, input int entry, input int word);
    return {WIN_CAPTURE, 7'd0, 3'(link), 4'(entry), 6'(word)};
  endfunction

  function automatic logic [23:0] capture_count_addr(input int link);
    return {WIN_CAPTURE, 3'd0, 1'b1, 3'd0, 3'(link), 10'd0};
  endfunction

  task automatic check_counters(input int link, input string what);
    for (int k = 0; k < 19; k++)
      expect_read(counter_addr(link, k), 32'(expected[link][k]),
                  $sformatf("%s link %0d counter %0d", what, link, k));
  endtask

  task automatic check_capture(input int link, input int entries, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    int          total;
    reg_read(capture_count_addr(link), data, status);
    total = capture_total[link];
    check(status === 8'h80 && data === 32'(total % 65536),
          $sformatf("%s link %0d capture count %h, expected %0d", what, link, data, total));
    for (int s = total - 1; s >= capture_base[link] && s >= total - entries; s--) begin
      int entry;
      entry = s % 16;
      expect_read(ring_addr(link, entry, 63), capture_meta[link][entry],
                  $sformatf("%s link %0d capture %0d metadata", what, link, s));
      for (int word = 0; word < 63; word += 31)
        expect_read(ring_addr(link, entry, word), {capture_error[link][entry][word],
                    capture_raw[link][entry][word]},
                    $sformatf("%s link %0d capture %0d word %0d", what, link, s, word));
    end
  endtask

  // After a reset in traffic the two sides may disagree about a capture cut
  // short, so the count is taken over and older entries are not checked.
  task automatic sync_captures();
    logic [31:0] data;
    logic [7:0]  status;
    for (int l = 0; l < 8; l++) begin
      reg_read(capture_count_addr(l), data, status);
      capture_total[l] = int'(data);
      capture_base[l]  = int'(data);
    end
  endtask

  task automatic run_traffic(input int slots);
    traffic       = 1'b1;
    event_traffic = 1'b1;
    #(slots * 1280.0);
    traffic       = 1'b0;
    event_traffic = 1'b0;
    #(4 * 1280.0);
  endtask

  // BACKDOOR PRESET OF A COUNTER, only while clk_dec is held in reset
  task automatic preset_counter(input int link, input int index, input logic [31:0] value);
    case (link)
      0: begin dut.u_stats.g_link[0].u_link.u_counter_low.memory[index] = value[15:0];
               dut.u_stats.g_link[0].u_link.u_counter_high.memory[index] = value[31:16]; end
      2: begin dut.u_stats.g_link[2].u_link.u_counter_low.memory[index] = value[15:0];
               dut.u_stats.g_link[2].u_link.u_counter_high.memory[index] = value[31:16]; end
      5: begin dut.u_stats.g_link[5].u_link.u_counter_low.memory[index] = value[15:0];
               dut.u_stats.g_link[5].u_link.u_counter_high.memory[index] = value[31:16]; end
      default: check(1'b0, "preset_counter supports links 0, 2 and 5");
    endcase
    expected[link][index] = value;
  endtask

  // REFERENCE AND LOCK CONTROL
  task automatic reference_stop(input logic stop_fabric);
    ref_run = 1'b0;
    #1.0;
    if (stop_fabric) fabric_run = 1'b0;
  endtask

  task automatic reference_return(input real lock_after);
    ref_run    = 1'b1;
    fabric_run = 1'b1;
    #(lock_after);
    pll_lock  = 2'b11;
    lock_time = $realtime;
  endtask

  task automatic wait_running();
    for (int i = 0; i < 4000 && !(rst_sym_n && rst_dec_n && rst_link_n == 2'b11 && !sym_in_reset
                                  && !dut.dec_in_reset); i++)
      @(posedge clk_mgmt);
    repeat (8) @(posedge clk_mgmt);
    check(rst_sym_n && rst_dec_n && rst_link_n == 2'b11, "fabric running");
  endtask

  // LINK MODE AND LANE CONTROL MODEL
  // Written by the tests before each write, cleared at every board reset.
  logic [7:0]  mode_model [8];
  logic [7:0]  lane_model [16];          // lane 2n + l, tap_override in 7, host_tap in 6:0
  logic [15:0] clear_model;
  logic [15:0] insert_model;

  task automatic lane_model_reset();
    for (int n = 0; n < 8; n++)  mode_model[n] = '0;
    for (int k = 0; k < 16; k++) lane_model[k] = '0;
    clear_model  = '0;
    insert_model = '0;
  endtask

  initial lane_model_reset();

  function automatic logic [255:0] config_model();
    logic [255:0] modes;
    for (int n = 0; n < 8; n++)
      modes[32*n +: 32] = {4'd0, insert_model[2*n + 1], insert_model[2*n], clear_model[2*n + 1],
                           clear_model[2*n], lane_model[2*n + 1], lane_model[2*n], mode_model[n]};
    return modes;
  endfunction

  function automatic logic modes_active();
    for (int n = 0; n < 8; n++)
      if (mode_model[n][1:0] != 2'd0 || mode_model[n][5:4] != 2'd0) return 1'b1;
    return 1'b0;
  endfunction

  // STATUS WORD
  // The fabric part is zero while clk_sym is in reset.
  function automatic logic [31:0] status_expected(input logic [6:0] low_bits, input logic mirrored = 1'b1);
    logic [7:0] framed;
    for (int l = 0; l < 8; l++) framed[l] = rx_status[16*l];
    if (mirrored) return {framed, live, 5'd0, modes_active(), active_page, armed, timer_acquired, low_bits};
    else          return {16'd0, 5'd0, modes_active(), active_page, armed, 1'b0, low_bits};
  endfunction

  function automatic logic [31:0] link_status_expected(input int link);
    return {12'd0, tx_mode[2*link +: 2], rx_test[link], live[link], rx_status[16*link +: 16]};
  endfunction

  // CONFIG SNAPSHOT MONITOR
  // config_allowed holds the register states that clk_sym may show, oldest
  // first. A test adds the state a write will make before the write, and
  // the monitor drops the older ones once clk_sym shows a newer one, so a
  // copy that mixes two states or goes back to an older one fails.
  logic [255:0] config_allowed [$];
  logic [255:0] config_last     = '0;
  logic         valid_last      = 1'b0;
  logic         sym_reset_last  = 1'b0;
  int           valid_rises     = 0;
  int           config_copies   = 0;
  int           toggle_changes [8][4];   // link, lane 0 clear, lane 1 clear, lane 0 insert, lane 1 insert
  realtime      valid_delay_worst = 0.0;

  initial begin
    config_allowed.push_back('0);
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 4; b++) toggle_changes[n][b] = 0;
  end

  task automatic allow_config();
    if (config_allowed[config_allowed.size() - 1] != config_model()) config_allowed.push_back(config_model());
  endtask

  always @(negedge rst_board_mgmt_n) begin
    lane_model_reset();
    config_allowed.delete();
    config_allowed.push_back('0);
  end

  task automatic config_seen(input logic [255:0] value, input string what);
    int index;
    index = -1;
    for (int i = 0; i < config_allowed.size(); i++)
      if (config_allowed[i] == value) index = i;
    if (index < 0) begin
      errors++;
      $display("%t FAIL %s: lane_config %h is no register state", $realtime, what, value);
    end else begin
      for (int i = 0; i < index; i++) void'(config_allowed.pop_front());
    end
  endtask

  always @(posedge clk_sym) begin
    if (!rst_sym_n && sym_reset_last && (lane_config_valid !== 1'b0 || lane_config !== '0)) begin
      errors++;
      $display("%t FAIL lane_config %h valid %b while clk_sym is in reset", $realtime, lane_config,
               lane_config_valid);
    end
    if (rst_sym_n && valid_last && !lane_config_valid) begin
      errors++;
      $display("%t FAIL lane_config_valid fell while clk_sym runs", $realtime);
    end
    if (lane_config_valid && !valid_last) begin
      valid_rises++;
      config_seen(lane_config, "first copy after a clk_sym reset");
      if ($realtime - sym_release > valid_delay_worst) valid_delay_worst = $realtime - sym_release;
    end else if (lane_config_valid && lane_config != config_last) begin
      config_copies++;
      config_seen(lane_config, "copy");
      for (int n = 0; n < 8; n++)
        for (int b = 0; b < 4; b++)
          if (lane_config[32*n + 24 + b] != config_last[32*n + 24 + b]) toggle_changes[n][b]++;
    end
    if (lane_config != config_last)
      for (int n = 0; n < 8; n++)
        if (lane_config[32*n + 28 +: 4] != 4'd0) begin
          errors++;
          $display("%t FAIL lane_config bits 31:28 of link %0d set, %h", $realtime, n, lane_config);
        end
    config_last    = lane_config;
    valid_last     = lane_config_valid;
    sym_reset_last = !rst_sym_n;
  end

  // The hold register may change only while no copy is open, that is while
  // clk_mgmt sees the acknowledge equal to its request, or clk_sym could
  // copy it torn on silicon. A copy in clk_sym comes through the two-flop
  // synchronizer, more than one clk_sym period after the request toggle.
  realtime copy_request_time = 0.0;

  always @(lane_config)
    if (rst_sym_n && $realtime - copy_request_time < 15.0) begin
      errors++;
      $display("%t FAIL lane_config changed %0.1f ns after the request toggle", $realtime,
               $realtime - copy_request_time);
    end

  always @(posedge clk_mgmt) begin
    logic [255:0] hold_before;
    logic         open_before;
    logic         request_before;
    realtime      edge_time;
    hold_before    = dut.u_lane.hold;
    open_before    = dut.u_lane.copy_ack_seen != dut.u_lane.copy_request;
    request_before = dut.u_lane.copy_request;
    edge_time      = $realtime;
    #1.0;
    if (dut.u_lane.copy_request != request_before) copy_request_time = edge_time;
    if (rst_board_mgmt_n && open_before && dut.u_lane.hold != hold_before) begin
      errors++;
      $display("%t FAIL hold register changed while a copy was open", $realtime);
    end
  end

  // RECEIVER QUERY MODEL
  // Link n answers a query_take from the second cycle after it with a word
  // made of the link, the select and a serial number, and holds it for six
  // cycles. Before and after that, and on every link not asked, the bus
  // carries noise.
  int          query_takes   = 0;
  int          query_serial  = 0;
  int          take_age [8];
  logic [3:0]  take_select [8];
  logic [31:0] take_answer [8];
  int          last_take_link = -1;
  logic [3:0]  last_take_select;
  logic [31:0] last_take_answer;

  initial for (int n = 0; n < 8; n++) take_age[n] = -1;

  always @(posedge clk_sym) begin
    logic [255:0] data_next;
    if ($countones(query_take) > 1) begin
      errors++;
      $display("%t FAIL query_take %b names more than one link", $realtime, query_take);
    end
    for (int n = 0; n < 8; n++) begin
      if (!rst_sym_n) begin
        take_age[n] = -1;
      end else if (query_take[n]) begin
        if (take_age[n] == 0) begin
          errors++;
          $display("%t FAIL query_take of link %0d longer than one cycle", $realtime, n);
        end
        query_takes++;
        query_serial++;
        take_age[n]      = 0;
        take_select[n]   = query_select;
        take_answer[n]   = {4'(n), query_select, 24'(query_serial * 7919)};
        last_take_link   = n;
        last_take_select = query_select;
        last_take_answer = take_answer[n];
      end else if (take_age[n] >= 0 && take_age[n] < 8) begin
        take_age[n]++;
        if (query_select !== take_select[n]) begin
          errors++;
          $display("%t FAIL query_select moved from %h to %h %0d cycles after the take", $realtime,
                   take_select[n], query_select, take_age[n]);
        end
      end else begin
        take_age[n] = -1;
      end
      data_next[32*n +: 32] = (take_age[n] >= 1 && take_age[n] <= 6) ? take_answer[n] : $urandom;
    end
    query_data <= data_next;
  end

  `include "tb_mgmt_tests.svh"

endmodule
