  // TEST SEQUENCE
  // cycle of the first clk_mgmt cycle that sees clk_dec or clk_sym out of
  // reset, of the cycle in which the statistics unit or mgmt_lane receives
  // a request, and the cycles from a lane request to its answer
  longint  mgmt_cycle = 0;
  longint  dec_free_cycle = -1;
  longint  stats_req_cycle = -1;
  longint  sym_free_cycle = -1;
  longint  lane_req_cycle = -1;
  realtime dec_free_time = 0.0;
  realtime stats_req_time = 0.0;
  realtime sym_free_time = 0.0;
  realtime lane_req_time = 0.0;
  logic    dec_in_reset_last = 1'b1;
  logic    sym_in_reset_last = 1'b1;
  int      lane_cycles = -1;
  int      lane_count = 0;

  always @(posedge clk_mgmt) begin
    mgmt_cycle++;
    if (dec_in_reset_last && !dut.dec_in_reset) begin
      dec_free_cycle = mgmt_cycle;
      dec_free_time  = $realtime;
    end
    if (sym_in_reset_last && !dut.sym_in_reset) begin
      sym_free_cycle = mgmt_cycle;
      sym_free_time  = $realtime;
    end
    if (dut.stats_req) begin
      stats_req_cycle = mgmt_cycle;
      stats_req_time  = $realtime;
    end
    if (dut.lane_req) begin
      lane_req_cycle = mgmt_cycle;
      lane_req_time  = $realtime;
      lane_count     = 0;
    end else begin
      lane_count++;
    end
    if (dut.lane_ack) lane_cycles = lane_count;
    dec_in_reset_last = dut.dec_in_reset;
    sym_in_reset_last = dut.sym_in_reset;
  end

  task automatic test_power_up();
    logic [31:0] data;
    logic [7:0]  status;
    $display("%t power-up", $realtime);
    #200.0 board_rst_n = 1'b1;
    #300.0;
    check(!rst_sym_n && !rst_dec_n && rst_link_n == 2'b00 && eclk_stop == 2'b11 && clkdiv_rst == 2'b11,
          "fabric held until the PLLs lock");
    expect_read(REG_ID, ID_VALUE, "ID while the fabric is held");
    expect_read(REG_STATUS, status_expected(7'b1111001, 1'b0), "STATUS while the PLLs are unlocked");
    pll_lock  = 2'b11;
    lock_time = $realtime;
    wait_running();
    check_restart("power-up");
    expect_read(REG_VERSION, 32'h0001_0500, "VERSION");
    expect_reset_flag("after power-up");
    expect_read(REG_ALARM, 32'd0, "no alarm after power-up");
    check(alarm_n && link_alarm_n && ref_alarm_n, "alarm outputs quiet after power-up");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  status;
    int          retries_before;
    $display("%t registers", $realtime);
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS while running");
    for (int l = 0; l < 8; l++)
      expect_read(REG_LINK_BASE + 24'(l), link_status_expected(l), $sformatf("LINK_STATUS %0d", l));

    reg_write(REG_ALARM_MASK, 32'h0000_002A);
    expect_read(REG_ALARM_MASK, 32'h0000_002A, "ALARM_MASK read back");
    expect_status(3'b000, "after a good write");

    reg_write(REG_ID, 32'h1234_5678);
    expect_status(3'b001, "write to ID");
    expect_read(REG_ID, ID_VALUE, "ID unchanged by a write");

    qspi_read(24'h000006, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, $sformatf("unmapped 0x06 gives %h %h", data, status));
    qspi_read(24'h600000, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, "window 6 is unmapped");
    qspi_read(24'h000048, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, "0x48 past the link modes is unmapped");
    qspi_read(counter_addr(2, 19), data, status);
    check(status === 8'h81 && data === ERROR_VALUE, "counter index 19 is unmapped");
    qspi_read(counter_addr(2, 31), data, status);
    check(status === 8'h81, "counter index 31 cannot be read");
    qspi_read(capture_count_addr(2) | 24'h000001, data, status);
    check(status === 8'h81, "capture count with low bits set is unmapped");
    reg_write(counter_addr(2, 3), 32'd0);
    expect_status(3'b001, "write to a counter");

    // core registers
    reg_write(REG_OFFSET_BASE + 24'd2, 32'h0000_0123);
    expect_status(3'b000, "offset write");
    expect_read(REG_OFFSET_BASE + 24'd2, 32'h0000_0123, "offset read back from the core");
    reg_write(24'h100123, 32'h0000_BEEF);
    expect_read(24'h100123, 32'h0000_BEEF, "shadow entry read back from the core");
    core_refuse = 1'b1;
    reg_write(24'h100124, 32'h0000_0001);
    expect_status(3'b001, "shadow write refused by the core");
    qspi_read(24'h100123, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, "refused core read");
    core_refuse = 1'b0;

    // a slow target makes the host retry
    retries_before = read_retries;
    core_delay = 150;
    expect_read(REG_FLIP, core_memory[REG_FLIP[7:0]], "slow core read");
    check(read_retries > retries_before, "slow core read needed retries");

    // a write while an access is in flight is refused
    core_delay = 400;
    reg_write(REG_OFFSET_BASE, 32'h0000_0042);
    reg_write(REG_ALARM_MASK, 32'h0000_0015);
    expect_status(3'b100, "write refused while the bus was busy");
    core_delay = 3;
    expect_read(REG_ALARM_MASK, 32'h0000_002A, "refused write left ALARM_MASK alone");
    expect_status(3'b100, "refusal flag kept through reads");
    expect_read(REG_OFFSET_BASE, 32'h0000_0042, "slow write completed");
    reg_write(REG_ALARM_MASK, 32'h0000_0000);
    expect_status(3'b000, "refusal flag cleared by the next accepted write");

    // a write cut short and an unknown command do nothing
    qspi_write(REG_ALARM_MASK, 32'h0000_003F, 15);
    expect_read(REG_ALARM_MASK, 32'h0, "write cut short by CS_N");
    qspi_command(8'h03, REG_ALARM_MASK);
    expect_read(REG_ID, ID_VALUE, "read after an unknown command");
  endtask

  task automatic test_alarms();
    logic [31:0] data;
    logic [7:0]  status;
    $display("%t alarms", $realtime);
    @(posedge clk_sym) cal_parity_error <= 1'b1;
    @(posedge clk_sym) cal_parity_error <= 1'b0;
    #400.0;
    check(!alarm_n && link_alarm_n, "parity error drives alarm_n only");
    expect_read(REG_ALARM, 32'h0000_0008, "parity alarm bit");
    reg_write(REG_ALARM, 32'h0000_0008);
    expect_read(REG_ALARM, 32'h0, "parity alarm cleared by writing 1");
    check(alarm_n, "alarm_n released");

    loss_inject = 8'h08;
    #400.0;
    check(!alarm_n && !link_alarm_n, "link loss drives both alarm outputs");
    reg_write(REG_ALARM_MASK, 32'h0000_0004);
    #200.0;
    check(alarm_n && link_alarm_n, "masked link loss is quiet");
    expect_read(REG_ALARM, 32'h0000_0004, "masked alarm still recorded");
    reg_write(REG_ALARM_MASK, 32'h0);
    reg_write(REG_ALARM, 32'h0000_0004);

    // one uncorrectable cell
    all_uncorrectable = 1'b1;
    traffic = 1'b1;
    #1400.0;
    traffic = 1'b0;
    #1400.0;
    all_uncorrectable = 1'b0;
    check(!alarm_n, "uncorrectable cell raises an alarm");
    expect_read(REG_ALARM, 32'h0000_0010, "uncorrectable cell alarm bit");
    reg_write(REG_ALARM, 32'h0000_0010);

    active_page = 1'b1;
    #400.0;
    expect_read(REG_ALARM, 32'h0000_0020, "flip committed alarm bit");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS shows the new active page");
    reg_write(REG_ALARM, 32'h0000_003F);
    expect_read(REG_ALARM, 32'h0, "all alarms cleared");
  endtask

  task automatic clear_all_counters();
    for (int l = 0; l < 8; l++) begin
      reg_write(counter_addr(l, 31), 32'd0);
      expect_status(3'b000, $sformatf("clear link %0d", l));
      expect_cleared(l);
    end
  endtask

  task automatic test_counters(input int slots, input string what, input logic brief = 1'b0);
    $display("%t counters, %s", $realtime, what);
    run_traffic(slots);
    if (brief) begin
      check_counters(0, what);
      check_capture(0, 2, what);
      return;
    end
    for (int l = 0; l < 8; l++) begin
      if (l == 0 || l == 5 || l == 7) check_counters(l, what);
      else for (int k = 0; k < 19; k += 3)
        expect_read(counter_addr(l, k), 32'(expected[l][k]), $sformatf("%s link %0d counter %0d", what, l, k));
      check_capture(l, (l == 0) ? 16 : 2, what);
    end
  endtask

  task automatic test_clear();
    $display("%t counter clear", $realtime);
    reg_write(counter_addr(3, 31), 32'd0);
    expect_status(3'b000, "clear of link 3");
    expect_cleared(3);
    check_counters(3, "after clear");
    expect_read(counter_addr(4, 0), 32'(expected[4][0]), "link 4 untouched by the clear of link 3");
  endtask

  task automatic test_boundary();
    logic [31:0] data;
    logic [7:0]  status;
    int          low;
    int          high;
    int          polls;
    logic [2:0]  below;
    logic [2:0]  crossed;
    $display("%t counters across 0x3FFFF", $realtime);
    reg_write(REG_DOMAIN_RST, 32'h0000_0008);
    #1000.0;
    check(!rst_dec_n, "clk_dec held for the preset");
    preset_counter(0, 0, 32'h0003_FFF0);
    preset_counter(2, 5, 32'h0003_FE00);
    preset_counter(5, 16, 32'h0003_FFC0);
    reg_read(counter_addr(2, 5), data, status);
    check(status === 8'h82 && data === 32'h0003_FE00, $sformatf("direct read in reset gives %h %h", data, status));
    reg_read(counter_addr(5, 16), data, status);
    check(status === 8'h82 && data === 32'h0003_FFC0, "direct read of another link in reset");
    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();

    viol_fixed    = 16;
    traffic       = 1'b1;
    event_traffic = 1'b1;
    below         = '0;
    crossed       = '0;
    polls         = 0;
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < 3; c++) begin
        int link;
        int index;
        int step;
        link  = (c == 0) ? 0 : (c == 1) ? 2 : 5;
        index = (c == 0) ? 0 : (c == 1) ? 5 : 16;
        step  = (c == 1) ? 16 : 1;
        low = expected[link][index];
        reg_read(counter_addr(link, index), data, status);
        high = expected[link][index];
        polls++;
        check(status === 8'h80 && int'(data) >= low - 2 * step && int'(data) <= high,
              $sformatf("poll of link %0d counter %0d gave %h, expected %h to %h", link, index, data,
                        low - 2 * step, high));
        if (data < 32'h0004_0000)  below[c]   = 1'b1;
        else if (below[c])         crossed[c] = 1'b1;
      end
    end
    traffic       = 1'b0;
    event_traffic = 1'b0;
    viol_fixed    = -1;
    #(4 * 1280.0);
    check(crossed == 3'b111, $sformatf("every polled counter crossed 0x40000 while polled (%b)", crossed));
    check_counters(0, "after the boundary");
    check_counters(2, "after the boundary");
    check_counters(5, "after the boundary");
  endtask

  task automatic test_domain_resets();
    logic [31:0] data;
    logic [7:0]  status;
    int          seen [6];
    $display("%t each domain reset alone, in traffic", $realtime);
    traffic       = 1'b1;
    event_traffic = 1'b1;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      int  domain;       // index into resets_seen
      int  rises;
      rises = valid_rises;
      for (int i = 0; i < 6; i++) seen[i] = resets_seen[i];
      domain = (bit_index == 0) ? 1 : (bit_index == 1) ? 0 : bit_index;
      reg_write(REG_DOMAIN_RST, 32'(1 << bit_index));
      #500.0;
      check(rst_link_n[1] == (bit_index != 0) && rst_link_n[0] == (bit_index != 1)
            && rst_sym_n == (bit_index != 2) && rst_dec_n == (bit_index != 3),
            $sformatf("DOMAIN_RST bit %0d holds only its domain", bit_index));
      expect_read(REG_DOMAIN_RST, 32'(1 << bit_index), "DOMAIN_RST read back");
      expect_read(REG_STATUS, status_expected(7'b0000111 | 7'(8 << bit_index), bit_index != 2),
                  $sformatf("STATUS with domain %0d held", bit_index));
      if (bit_index == 2) begin
        expect_read(REG_LINK_BASE + 24'd4, 32'd0, "LINK_STATUS cleared while clk_sym is held");
        qspi_read(REG_TIMER, data, status);
        check(status === 8'h83 && data === ERROR_VALUE, "timer read refused while clk_sym is held");
        expect_status(3'b011, "LAST_STATUS after a refused timer read");
      end
      if (bit_index == 3) begin
        reg_read(counter_addr(6, 0), data, status);
        check(status === 8'h82 && (^data) !== 1'bx, $sformatf("counter read in reset gives %h %h", data, status));
        reg_read(ring_addr(6, 0, 5), data, status);
        check(status === 8'h82 && (^data) !== 1'bx, "ring read in reset");
        reg_read(ring_addr(6, 0, 63), data, status);
        check(status === 8'h82 && (^data) !== 1'bx, "metadata read in reset");
        reg_read(capture_count_addr(6), data, status);
        check(status === 8'h82 && (^data) !== 1'bx, "capture count read in reset");
        reg_write(counter_addr(6, 31), 32'd0);
        expect_status(3'b011, "clear refused while clk_dec is held");
      end
      reg_write(REG_DOMAIN_RST, 32'd0);
      wait_running();
      for (int i = 0; i < 6; i++)
        check(resets_seen[i] == seen[i] + ((i == domain) ? 1 : 0),
              $sformatf("DOMAIN_RST bit %0d: reset %0d asserted %0d times", bit_index, i,
                        resets_seen[i] - seen[i]));
      expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS after the domain reset");
      expect_read(REG_LINK_BASE + 24'd4, link_status_expected(4), "LINK_STATUS after");
      expect_read(mode_addr(bit_index), {24'd0, mode_model[bit_index]}, "LINK_MODE after the domain reset");
      expect_read(control_addr(bit_index + 7), control_expected(bit_index + 7), "LANE_CONTROL after the domain reset");
      check_config_arrived($sformatf("after DOMAIN_RST bit %0d", bit_index));
      check(valid_rises == rises + ((bit_index == 2) ? 1 : 0),
            $sformatf("DOMAIN_RST bit %0d: lane_config valid rose %0d times", bit_index, valid_rises - rises));
    end
    traffic       = 1'b0;
    event_traffic = 1'b0;
    #(4 * 1280.0);
  endtask

  task automatic test_reference_outage(input logic stop_fabric);
    logic [31:0] data;
    logic [7:0]  status;
    realtime     stop_time;
    int          reads;
    int          rises;
    if (stop_fabric) $display("%t reference outage, PLL outputs stop", $realtime);
    else             $display("%t reference outage, PLL outputs keep running", $realtime);
    rises = valid_rises;
    traffic       = 1'b1;
    event_traffic = 1'b1;
    #3000.0;
    reference_stop(stop_fabric);
    stop_time = last_ref_edge;
    #1000.0;
    for (int i = 0; i < 4; i++)
      check(assert_time[i] > stop_time && assert_time[i] - stop_time < 500.0,
            $sformatf("reset %0d asserted %0.0f ns after the last reference edge", i,
                      assert_time[i] - stop_time));
    check(rst_link_n == 2'b00 && !rst_sym_n && !rst_dec_n && eclk_stop == 2'b11 && clkdiv_rst == 2'b11,
          "every fabric reset asserted");
    check(!ref_alarm_n, "ref_alarm_n asserted");
    pll_lock = 2'b00;

    // registers stay readable through the whole outage
    reads = 0;
    for (int round = 0; round < 2; round++) begin
      expect_read(REG_ID, ID_VALUE, "ID during the outage");
      expect_read(REG_STATUS, status_expected(7'b1111000, 1'b0), "STATUS during the outage");
      reg_read(counter_addr(1, 0), data, status);
      check(status === 8'h82 && (^data) !== 1'bx, "counter readable during the outage");
      expect_read(REG_LINK_BASE + 24'd1, 32'd0, "LINK_STATUS during the outage");
      expect_read(REG_FLIP, core_memory[REG_FLIP[7:0]], "flip register during the outage");
      reads += 5;
    end
    pll_lock = 2'b01;
    expect_read(REG_STATUS, status_expected(7'b1111010, 1'b0), "STATUS with the right PLL locked alone");
    pll_lock = 2'b10;
    expect_read(REG_STATUS, status_expected(7'b1111100, 1'b0), "STATUS with the left PLL locked alone");
    pll_lock = 2'b00;
    reg_read(REG_ALARM, data, status);
    check(status === 8'h80 && data[1:0] === 2'b11, $sformatf("reference lost and PLL unlock alarms, %h", data));
    check(!alarm_n && ref_alarm_n == 1'b0, "alarm outputs during the outage");

    mode_write(6, stop_fabric ? 32'h0000_0021 : 32'h0000_0012, "during the outage");
    control_write(12, 32'h0000_03F0 ^ 32'(stop_fabric), "during the outage");
    expect_read(mode_addr(6), {24'd0, mode_model[6]}, "LINK_MODE 6 written during the outage");

    reference_return(2000.0);
    // a read during the lock hold
    expect_read(REG_ID, ID_VALUE, "ID during the lock hold");
    wait_running();
    check_restart(stop_fabric ? "restart after stopped clocks" : "restart after reference loss");
    check_config_arrived("after the outage");
    check(valid_rises == rises + 1, $sformatf("lane_config valid rose %0d times in the outage", valid_rises - rises));
    expect_read(control_addr(12), control_expected(12), "LANE_CONTROL 6 0 after the outage");
    check(ref_alarm_n, "ref_alarm_n released");
    traffic       = 1'b0;
    event_traffic = 1'b0;
    #(4 * 1280.0);
    reg_write(REG_ALARM, 32'h0000_003F);
    expect_read(REG_ALARM, 32'h0, "alarms cleared after the outage");
  endtask

  // An access aimed at the first cycles after clk_dec leaves reset. The
  // restart is deterministic up to the synchronizers, so the host times its
  // transfer from the lock edge and the probes record where it landed.
  // The lock edge is scheduled ahead, so a transfer can start before it.
  realtime lock_at = -1.0;

  initial forever begin
    wait (lock_at > 0.0);
    #(lock_at - $realtime);
    pll_lock  = 2'b11;
    lock_time = $realtime;
    lock_at   = -1.0;
  end

  task automatic outage_for_trial(input real lock_phase);
    reference_stop(1'b0);
    #600.0 pll_lock = 2'b00;
    #1000.0 ref_run = 1'b1;
    #1000.0;
    @(posedge clk_mgmt);
    lock_at = $realtime + 12.0 * SCLK_PERIOD + lock_phase;
  endtask

  task automatic test_first_cycle();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     release_delay;
    realtime     request_delay;
    realtime     start;
    logic        seen [11];        // reads at offsets -4 to 6
    logic        seen_clear [11];
    int          before_sent;
    int          before_run;
    $display("%t access in the first cycles after clk_dec leaves reset", $realtime);
    for (int i = 0; i < 11; i++) seen[i] = 1'b0;
    for (int i = 0; i < 11; i++) seen_clear[i] = 1'b0;

    // calibration, with link 0 counter 0 preset during the outage
    start = $realtime;
    qspi_read(counter_addr(0, 0), data, status);
    request_delay = stats_req_time - start;
    outage_for_trial(7.0);
    preset_counter(0, 0, 32'h1234_5678);
    wait (lock_at < 0.0);
    wait_running();
    release_delay = dec_free_time - lock_time;
    $display("%t   release %0.1f ns after lock, request %0.1f ns after CS_N", $realtime, release_delay,
             request_delay);

    // The statistics unit decides at the cycle after its request, so the
    // offset counts from that cycle. Offset 0 is the first cycle in which
    // clk_mgmt sees clk_dec out of reset.
    for (int trial = 0; trial < 28; trial++) begin
      longint  offset;
      logic    clear;
      realtime shift;
      realtime lead;
      clear       = trial % 2 == 1;
      shift       = (trial / 2 - 6) * MGMT_PERIOD / 2.0;
      before_sent = requests_sent;
      before_run  = requests_run;
      outage_for_trial(7.0 + trial * 3.1);
      lead = lock_at + release_delay + shift - MGMT_PERIOD - request_delay - $realtime;
      if (clear) lead = lead - 8 * SCLK_PERIOD;
      if (lead > 0.0) #(lead);
      if (clear) reg_write(counter_addr(2, 31), 32'd0);
      else       qspi_read(counter_addr(0, 0), data, status);
      offset = stats_req_cycle + 1 - dec_free_cycle;
      if (stats_req_time < lock_time) offset = -100;
      if (offset >= -4 && offset <= 6) begin
        if (clear) seen_clear[offset + 4] = 1'b1;
        else       seen[offset + 4]       = 1'b1;
      end
      $display("%t   trial %0d, %s decided %0d cycles after clk_dec left reset", $realtime, trial,
               clear ? "clear" : "read", offset);
      wait_running();
      if (clear)
        expect_status(offset < 0 ? 3'b011 : 3'b000, $sformatf("clear at offset %0d", offset));
      else
        check((offset < 0 ? status === 8'h82 : status === 8'h80) && data === 32'h1234_5678,
              $sformatf("read at offset %0d gave %h %h", offset, data, status));
      expect_read(counter_addr(0, 0), 32'h1234_5678, "counter after the trial");
      #2000.0;
      check(requests_run - before_run == requests_sent - before_sent,
            $sformatf("trial %0d: %0d requests sent, %0d run", trial, requests_sent - before_sent,
                      requests_run - before_run));
    end
    check(seen[3] && seen[4] && seen[5], $sformatf("reads at offsets -1, 0 and 1 (%b%b%b)", seen[3], seen[4],
                                                   seen[5]));
    check(seen_clear[3] && seen_clear[4] && seen_clear[5],
          $sformatf("clears at offsets -1, 0 and 1 (%b%b%b)", seen_clear[3], seen_clear[4], seen_clear[5]));
  endtask

  // Metadata reads decided around the cycle in which clk_mgmt sees clk_dec
  // leave reset. Entry 0 of link 0 holds another word, because the clk_dec
  // request offset starts at 0 after the reset and a read on the wrong
  // address returns it.
  localparam logic [31:0] META_ASKED = 32'h0075_0035;
  localparam logic [31:0] META_OTHER = 32'h0032_0030;

  task automatic preset_meta(input int entry, input logic [31:0] value);
    dut.u_stats.g_link[0].u_link.meta[entry] = value;
    dut.u_stats.g_link[0].u_link.meta_written[entry] = 1'b1;
    capture_meta[0][entry] = value;
  endtask

  task automatic test_metadata_first_cycle();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     release_delay;
    realtime     request_delay;
    realtime     start;
    logic        seen [11];        // reads at offsets -6 to 4
    $display("%t metadata read in the first cycles after clk_dec leaves reset", $realtime);
    for (int i = 0; i < 11; i++) seen[i] = 1'b0;

    // calibration, with both entries preset during the outage
    start = $realtime;
    qspi_read(ring_addr(0, 5, 63), data, status);
    request_delay = stats_req_time - start;
    outage_for_trial(7.0);
    preset_meta(5, META_ASKED);
    preset_meta(0, META_OTHER);
    wait (lock_at < 0.0);
    wait_running();
    release_delay = dec_free_time - lock_time;

    for (int trial = 0; trial < 18; trial++) begin
      longint  offset;
      realtime shift;
      realtime lead;
      shift = (trial - 12) * MGMT_PERIOD / 2.0;
      outage_for_trial(7.0 + trial * 3.1);
      lead = lock_at + release_delay + shift - MGMT_PERIOD - request_delay - $realtime;
      if (lead > 0.0) #(lead);
      qspi_read(ring_addr(0, 5, 63), data, status);
      offset = stats_req_cycle + 1 - dec_free_cycle;
      if (stats_req_time < lock_time) offset = -100;
      if (offset >= -6 && offset <= 4) seen[offset + 6] = 1'b1;
      $display("%t   trial %0d, metadata read decided %0d cycles after clk_dec left reset", $realtime,
               trial, offset);
      wait_running();
      check((offset < 0 ? status === 8'h82 : status === 8'h80) && data === META_ASKED,
            $sformatf("metadata read at offset %0d gave %h %h, expected %h", offset, data, status,
                      META_ASKED));
      expect_read(ring_addr(0, 0, 63), META_OTHER, "entry 0 metadata after the trial");
    end
    check(seen[2] && seen[3] && seen[4] && seen[5] && seen[6],
          $sformatf("metadata reads at offsets -4 to 0 (%b%b%b%b%b)", seen[2], seen[3], seen[4], seen[5],
                    seen[6]));
  endtask

  logic stop_at_wait = 1'b0;

  always @(posedge clk_mgmt)
    if (stop_at_wait && dut.u_stats.state == 2'd3) begin
      stop_at_wait = 1'b0;
      ref_run      = 1'b0;
    end

  // A request in flight when clk_dec enters reset completes with an error
  // and is never run after the restart.
  task automatic test_reset_in_flight();
    int before_sent;
    int before_run;
    int run_after;
    $display("%t request in flight at a clk_dec reset", $realtime);
    before_sent = requests_sent;
    before_run  = requests_run;
    stop_at_wait = 1'b1;
    reg_write(counter_addr(2, 31), 32'd0);
    check(!ref_run, "reference stopped while the clear was in flight");
    #2000.0 pll_lock = 2'b00;
    expect_status(3'b011, "clear in flight at the reset completes with an error");
    reference_return(1000.0);
    wait_running();
    run_after = requests_run;
    #5000.0;
    check(requests_sent - before_sent == 1, "one request toggle for the clear");
    check(requests_run - before_run <= 1 && requests_run == run_after, "the clear ran at most once");
    $display("%t   clear in flight: %0d sent, %0d run", $realtime, requests_sent - before_sent,
             requests_run - before_run);
  endtask

  // A lane read whose reply is awaited when clk_sym enters reset completes
  // with the error and in-reset flags, and its link is never asked after
  // the restart. With the PLL outputs stopped no reply can come. With them
  // running the reply and the reset race, and either outcome is accepted.
  logic stop_at_reply = 1'b0;
  logic stop_clocks   = 1'b0;

  always @(posedge clk_mgmt)
    if (stop_at_reply && dut.u_lane.state == 2'd2) begin
      stop_at_reply = 1'b0;
      ref_run       = 1'b0;
      if (stop_clocks) fabric_run = 1'b0;
    end

  task automatic test_lane_reset_in_flight();
    logic [31:0] data;
    logic [7:0]  status;
    int          takes;
    $display("%t lane read awaiting its reply at a clk_sym reset", $realtime);
    for (int round = 0; round < 2; round++) begin
      stop_clocks   = round == 0;
      stop_at_reply = 1'b1;
      takes = query_takes;
      qspi_read(window_addr(5, 0, 2), data, status);
      check(!ref_run, "reference stopped while the lane read waited");
      if (round == 0)
        check(status === 8'h83 && data === ERROR_VALUE,
              $sformatf("lane read with the clocks stopped gave %h %h", data, status));
      else
        check((status === 8'h83 && data === ERROR_VALUE)
              || (status === 8'h80 && query_takes == takes + 1 && data === last_take_answer),
              $sformatf("lane read at the reference loss gave %h %h, %0d takes", data, status, query_takes - takes));
      $display("%t   %s: status %h, %0d takes", $realtime, stop_clocks ? "clocks stopped" : "clocks running",
               status, query_takes - takes);
      takes = query_takes;
      #2000.0 pll_lock = 2'b00;
      reference_return(1000.0);
      wait_running();
      #2000.0;
      check(query_takes == takes, $sformatf("round %0d: %0d links asked after the restart", round, query_takes - takes));
      expect_lane_read(5, 0, 2, "lane read after the restart");
    end
  endtask

  task automatic test_soft_reset();
    int seen [6];
    int rises;
    $display("%t soft reset", $realtime);
    control_write(9, 32'h0000_03C4, "before the soft reset");
    rises = valid_rises;
    reg_write(REG_ALARM_MASK, 32'h0000_0001);
    @(posedge clk_sym) cal_parity_error <= 1'b1;
    @(posedge clk_sym) cal_parity_error <= 1'b0;
    #400.0;
    for (int i = 0; i < 6; i++) seen[i] = resets_seen[i];
    host_count = 0;
    qspi_burst_write(24'h100C00, 3);

    // soft reset with the left link held, CS_N stays low and the host goes
    // on with a write across the reset, which must be ignored
    qspi_write(REG_DOMAIN_RST, 32'h0000_0011, 0, 1'b0);
    wait (!rst_mgmt_n);
    qspi_write(REG_ALARM_MASK, 32'h0000_003F, 0, 1'b1);
    check(resets_seen[4] == seen[4] + 1, "one management reset");
    expect_read(REG_DOMAIN_RST, 32'h0000_0001, "domain holds kept through the soft reset");
    expect_read(REG_ALARM, 32'h0, "alarms cleared by the soft reset");
    expect_read(REG_ALARM_MASK, 32'h0, "mask cleared, write across the soft reset ignored");
    expect_reset_flag("after the soft reset");
    check(resets_seen[2] == seen[2] && resets_seen[3] == seen[3] && resets_seen[0] == seen[0],
          "soft reset leaves sym, dec and the right links alone");
    check(!rst_link_n[1], "left link still held");
    check_lane_registers("after the soft reset");
    check_config_arrived("after the soft reset");
    check(valid_rises == rises, "lane_config stays valid through the soft reset");

    // a transfer whose CS_N falls in the first cycle after the soft reset
    qspi_write(REG_DOMAIN_RST, 32'h0000_0010, 0, 1'b0);
    wait (!rst_mgmt_n);
    host_cs_n = 1'b1;
    host_oe   = 1'b0;
    @(posedge rst_mgmt_n);
    qspi_write(REG_ALARM_MASK, 32'h0000_0015);
    expect_read(REG_ALARM_MASK, 32'h0000_0015, "write starting as the soft reset ends");
    reg_write(REG_ALARM_MASK, 32'h0);

    // a lane read whose CS_N falls in the first cycle after the soft reset
    qspi_write(REG_DOMAIN_RST, 32'h0000_0010, 0, 1'b0);
    wait (!rst_mgmt_n);
    host_cs_n = 1'b1;
    host_oe   = 1'b0;
    @(posedge rst_mgmt_n);
    expect_lane_read(4, 1, 6, "lane read starting as the soft reset ends");
    check_toggles("after the soft resets");
    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();
  endtask

  task automatic test_board_reset();
    logic [31:0] data;
    logic [7:0]  status;
    logic [3:0]  ignored;
    logic [63:0] bits;
    int          core_before;
    $display("%t board reset in the middle of a transfer", $realtime);
    check(config_model() != '0, "lane registers hold values before the board reset");
    core_before = core_count;
    bits        = {8'h02, REG_OFFSET_BASE + 24'd5, 32'h0000_0077};
    host_cs_n   = 1'b0;
    host_oe     = 1'b1;
    for (int k = 0; k < 16; k++) begin
      if (k == 6) board_rst_n = 1'b0;
      if (k == 9) board_rst_n = 1'b1;
      sclk_cycle(1'b1, bits[63 - 4*k -: 4], ignored);
    end
    qspi_deselect();
    check(core_count == core_before, "write across the board reset never reached the core");
    wait_running();
    for (int l = 0; l < 8; l++) expect_cleared(l);
    for (int l = 0; l < 8; l++) capture_total[l] = 0;
    for (int l = 0; l < 8; l++) capture_base[l] = 0;
    #(3 * 1280.0);
    check_counters(7, "after the board reset");
    check_counters(0, "after the board reset");
    expect_read(capture_count_addr(7), 32'd0, "capture count cleared by the board reset");
    expect_read(REG_OFFSET_BASE + 24'd5, core_memory[8'h35], "core register untouched");
    check(config_model() == '0, "lane model cleared by the board reset");
    check_lane_registers("after the board reset");
    check_config_arrived("after the board reset");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS after the board reset");
  endtask

  // LINK MODES AND LANE CONTROL
  function automatic logic [23:0] mode_addr(input int link);
    return REG_LINK_MODE_BASE + 24'(link);
  endfunction

  function automatic logic [23:0] control_addr(input int index);    // 2 link + lane
    return REG_LANE_CONTROL_BASE + 24'(index);
  endfunction

  function automatic logic [23:0] window_addr(input int link, input int lane, input int word);
    return {WIN_LANE, 13'd0, 3'(link), 1'(lane), 3'(word)};
  endfunction

  function automatic logic [31:0] control_expected(input int index);
    return {14'd0, insert_model[index], clear_model[index], 8'd0, lane_model[index]};
  endfunction

  // Level changes of the clear and insert toggles that clk_sym must see, by
  // link and by lane_config bit 24 + b. A change made while clk_sym is in
  // reset is part of the first copy and is no event.
  int toggle_expected [8][4];

  initial
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 4; b++) toggle_expected[n][b] = 0;

  // The model takes a write before it is sent, so the monitor accepts the
  // copy that carries it.
  task automatic mode_write(input int link, input logic [31:0] value, input string what);
    logic refused;
    refused = value[1:0] == 2'd3 || value[5:4] == 2'd3;
    if (!refused) begin
      mode_model[link] = value[7:0];
      allow_config();
    end
    reg_write(mode_addr(link), value);
    expect_status(refused ? 3'b001 : 3'b000, $sformatf("%s, LINK_MODE %0d write %h", what, link, value));
  endtask

  task automatic control_write(input int index, input logic [31:0] value, input string what);
    lane_model[index]   = value[7:0];
    clear_model[index]  = clear_model[index] ^ value[8];
    insert_model[index] = insert_model[index] ^ value[9];
    if (rst_sym_n && !sym_in_reset) begin
      toggle_expected[index / 2][index % 2]     += int'(value[8]);
      toggle_expected[index / 2][2 + index % 2] += int'(value[9]);
    end
    allow_config();
    reg_write(control_addr(index), value);
    expect_status(3'b000, $sformatf("%s, LANE_CONTROL %0d %0d write %h", what, index / 2, index % 2, value));
  endtask

  task automatic check_lane_registers(input string what);
    for (int n = 0; n < 8; n++)
      expect_read(mode_addr(n), {24'd0, mode_model[n]}, $sformatf("%s, LINK_MODE %0d", what, n));
    for (int k = 0; k < 16; k++)
      expect_read(control_addr(k), control_expected(k), $sformatf("%s, LANE_CONTROL %0d %0d", what, k / 2, k % 2));
  endtask

  task automatic check_config_arrived(input string what);
    #1000.0;
    check(lane_config_valid === 1'b1 && lane_config === config_model(),
          $sformatf("%s: lane_config %h valid %b, expected %h", what, lane_config, lane_config_valid,
                    config_model()));
  endtask

  task automatic check_toggles(input string what);
    #1000.0;
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 4; b++)
        check(toggle_changes[n][b] == toggle_expected[n][b],
              $sformatf("%s: link %0d lane %0d %s toggle changed %0d times in clk_sym, %0d writes", what, n,
                        b % 2, (b < 2) ? "clear" : "insert", toggle_changes[n][b], toggle_expected[n][b]));
  endtask

  task automatic test_lane_registers();
    int rises;
    $display("%t link mode and lane control registers", $realtime);
    check_lane_registers("after power-up");
    check_config_arrived("after power-up");

    // every field, with the unused bits set
    for (int n = 0; n < 8; n++) begin
      logic [7:0] mode;
      mode = {1'(n), 1'(n >> 1), 2'((n + 1) % 3), 1'(n >> 2), 1'(n + 1), 2'(n % 3)};
      mode_write(n, {24'hA5A5A5 ^ 24'(n), mode}, "every field");
    end
    for (int k = 0; k < 16; k++)
      control_write(k, {22'h2AAAAA, 2'b00, 1'(k % 2), 7'(k * 9 + 3)}, "every field");
    check_lane_registers("after the first writes");
    check_config_arrived("after the first writes");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS with test modes set");

    // reserved modes change nothing
    mode_write(2, 32'h0000_0003, "reserved receive mode");
    mode_write(2, 32'h0000_0030, "reserved transmit mode");
    mode_write(2, 32'h0000_00F7, "both modes reserved");
    mode_write(2, 32'h0000_0032, "reserved transmit mode with a valid receive mode");
    check_lane_registers("after the refused writes");
    check_config_arrived("after the refused writes");

    // STATUS bit 10 follows rx_mode and tx_mode only
    for (int n = 0; n < 8; n++) mode_write(n, 32'h0000_00CC, "patterns and inversions only");
    check(!modes_active(), "no test mode in the model");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS bit 10 clear with patterns set");
    mode_write(5, 32'h0000_00CD, "receive check on link 5");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS bit 10 with a receive test mode");
    mode_write(5, 32'h0000_00EC, "loopback on link 5");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS bit 10 with loopback");
    mode_write(5, 32'h0000_00CC, "link 5 back to normal");
    expect_read(REG_STATUS, status_expected(7'b0000111), "STATUS bit 10 clear again");

    // action bits flip the toggles and read as 0
    for (int k = 0; k < 16; k++)
      control_write(k, {22'd0, 1'(k % 3 == 0), 1'b1, 1'(k % 2), 7'(100 - k)}, "clear and insert actions");
    for (int k = 0; k < 16; k += 5)
      control_write(k, {22'd0, 2'b11, lane_model[k]}, "second clear and insert");
    check_lane_registers("after the actions");
    check_config_arrived("after the actions");
    check_toggles("after the actions");

    // writes are taken while clk_sym is held
    reg_write(REG_DOMAIN_RST, 32'h0000_0004);
    #500.0;
    check(!rst_sym_n, "clk_sym held for the lane writes");
    rises = valid_rises;
    mode_write(1, 32'h0000_0062, "while clk_sym is held");
    control_write(3, 32'h0000_0355, "while clk_sym is held");
    check_lane_registers("while clk_sym is held");
    check(lane_config_valid === 1'b0 && lane_config === '0, "lane_config cleared while clk_sym is held");
    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();
    check_config_arrived("after the clk_sym hold");
    check(valid_rises == rises + 1, $sformatf("lane_config valid rose %0d times after the hold", valid_rises - rises));
    check_toggles("after the clk_sym hold");
    $display("%t   %0d copies, first copy at most %0.0f ns after a clk_sym release", $realtime, config_copies,
             valid_delay_worst);
    check(valid_delay_worst < 1000.0, $sformatf("first copy %0.0f ns after a clk_sym release", valid_delay_worst));

    // LINK_STATUS follows the test modes in force
    @(posedge clk_sym);
    rx_test <= 8'hC3;
    tx_mode <= 16'h61B4;
    #1000.0;
    for (int l = 0; l < 8; l++)
      expect_read(REG_LINK_BASE + 24'(l), link_status_expected(l), $sformatf("LINK_STATUS %0d, new test modes", l));
  endtask

  // A few of each for the four-state run
  task automatic test_lane_brief();
    $display("%t link modes and lane window, brief", $realtime);
    mode_write(3, 32'h0000_0061, "brief");
    mode_write(4, 32'h0000_0003, "brief reserved mode");
    control_write(7, 32'h0000_03A5, "brief");
    expect_read(mode_addr(3), {24'd0, mode_model[3]}, "brief LINK_MODE 3");
    expect_read(mode_addr(4), 32'd0, "brief LINK_MODE 4 after the refused write");
    expect_read(control_addr(7), control_expected(7), "brief LANE_CONTROL 3 1");
    expect_read(REG_STATUS, status_expected(7'b0000111), "brief STATUS with a test mode");
    check_config_arrived("brief");
    check_toggles("brief");
    for (int n = 0; n < 8; n += 3) expect_lane_read(n, n % 2, 7 - n, "brief");
  endtask

  // LANE WINDOW
  task automatic expect_lane_read(input int link, input int lane, input int word, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    int          takes;
    takes = query_takes;
    reg_read(window_addr(link, lane, word), data, status);
    check(status === 8'h80 && query_takes == takes + 1 && last_take_link == link
          && last_take_select == {1'(lane), 3'(word)} && data === last_take_answer,
          $sformatf("%s: link %0d lane %0d word %0d read %h status %h, %0d takes, last of link %0d select %h answer %h",
                    what, link, lane, word, data, status, query_takes - takes, last_take_link, last_take_select,
                    last_take_answer));
  endtask

  task automatic test_lane_window();
    logic [31:0] data;
    logic [7:0]  status;
    int          takes;
    $display("%t lane window", $realtime);
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 4; k++)
        expect_lane_read(n, (n + k) % 2, (3 * n + k) % 8, "lane window");

    // refused accesses ask no link
    takes = query_takes;
    reg_write(window_addr(3, 1, 2), 32'h0000_0001);
    expect_status(3'b001, "write to the lane window");
    qspi_read(window_addr(3, 1, 2) | 24'h000080, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, $sformatf("lane window with bit 7 set gave %h %h", data, status));
    qspi_read(window_addr(3, 1, 2) | 24'h080000, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, $sformatf("lane window with bit 19 set gave %h %h", data, status));
    check(query_takes == takes, "refused lane accesses ask no link");

    // refused at once while clk_sym is held, never asked late
    reg_write(REG_DOMAIN_RST, 32'h0000_0004);
    #500.0;
    qspi_read(window_addr(6, 0, 4), data, status);
    check(status === 8'h83 && data === ERROR_VALUE, $sformatf("lane read while clk_sym is held gave %h %h", data, status));
    check(lane_cycles == 1, $sformatf("lane read refused %0d cycles after its request", lane_cycles));
    expect_status(3'b011, "LAST_STATUS after a refused lane read");
    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();
    #2000.0;
    check(query_takes == takes, "lane read refused in reset never asked a link");
    expect_lane_read(6, 0, 4, "after the clk_sym hold");
    check(lane_cycles > 4, $sformatf("lane read answered %0d cycles after its request", lane_cycles));
  endtask

  // Reads decided around the clk_mgmt cycle that first sees clk_sym out of
  // reset, timed from the lock edge as for the counters.
  task automatic test_lane_first_cycle();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     release_delay;
    realtime     request_delay;
    realtime     start;
    logic        seen [7];        // offsets -3 to 3
    $display("%t lane window read in the first cycles after clk_sym leaves reset", $realtime);
    for (int i = 0; i < 7; i++) seen[i] = 1'b0;
    start = $realtime;
    qspi_read(window_addr(5, 1, 3), data, status);
    request_delay = lane_req_time - start;
    outage_for_trial(7.0);
    wait (lock_at < 0.0);
    wait_running();
    release_delay = sym_free_time - lock_time;

    for (int trial = 0; trial < 14; trial++) begin
      longint  offset;
      realtime lead;
      int      takes;
      int      link;
      link = trial % 8;
      outage_for_trial(7.0 + trial * 3.1);
      lead = lock_at + release_delay + (trial - 7) * MGMT_PERIOD / 2.0 - request_delay - $realtime;
      if (lead > 0.0) #(lead);
      takes = query_takes;
      qspi_read(window_addr(link, trial % 2, trial % 8), data, status);
      offset = lane_req_cycle - sym_free_cycle;
      if (lane_req_time < lock_time) offset = -100;
      if (offset >= -3 && offset <= 3) seen[offset + 3] = 1'b1;
      $display("%t   trial %0d, lane read decided %0d cycles after clk_sym left reset", $realtime, trial, offset);
      if (offset < 0)
        check(status === 8'h83 && data === ERROR_VALUE && query_takes == takes,
              $sformatf("lane read at offset %0d gave %h %h", offset, data, status));
      else
        check(status === 8'h80 && query_takes == takes + 1 && last_take_link == link
              && last_take_select == {1'(trial % 2), 3'(trial % 8)} && data === last_take_answer,
              $sformatf("lane read at offset %0d gave %h %h, answer %h", offset, data, status, last_take_answer));
      wait_running();
      #2000.0;
      check(query_takes == takes + ((offset >= 0) ? 1 : 0),
            $sformatf("trial %0d: %0d takes for one read", trial, query_takes - takes));
      expect_lane_read(link, 1, 7, "after the trial");
    end
    check(seen[2] && seen[3] && seen[4], $sformatf("lane reads at offsets -1, 0 and 1 (%b%b%b)", seen[2], seen[3],
                                                   seen[4]));
  endtask

  // PAIR COUNTERS
  // The scoreboard takes the slot events as clk_dec samples them. A held
  // decision counts at the next taken strobe when that strobe comes exactly
  // 64 clk_dec cycles later and does not carry code 8 for the output, with
  // the fill flag of that strobe.
  // The statistics unit completes an update one clk_dec edge after the
  // scoreboard judges it, so a clk_dec reset asserted between those two
  // edges drops it. Every update completed before the reset is counted.
  logic [31:0] pair_expected [8][16];      // output, 8 * kind + input
  longint      recent_cycle [$];           // updates judged at the last edge
  int          recent_word [$];
  int          pair_dropped = 0;
  logic [3:0]  pair_held_code [8];
  logic [2:0]  pair_held_port [8];
  logic        pair_held = 1'b0;
  int          pair_since = 0;
  int          pair_seen [8][10][2];       // decisions judged, by output, code and fill
  int          pair_cut [8][10];           // decisions dropped by code 8 on the next strobe
  int          pair_applied = 0;
  longint      pair_cycle = 0;
  longint      pair_strobe_cycle = 0;
  longint      dec_release_cycle = 0;
  logic        pair_logging = 1'b0;
  realtime     log_time [$];
  int          log_word [$];               // 16 * output + 8 * kind + input
  realtime     stats_ack_time = 0.0;

  initial
    for (int l = 0; l < 8; l++) begin
      for (int w = 0; w < 16; w++) begin
        pair_expected[l][w] = '0;
      end
      for (int c = 0; c < 10; c++) begin
        pair_seen[l][c][0] = 0;
        pair_seen[l][c][1] = 0;
        pair_cut[l][c]     = 0;
      end
    end

  task automatic pair_judge(input int link, input logic [3:0] code, input logic [2:0] source, input logic fill);
    int kind;
    if (code <= 4'd9) pair_seen[link][code][fill]++;
    kind = -1;
    if (code == 4'd0)                                    kind = fill ? 1 : 0;
    else if (code == 4'd4 || code == 4'd6 || code == 4'd7) kind = 1;
    if (kind >= 0) begin
      pair_expected[link][8 * kind + source] = pair_expected[link][8 * kind + source] + 1'b1;
      pair_applied++;
      recent_cycle.push_back(pair_cycle);
      recent_word.push_back(16 * link + 8 * kind + source);
      if (pair_logging) begin
        log_time.push_back($realtime);
        log_word.push_back(16 * link + 8 * kind + source);
      end
    end
  endtask

  always @(posedge clk_dec) begin
    pair_cycle++;
    while (recent_cycle.size() != 0 && recent_cycle[0] < pair_cycle) begin
      recent_cycle.delete(0);
      recent_word.delete(0);
    end
    if (!rst_dec_n) begin
      pair_held = 1'b0;
    end else begin
      pair_since++;
      if (ev_strobe) begin
        if (pair_held && pair_since == 64)
          for (int l = 0; l < 8; l++)
            if (ev_out_code[4*l +: 4] != 4'd8)    pair_judge(l, pair_held_code[l], pair_held_port[l], ev_out_fill[l]);
            else if (pair_held_code[l] <= 4'd9) pair_cut[l][pair_held_code[l]]++;
        for (int l = 0; l < 8; l++) begin
          pair_held_code[l] = ev_out_code[4*l +: 4];
          pair_held_port[l] = ev_out_port[3*l +: 3];
        end
        pair_held         = 1'b1;
        pair_since        = 0;
        pair_strobe_cycle = pair_cycle;
      end
    end
  end

  always @(posedge rst_dec_n) dec_release_cycle = pair_cycle;

  always @(negedge rst_dec_n) begin
    for (int n = 0; n < recent_word.size(); n++)
      if (recent_cycle[n] == pair_cycle) begin
        pair_expected[recent_word[n] / 16][recent_word[n] % 16]--;
        pair_dropped++;
      end
    recent_cycle.delete();
    recent_word.delete();
  end

  always @(posedge clk_mgmt)
    if (dut.u_stats.bus_ack) stats_ack_time = $realtime;

  function automatic logic [23:0] pair_addr(input int link, input int kind, input int source);
    return {WIN_COUNTER, 9'd0, 3'(link), 3'b001, 1'b0, 1'(kind), 3'(source)};
  endfunction

  function automatic logic [23:0] pair_clear_addr(input int link);
    return {WIN_COUNTER, 9'd0, 3'(link), 2'd0, 6'h3F};
  endfunction

  function automatic string pair_name(input int link, input int word);
    return $sformatf("output %0d %s from input %0d", link, (word < 8) ? "cells" : "discards", word % 8);
  endfunction

  task automatic check_pair(input int link, input int word, input string what);
    expect_read(pair_addr(link, word / 8, word % 8), pair_expected[link][word],
                $sformatf("%s, %s", what, pair_name(link, word)));
  endtask

  task automatic check_pairs(input int link, input string what);
    for (int w = 0; w < 16; w++) check_pair(link, w, what);
  endtask

  task automatic check_all_pairs(input string what);
    $display("%t   all pair counters, %s", $realtime, what);
    for (int l = 0; l < 8; l++) check_pairs(l, what);
  endtask

  // BACKDOOR PRESET OF A PAIR COUNTER, only while clk_dec is held in reset
  task automatic preset_pair(input int link, input int kind, input int source, input logic [31:0] value);
    int word;
    word = 32 + 8 * kind + source;
    case (link)
      0: begin dut.u_stats.g_link[0].u_link.u_counter_low.memory[word] = value[15:0];
               dut.u_stats.g_link[0].u_link.u_counter_high.memory[word] = value[31:16]; end
      2: begin dut.u_stats.g_link[2].u_link.u_counter_low.memory[word] = value[15:0];
               dut.u_stats.g_link[2].u_link.u_counter_high.memory[word] = value[31:16]; end
      5: begin dut.u_stats.g_link[5].u_link.u_counter_low.memory[word] = value[15:0];
               dut.u_stats.g_link[5].u_link.u_counter_high.memory[word] = value[31:16]; end
      default: check(1'b0, "preset_pair supports outputs 0, 2 and 5");
    endcase
    pair_expected[link][8 * kind + source] = value;
  endtask

  // SCRIPTED EVENTS
  task automatic send_event(input int gap, input logic [31:0] code, input logic [23:0] port,
                            input logic [7:0] fill);
    script_gap.push_back(gap);
    script_code.push_back(code);
    script_port.push_back(port);
    script_fill.push_back(fill);
  endtask

  task automatic script_drain();
    while (script_gap.size() != 0) @(posedge clk_dec);
    #(3 * 1280.0);
  endtask

  function automatic logic [31:0] random_codes();
    logic [31:0] codes;
    for (int l = 0; l < 8; l++) codes[4*l +: 4] = 4'($urandom % 10);
    return codes;
  endfunction

  // The fill flag of an event belongs to the decision sent one event
  // earlier, so a list of decisions is sent shifted by one.
  logic [31:0] plan_code [$];
  logic [23:0] plan_port [$];
  logic [7:0]  plan_fill [$];            // fill of the cell that each decision sends

  task automatic plan_clear();
    plan_code.delete();
    plan_port.delete();
    plan_fill.delete();
  endtask

  task automatic plan_decision(input logic [31:0] code, input logic [23:0] port, input logic [7:0] fill);
    plan_code.push_back(code);
    plan_port.push_back(port);
    plan_fill.push_back(fill);
  endtask

  // every planned decision 64 cycles apart, the first after first_gap, and
  // one closing event that carries the fill of the last decision
  task automatic plan_send(input int first_gap);
    for (int j = 0; j < plan_code.size(); j++)
      send_event(j == 0 ? first_gap : 64, plan_code[j], plan_port[j], j == 0 ? 8'h00 : plan_fill[j - 1]);
    send_event(64, 32'h5555_5555, 24'd0, plan_fill[plan_code.size() - 1]);
  endtask

  // REGISTER WINDOW
  task automatic test_pair_window();
    logic [31:0] data;
    logic [7:0]  status;
    $display("%t pair counter window", $realtime);
    for (int offset = 'h30; offset <= 'h3E; offset++) begin
      logic [23:0] addr;
      addr = {WIN_COUNTER, 9'd0, 3'(offset % 8), 2'd0, 6'(offset)};
      qspi_read(addr, data, status);
      check(status === 8'h81 && data === ERROR_VALUE,
            $sformatf("read of pair offset %h gave %h %h", offset, data, status));
      reg_write(addr, 32'h0000_0001);
      expect_status(3'b001, $sformatf("write to pair offset %h", offset));
    end
    for (int l = 0; l < 8; l += 7) begin
      qspi_read(pair_clear_addr(l), data, status);
      check(status === 8'h81 && data === ERROR_VALUE,
            $sformatf("read of the pair clear of output %0d gave %h %h", l, data, status));
    end
    for (int l = 0; l < 8; l++) begin
      int word;
      word = (l * 5) % 16;
      reg_write(pair_addr(l, word / 8, word % 8), 32'h0000_1234);
      expect_status(3'b001, $sformatf("write to %s", pair_name(l, word)));
      expect_read(pair_addr(l, word / 8, word % 8), pair_expected[l][word],
                  $sformatf("%s after a refused write", pair_name(l, word)));
    end
    // bits 7:6 are outside every counter
    for (int high = 1; high < 4; high++) begin
      qspi_read({WIN_COUNTER, 9'd0, 3'd4, 2'(high), 6'h20}, data, status);
      check(status === 8'h81 && data === ERROR_VALUE,
            $sformatf("read with address bits 7:6 = %0d gave %h %h", high, data, status));
    end
    qspi_read({WIN_COUNTER, 9'd1, 3'd4, 2'd0, 6'h20}, data, status);
    check(status === 8'h81, "read of a pair counter with address bit 11 set");
    reg_write(pair_clear_addr(6), 32'hFFFF_FFFF);
    expect_status(3'b000, "pair clear of output 6 accepted");
    for (int w = 0; w < 16; w++) pair_expected[6][w] = '0;
  endtask

  // every output steps through its 16 words, one decision per slot
  task automatic plan_all_words(input int decisions);
    plan_clear();
    for (int j = 0; j < decisions; j++) begin
      logic [31:0] code;
      logic [23:0] port;
      logic [7:0]  fill;
      for (int l = 0; l < 8; l++) begin
        int word;
        word = (j + 3 * l) % 16;
        port[3*l +: 3] = 3'(word % 8);
        code[4*l +: 4] = 4'd0;
        fill[l]        = 1'b0;
        if (word >= 8)
          case (j % 4)
            0:       fill[l] = 1'b1;
            1:       begin code[4*l +: 4] = 4'd4; fill[l] = j % 3 == 0; end
            2:       code[4*l +: 4] = 4'd6;
            default: begin code[4*l +: 4] = 4'd7; fill[l] = 1'b1; end
          endcase
      end
      plan_decision(code, port, fill);
    end
  endtask

  function automatic logic [23:0] random_ports();
    logic [23:0] port;
    for (int l = 0; l < 8; l++) port[3*l +: 3] = 3'($urandom % 8);
    return port;
  endfunction

  function automatic logic [7:0] random_fills();
    logic [7:0] fill;
    for (int l = 0; l < 8; l++) fill[l] = $urandom % 4 == 0;
    return fill;
  endfunction

  // CODES AND FILL FLAGS
  // Four runs of 18 decisions step the code by 1, 2, 4 and 8 (mod 9), so
  // every code is judged with each fill flag and each counting code is
  // also followed once by code 8.
  task automatic test_pair_codes();
    int seen_before [8][9][2];
    int cut_before [8][9];
    $display("%t pair counters, every code with and without the fill flag", $realtime);
    for (int l = 0; l < 8; l++)
      for (int c = 0; c < 9; c++) begin
        seen_before[l][c][0] = pair_seen[l][c][0];
        seen_before[l][c][1] = pair_seen[l][c][1];
        cut_before[l][c]     = pair_cut[l][c];
      end
    plan_clear();
    for (int run = 0; run < 4; run++)
      for (int j = 0; j < 18; j++) begin
        logic [31:0] code;
        logic [23:0] port;
        logic [7:0]  fill;
        for (int l = 0; l < 8; l++) begin
          code[4*l +: 4] = 4'((l + (1 << run) * j) % 9);
          port[3*l +: 3] = 3'((j * 5 + l * 3 + run) % 8);
          fill[l]        = (j / 9 + l) % 2 == 1;
        end
        plan_decision(code, port, fill);
      end
    plan_send(2);
    script_drain();
    for (int l = 0; l < 8; l++)
      for (int c = 0; c < 9; c++) begin
        for (int f = 0; f < 2; f++)
          check(pair_seen[l][c][f] > seen_before[l][c][f],
                $sformatf("output %0d judged code %0d with fill %0d", l, c, f));
        if (c == 0 || c == 4 || c == 6 || c == 7)
          check(pair_cut[l][c] > cut_before[l][c], $sformatf("output %0d saw code %0d dropped by code 8", l, c));
      end
    check_all_pairs("random and scripted traffic");
  endtask

  // PAIR CLEAR
  // While output 3 counts cells from input 5 in every slot, its pair clear
  // runs three times at different strobe phases. An update counts after the
  // clear when its strobe came after step 19 of the sweep before the zeroing
  // sweep, which ends about 1.44 us before the statistics unit's answer is
  // seen here. Strobes more than 2.2 us before that answer are wiped, those
  // less than 1.8 us before it are counted, and at most one strobe falls
  // between.
  // waits so that the next scripted strobe comes shift cycles, modulo a
  // slot, after the strobe of cycle reference
  task automatic align_strobe(input longint reference, input int shift);
    do begin
      @(posedge clk_dec);
      #1.0;
    end while ((pair_cycle - reference) % 64 != (shift + 63) % 64);
  endtask

  task automatic test_pair_clear();
    logic [31:0] data;
    logic [7:0]  status;
    longint      reference;
    $display("%t pair clear of output 3 in traffic", $realtime);
    plan_all_words(32);
    plan_send(2);
    script_drain();
    for (int w = 0; w < 16; w++)
      check(pair_expected[3][w] != 0, $sformatf("%s holds a count before the clear", pair_name(3, w)));

    for (int round = 0; round < 3; round++) begin
      realtime     write_start;
      realtime     answer_time;
      int          certain [16];
      int          possible [16];
      plan_clear();
      for (int j = 0; j < 40; j++) begin
        logic [31:0] code;
        logic [23:0] port;
        code = random_codes();
        port = random_ports();
        code[12 +: 4] = 4'd0;
        port[9 +: 3]  = 3'd5;
        plan_decision(code, port, random_fills() & 8'hF7);
      end
      log_time.delete();
      log_word.delete();
      pair_logging = 1'b1;
      if (round > 0) align_strobe(reference, 21 * round);
      plan_send(2);
      while (script_gap.size() > 20) @(posedge clk_dec);
      write_start = $realtime;
      reg_write(pair_clear_addr(3), 32'(round));
      expect_status(3'b000, "pair clear of output 3 in traffic");
      answer_time = stats_ack_time;
      check(answer_time > write_start, "pair clear answered after the write");
      script_drain();
      pair_logging = 1'b0;
      if (round == 0) reference = pair_strobe_cycle;

      for (int w = 0; w < 16; w++) begin
        certain[w]  = 0;
        possible[w] = 0;
      end
      for (int n = 0; n < log_word.size(); n++)
        if (log_word[n] / 16 == 3) begin
          if (log_time[n] > answer_time - 1800.0) certain[log_word[n] % 16]++;
          if (log_time[n] > answer_time - 2200.0) possible[log_word[n] % 16]++;
        end
      check(certain[5] >= 8, $sformatf("round %0d: %0d updates certain after the clear", round, certain[5]));
      for (int w = 0; w < 16; w++) begin
        reg_read(pair_addr(3, w / 8, w % 8), data, status);
        check(status === 8'h80 && int'(data) >= certain[w] && int'(data) <= possible[w],
              $sformatf("round %0d: %s after the clear is %0d, expected %0d to %0d (%0d before)",
                        round, pair_name(3, w), data, certain[w], possible[w], pair_expected[3][w]));
        pair_expected[3][w] = data;
      end
      $display("%t   round %0d: cells from input 5 %0d, %0d to %0d expected", $realtime, round,
               pair_expected[3][5], certain[5], possible[5]);
    end

    check_pairs(2, "output 2 after the pair clears of output 3");
    check_pairs(4, "output 4 after the pair clears of output 3");
    for (int l = 0; l < 8; l++)
      if (l != 2 && l != 3 && l != 4) check_pair(l, 8 * (l % 2) + (l * 3) % 8, "after the pair clears of output 3");
    check_counters(3, "per-link counters after the pair clears");

    $display("%t   per-link clear of output 3 with pair counts held", $realtime);
    plan_all_words(16);
    plan_send(2);
    script_drain();
    for (int w = 0; w < 16; w++)
      check(pair_expected[3][w] != 0, $sformatf("%s holds a count before the per-link clear", pair_name(3, w)));
    reg_write(counter_addr(3, 31), 32'd0);
    expect_status(3'b000, "per-link clear of output 3");
    expect_cleared(3);
    check_counters(3, "after the per-link clear");
    check_pairs(3, "after the per-link clear");
  endtask

  // UPDATES AT EVERY SWEEP PHASE
  // Each group of ten strobes starts one cycle later than a slot after the
  // last, so the strobe moves through all 64 phases of the sweep. Output 1
  // counts into one word and output 6 into another in every slot, and polls
  // of these two words run meanwhile. A group lasts longer than two polls,
  // so some poll is served while its word has an update waiting. Probes in
  // the two link units count that case and a load in the cycle of the take.
  int pending_reads = 0;
  int load_and_take = 0;

  always @(posedge clk_dec) begin
    if (dut.u_stats.g_link[1].u_link.host_read && dut.u_stats.g_link[1].u_link.pair_pending
        && dut.u_stats.g_link[1].u_link.counter_index == dut.u_stats.g_link[1].u_link.pair_word)
      pending_reads++;
    if (dut.u_stats.g_link[6].u_link.host_read && dut.u_stats.g_link[6].u_link.pair_pending
        && dut.u_stats.g_link[6].u_link.counter_index == dut.u_stats.g_link[6].u_link.pair_word)
      pending_reads++;
    if (dut.u_stats.g_link[1].u_link.pair_update && dut.u_stats.g_link[1].u_link.pair_take) load_and_take++;
    if (dut.u_stats.g_link[6].u_link.pair_update && dut.u_stats.g_link[6].u_link.pair_take) load_and_take++;
  end

  task automatic test_pair_phases();
    logic [31:0] data;
    logic [7:0]  status;
    int          polls;
    int          pending_before;
    int          same_cycle_before;
    $display("%t pair updates at every phase of the sweep, polled", $realtime);
    pending_before    = pending_reads;
    same_cycle_before = load_and_take;
    for (int shift = 0; shift < 64; shift++)
      for (int n = 0; n < 10; n++) begin
        logic [31:0] code;
        logic [23:0] port;
        logic [7:0]  fill;
        code = random_codes();
        port = random_ports();
        fill = random_fills();
        code[4 +: 4]  = 4'd0;
        port[3 +: 3]  = 3'd2;
        fill[1]       = 1'b0;
        code[24 +: 4] = 4'd4;
        port[18 +: 3] = 3'd6;
        code[0 +: 4]  = 4'((shift + n) % 2 == 0 ? 0 : 7);
        port[0 +: 3]  = 3'(shift);
        send_event(n == 0 ? 65 : 64, code, port, fill);
      end
    polls = 0;
    while (script_gap.size() > 6) begin
      int          link;
      int          word;
      logic [31:0] low;
      logic [31:0] high;
      link = (polls % 4 == 1) ? 6 : 1;
      word = (link == 6) ? 14 : (polls % 4 == 3) ? 10 : 2;
      low  = pair_expected[link][word];
      reg_read(pair_addr(link, word / 8, word % 8), data, status);
      high = pair_expected[link][word];
      // the quiet word must read exactly
      check(status === 8'h80 && data <= high && data + ((word == 10) ? 0 : 2) >= low,
            $sformatf("poll of %s gave %0d, expected %0d to %0d", pair_name(link, word), data, low - 2, high));
      polls++;
      #(polls * 37.0);
    end
    script_drain();
    $display("%t   %0d polls, %0d served with their update waiting, %0d loads in the cycle of the take",
             $realtime, polls, pending_reads - pending_before, load_and_take - same_cycle_before);
    check(polls >= 60, $sformatf("%0d polls during the phase sweep", polls));
    check(pending_reads > pending_before, "a poll served while its word had an update waiting");
    check(load_and_take > same_cycle_before, "an update loaded in the cycle of its pair step");
    check_pairs(0, "after the phase sweep");
    check_pairs(1, "after the phase sweep");
    check_pairs(6, "after the phase sweep");
  endtask

  // 16-BIT BOUNDARY, WRAP AND ACCESS IN RESET
  task automatic test_pair_boundary();
    logic [31:0] data;
    logic [7:0]  status;
    logic [2:0]  below;
    logic [2:0]  crossed;
    int          polls;
    $display("%t pair counters across 0xFFFF and 2^32, access while clk_dec is held", $realtime);
    reg_write(REG_DOMAIN_RST, 32'h0000_0008);
    #1000.0;
    check(!rst_dec_n, "clk_dec held for the pair preset");
    preset_pair(0, 0, 6, 32'h0000_FFC0);
    preset_pair(2, 1, 1, 32'h0000_FF80);
    preset_pair(5, 1, 7, 32'hFFFF_FFC0);
    reg_read(pair_addr(2, 1, 1), data, status);
    check(status === 8'h82 && data === 32'h0000_FF80, $sformatf("direct pair read in reset gives %h %h", data, status));
    reg_read(pair_addr(5, 1, 7), data, status);
    check(status === 8'h82 && data === 32'hFFFF_FFC0, $sformatf("direct pair read in reset gives %h %h", data, status));
    for (int w = 0; w < 16; w++) begin
      reg_read(pair_addr(6, w / 8, w % 8), data, status);
      check(status === 8'h82 && data === pair_expected[6][w],
            $sformatf("direct read of %s gave %h %h, expected %h", pair_name(6, w), data, status,
                      pair_expected[6][w]));
    end
    reg_write(pair_clear_addr(2), 32'd0);
    expect_status(3'b011, "pair clear refused while clk_dec is held");
    reg_read(pair_addr(2, 1, 1), data, status);
    check(status === 8'h82 && data === 32'h0000_FF80, "pair counter kept by the refused clear");
    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();
    expect_read(pair_addr(2, 1, 1), 32'h0000_FF80, "refused pair clear not run after the release");

    for (int j = 0; j < 260; j++) begin
      logic [31:0] code;
      logic [23:0] port;
      logic [7:0]  fill;
      code = random_codes();
      port = random_ports();
      fill = random_fills();
      code[0 +: 4]  = 4'd0;
      port[0 +: 3]  = 3'd6;
      fill[0]       = 1'b0;
      code[8 +: 4]  = 4'd0;
      port[6 +: 3]  = 3'd1;
      fill[2]       = 1'b1;
      code[20 +: 4] = 4'd7;
      port[15 +: 3] = 3'd7;
      send_event(j == 0 ? 2 : 64, code, port, fill);
    end
    below   = '0;
    crossed = '0;
    polls   = 0;
    while (script_gap.size() > 4) begin
      int          c;
      int          link;
      int          word;
      logic [31:0] low;
      logic [31:0] high;
      logic        under;
      c    = polls % 3;
      link = (c == 0) ? 0 : (c == 1) ? 2 : 5;
      word = (c == 0) ? 6 : (c == 1) ? 9 : 15;
      low  = pair_expected[link][word];
      reg_read(pair_addr(link, word / 8, word % 8), data, status);
      high = pair_expected[link][word];
      polls++;
      // counts as far as two updates behind, modulo 2^32
      check(status === 8'h80 && high - data <= high - low + 2,
            $sformatf("poll of %s gave %h, expected %h to %h", pair_name(link, word), data, low - 2, high));
      under = (c == 2) ? data >= 32'hFFFF_0000 : data < 32'h0001_0000;
      if (under)         below[c]   = 1'b1;
      else if (below[c]) crossed[c] = 1'b1;
    end
    script_drain();
    check(crossed == 3'b111, $sformatf("every polled pair counter crossed while polled (%b)", crossed));
    check(pair_expected[5][15] < 32'h0000_1000, "output 5 discards from input 7 wrapped");
    check_pairs(0, "after the boundary");
    check_pairs(2, "after the boundary");
    check_pairs(5, "after the boundary");
  endtask

  // STROBE GAPS
  function automatic int gap_of(input int n);
    case (n)
      0:  return 2;
      1:  return 63;
      2:  return 65;
      3:  return 128;
      4:  return 192;
      5:  return 64;
      6:  return 66;
      7:  return 64;
      8:  return 2;
      9:  return 64;
      10: return 127;
      11: return 64;
      12: return 129;
      13: return 64;
      14: return 32;
      default: return 64;
    endcase
  endfunction

  task automatic test_pair_gaps();
    int applied_before;
    int follows;
    $display("%t held decisions dropped by strobe gaps other than 64", $realtime);
    applied_before = pair_applied;
    follows = 0;
    for (int n = 0; n < 16; n++) begin
      logic [31:0] code;
      logic [23:0] port;
      for (int l = 0; l < 8; l++) begin
        code[4*l +: 4] = (n % 4 == 0) ? 4'd0 : (n % 4 == 1) ? 4'd4 : (n % 4 == 2) ? 4'd6 : 4'd7;
        port[3*l +: 3] = 3'(n + l);
      end
      send_event(gap_of(n), code, port, (n % 5 == 3) ? 8'hFF : 8'h00);
      if (n > 0 && gap_of(n) == 64) follows++;
    end
    script_drain();
    check(pair_applied - applied_before == 8 * follows,
          $sformatf("%0d updates judged for %0d strobes a slot apart", pair_applied - applied_before, follows));
    check_pairs(0, "after the strobe gaps");
    check_pairs(5, "after the strobe gaps");
  endtask

  // CLK_DEC RESET
  // A decision held when clk_dec enters reset is dropped. The next strobe
  // comes at different offsets around a slot after the release, where a
  // gap count restarted by the reset would take it as following.
  task automatic test_pair_dec_reset();
    int applied_before;
    int trials;
    $display("%t held decision at a clk_dec reset", $realtime);
    applied_before = pair_applied;
    trials = 0;
    for (int offset = 56; offset <= 72 || offset == 128; offset = (offset == 72) ? 128 : offset + 1) begin
      longint released;
      released = dec_release_cycle;
      send_event(2, 32'h7777_7777, 24'd0, 8'h00);
      while (script_gap.size() != 0) @(posedge clk_dec);
      repeat (2) @(posedge clk_dec);
      reg_write(REG_DOMAIN_RST, 32'h0000_0008);
      #500.0;
      check(!rst_dec_n, "clk_dec held");
      reg_write(REG_DOMAIN_RST, 32'h0);
      do begin
        @(posedge clk_dec);
        #1.0;
      end while (dec_release_cycle == released || pair_cycle < dec_release_cycle + offset - 1);
      send_event(2, 32'h0000_0000, 24'o11111111, 8'h00);
      send_event(64, 32'h5555_5555, 24'd0, 8'h00);
      while (script_gap.size() != 0) @(posedge clk_dec);
      repeat (2) @(posedge clk_dec);
      check(pair_strobe_cycle - 64 - dec_release_cycle == offset,
            $sformatf("strobe %0d cycles after the release, %0d intended",
                      pair_strobe_cycle - 64 - dec_release_cycle, offset));
      trials++;
    end
    check(pair_applied - applied_before == 8 * trials,
          $sformatf("%0d updates judged in %0d trials", pair_applied - applied_before, trials));
    wait_running();
    for (int l = 0; l < 8; l++) begin
      check_pair(l, 8, "after the clk_dec reset trials");
      check_pair(l, 1, "after the clk_dec reset trials");
    end
  endtask

  // KEPT PAIR UPDATE
  // A pair update completed before a clk_dec reset is written by the first
  // sweep after the release, whether it waited for step 19 or step 19 had
  // read its word but not yet written it. The reset is forced on the clk_dec
  // hold half a cycle after a chosen clk_dec edge. The hold then stays until
  // clk_mgmt has seen the reset, as for a DOMAIN_RST write.
  int      strobe_lead = -1;            // clk_dec edges from pushing an event to its event cycle
  int      enable_wait = -1;            // clk_dec edges since the release, -1 when not counting
  int      enable_wait_max = 0;
  int      enable_waits = 0;
  int      sweeps_done = 0;             // sweeps completed since the last release
  int      first_sweep_writes [3];      // pair words written in the first sweep, links 0, 2 and 5
  int      clear_sweep = -1;            // sweep and phase in which link 2 received a pair clear
  int      clear_phase = -1;
  logic    clear_wait_last = 1'b0;

  initial for (int i = 0; i < 3; i++) first_sweep_writes[i] = 0;

  always @(posedge rst_dec_n) begin
    enable_wait = 0;
    sweeps_done = 0;
    for (int i = 0; i < 3; i++) first_sweep_writes[i] = 0;
  end

  always @(negedge rst_dec_n) enable_wait = -1;

  always @(posedge clk_dec)
    if (rst_dec_n) begin
      if (enable_wait >= 0) begin
        if (dut.u_stats.enable) begin
          enable_waits++;
          if (enable_wait > enable_wait_max) enable_wait_max = enable_wait;
          enable_wait = -1;
        end else begin
          enable_wait++;
        end
      end
      if (sweeps_done == 0) begin
        if (dut.u_stats.g_link[0].u_link.counter_we && dut.u_stats.g_link[0].u_link.counter_addr[5])
          first_sweep_writes[0]++;
        if (dut.u_stats.g_link[2].u_link.counter_we && dut.u_stats.g_link[2].u_link.counter_addr[5])
          first_sweep_writes[1]++;
        if (dut.u_stats.g_link[5].u_link.counter_we && dut.u_stats.g_link[5].u_link.counter_addr[5])
          first_sweep_writes[2]++;
      end
      if (dut.u_stats.g_link[2].u_link.pair_clear_wait && !clear_wait_last) begin
        clear_sweep = sweeps_done;
        clear_phase = int'(dut.u_stats.g_link[2].u_link.phase);
      end
      clear_wait_last = dut.u_stats.g_link[2].u_link.pair_clear_wait;
      if (dut.u_stats.enable && dut.u_stats.g_link[0].u_link.phase == 6'd63) sweeps_done++;
    end

  function automatic int sweep_phase();
    return int'(dut.u_stats.g_link[0].u_link.phase);
  endfunction

  task automatic force_dec_reset();
    force dut.u_reset_ctrl.hold_dec = 1'b1;
    #1.0;
    release dut.u_reset_ctrl.hold_dec;
  endtask

  // an event pushed after this returns has its event cycle at that phase
  task automatic aim_script(input int phase);
    while (script_gap.size() != 0) @(posedge clk_dec);
    do begin
      @(posedge clk_dec);
      #1.0;
    end while (!dut.u_stats.enable || sweep_phase() != (phase - strobe_lead + 64) % 64);
  endtask

  task automatic calibrate_lead();
    int edges;
    script_drain();
    @(posedge clk_dec);
    #1.0;
    send_event(2, 32'h1111_1111, 24'd0, 8'h00);
    edges = 0;
    do begin
      @(posedge clk_dec);
      #1.0;
      edges++;
    end while (!dut.u_stats.event_q && edges < 100);
    strobe_lead = edges;
    check(edges < 100, "scripted event seen");
    #(2 * 1280.0);
  endtask

  function automatic int judged_word(input logic [3:0] code, input logic [2:0] port, input logic fill);
    return 8 * ((code == 4'd0 && !fill) ? 0 : 1) + int'(port);
  endfunction

  // Three events a slot apart with their event cycles at phase, so the
  // second completes update U1 and the third update U2. Outputs 0, 2 and 5
  // carry counting codes and the others code 1. The reset is forced offset cycles after the event
  // cycle of the third. With again set, a second reset comes at that phase
  // of the first sweep after the release, and with early set events follow
  // the release as soon as they can.
  task automatic kept_trial(input int phase, input int offset, input int again = -1,
                            input logic early = 1'b0);
    logic [31:0] code [3];
    logic [23:0] port [3];
    logic [7:0]  fill [3];
    for (int j = 0; j < 3; j++) begin
      code[j] = 32'h1111_1111;
      port[j] = random_ports();
      fill[j] = random_fills();
      code[j][0 +: 4]  = (j + phase) % 4 == 0 ? 4'd0 : (j + phase) % 4 == 1 ? 4'd4 : (j + phase) % 4 == 2 ? 4'd6 : 4'd7;
      code[j][8 +: 4]  = 4'd0;
      code[j][20 +: 4] = (j + offset) % 2 == 0 ? 4'd0 : 4'd4;
    end
    aim_script(phase);
    send_event(2, code[0], port[0], 8'h00);
    send_event(64, code[1], port[1], fill[0]);
    send_event(64, code[2], port[2], fill[1]);
    while (script_gap.size() != 0) @(posedge clk_dec);
    #1.0;
    check(dut.u_stats.event_q && sweep_phase() == phase,
          $sformatf("third event at phase %0d, %0d intended", sweep_phase(), phase));
    repeat (offset) @(posedge clk_dec);
    #6.0;
    check(sweep_phase() == (phase + offset) % 64, $sformatf("reset forced at phase %0d, %0d intended",
                                                            sweep_phase(), (phase + offset) % 64));
    force_dec_reset();
    if (again >= 0) begin
      wait (rst_dec_n);
      do begin
        @(posedge clk_dec);
        #1.0;
      end while (!dut.u_stats.enable || sweep_phase() != again);
      #5.0;
      force_dec_reset();
    end
    if (early) begin
      wait (!rst_dec_n);
      @(posedge rst_dec_n);
      send_event(2, code[1], port[1], 8'h00);
      send_event(64, code[2], port[2], fill[1]);
      send_event(64, 32'h5555_5555, 24'd0, fill[2]);
    end
    wait_running();
    script_drain();
    for (int l = 0; l < 8; l += (l == 0) ? 2 : 3) begin
      check_pair(l, judged_word(code[0][4*l +: 4], port[0][3*l +: 3], fill[0][l]),
                 $sformatf("phase %0d, reset %0d cycles later, U1", phase, offset));
      check_pair(l, judged_word(code[1][4*l +: 4], port[1][3*l +: 3], fill[1][l]),
                 $sformatf("phase %0d, reset %0d cycles later, U2", phase, offset));
    end
  endtask

  task automatic test_pair_kept();
    int dropped_before;
    $display("%t pair update kept through a clk_dec reset", $realtime);
    calibrate_lead();
    dropped_before = pair_dropped;
    // step 19 reads in phase 38 and writes in phase 39
    for (int offset = 0; offset < 64; offset += (offset < 3 || (offset >= 24 && offset < 29)) ? 1 : 20)
      kept_trial(12, offset);
    for (int offset = 0; offset < 4; offset++) kept_trial(38, offset);
    kept_trial(37, 1);
    kept_trial(37, 2);
    kept_trial(39, 0);
    kept_trial(39, 63);
    kept_trial(38, 1, 20);
    kept_trial(38, 1, 39);
    kept_trial(38, 1, 49);
    kept_trial(12, 27, 39);
    kept_trial(38, 1, -1, 1'b1);
    kept_trial(12, 5, -1, 1'b1);
    check(pair_dropped - dropped_before == 3 * 3, $sformatf("%0d updates dropped in the reset's own cycle",
                                                             pair_dropped - dropped_before));
    $display("%t   counter writes allowed %0d clk_dec cycles after the release at most (%0d releases)",
             $realtime, enable_wait_max, enable_waits);
    // writes are allowed 11 cycles after the release at the latest, so the
    // entry held back to step 24 is taken by cycle 60, and the first new
    // update loads at cycle 66 at the earliest
    check(enable_waits > 0 && enable_wait_max <= 11,
          $sformatf("counter writes allowed %0d cycles after the release", enable_wait_max));
    check_all_pairs("after the kept updates");
  endtask

  // A pair clear after the release zeroes a kept update. In the first round
  // the count is read before the clear, in the second the clear reaches the
  // statistics unit before step 19 of the first sweep, which writes the kept
  // update ahead of the zeroing sweep.
  task automatic test_pair_kept_clear();
    logic [31:0] code [3];
    logic [23:0] port [3];
    logic [7:0]  fill [3];
    realtime     start;
    realtime     request_delay;
    realtime     push_at;
    int          word;
    $display("%t pair clear after a kept update", $realtime);
    for (int j = 0; j < 3; j++) begin
      code[j] = 32'h1111_1111;
      port[j] = random_ports();
      fill[j] = 8'h00;
      code[j][8 +: 4] = (j == 1) ? 4'd6 : 4'd0;
    end
    aim_script(12);
    send_event(2, code[0], port[0], 8'h00);
    send_event(64, code[1], port[1], 8'h00);
    send_event(64, code[2], port[2], 8'h00);
    while (script_gap.size() != 0) @(posedge clk_dec);
    repeat (4) @(posedge clk_dec);
    #6.0;
    force_dec_reset();
    wait_running();
    word = judged_word(code[1][8 +: 4], port[1][6 +: 3], 1'b0);
    check_pair(2, word, "kept update before the pair clear");
    check(first_sweep_writes[1] == 1, $sformatf("first sweep wrote %0d pair words", first_sweep_writes[1]));
    reg_write(pair_clear_addr(2), 32'd0);
    expect_status(3'b000, "pair clear after the release");
    for (int w = 0; w < 16; w++) pair_expected[2][w] = '0;
    check_pairs(2, "after the pair clear");

    // the request delay of a clear, then the clear timed to reach the unit
    // about 20 clk_dec cycles after the release
    start = $realtime;
    reg_write(pair_clear_addr(2), 32'd0);
    request_delay = stats_req_time - start;
    expect_status(3'b000, "pair clear for the timing");
    script_drain();
    start   = $realtime;
    push_at = start + request_delay - 500.0 - (strobe_lead + 132) * 20.0;
    fork
      reg_write(pair_clear_addr(2), 32'd0);
      begin
        #(push_at - $realtime);
        @(posedge clk_dec);
        #1.0;
        send_event(2, code[0], port[0], 8'h00);
        send_event(64, code[1], port[1], 8'h00);
        send_event(64, code[2], port[2], 8'h00);
        while (script_gap.size() != 0) @(posedge clk_dec);
        repeat (3) @(posedge clk_dec);
        #6.0;
        force_dec_reset();
      end
    join
    expect_status(3'b000, "pair clear decided just after the release");
    wait_running();
    check(first_sweep_writes[1] == 1, $sformatf("first sweep wrote %0d pair words", first_sweep_writes[1]));
    check(clear_sweep == 0 && clear_phase < 38,
          $sformatf("pair clear reached link 2 in sweep %0d phase %0d", clear_sweep, clear_phase));
    for (int w = 0; w < 16; w++) pair_expected[2][w] = '0;
    check_pairs(2, "after the pair clear in the first sweep");
  endtask

  // A board reset while link units hold an update and an update in flight
  // clears both, so the first sweep after the release writes no pair word,
  // and every counter reads 0.
  // Note that the board clear sweep after the first one zeroes every pair
  // word, so a kept entry never shows in a read. The write counts of the
  // first sweep are the only evidence, and they are read once it has ended.
  task automatic test_pair_kept_board();
    logic [31:0] code;
    int          edges;
    $display("%t board reset with pair updates kept", $realtime);
    code = 32'h0000_0000;
    aim_script(38);
    for (int j = 0; j < 3; j++) send_event(j == 0 ? 2 : 64, code, random_ports(), 8'h00);
    while (script_gap.size() != 0) @(posedge clk_dec);
    @(posedge clk_dec);
    #6.0;
    check(sweep_phase() == 39, $sformatf("board reset at phase %0d", sweep_phase()));
    check(dut.u_stats.g_link[0].u_link.pair_pending && dut.u_stats.g_link[0].u_link.pair_flight
          && dut.u_stats.g_link[2].u_link.pair_pending && dut.u_stats.g_link[2].u_link.pair_flight
          && dut.u_stats.g_link[5].u_link.pair_pending && dut.u_stats.g_link[5].u_link.pair_flight,
          "links 0, 2 and 5 hold an update and one in flight at the board reset");
    board_reset_held();
    pll_lock  = 2'b11;
    lock_time = $realtime;
    wait_running();

    // end of the first sweep
    edges = 0;
    while (sweeps_done == 0 && edges < 200) begin
      @(posedge clk_dec);
      #1.0;
      edges++;
    end
    check(sweeps_done > 0, "first sweep after the board reset ended");
    $display("%t   first sweep ended %0d clk_dec cycles after the fabric was seen running", $realtime, edges);
    check(first_sweep_writes[0] == 0 && first_sweep_writes[1] == 0 && first_sweep_writes[2] == 0,
          $sformatf("first sweep after the board reset wrote %0d, %0d and %0d pair words",
                    first_sweep_writes[0], first_sweep_writes[1], first_sweep_writes[2]));
    #(3 * 1280.0);
    check_all_pairs("after the board reset with updates kept");
    for (int l = 0; l < 8; l += 3) check_counters(l, "after the board reset with updates kept");
  endtask

  // BOARD RESET
  task automatic test_pair_fill_all();
    $display("%t every pair counter given a count", $realtime);
    plan_all_words(32);
    plan_send(2);
    script_drain();
    for (int l = 0; l < 8; l++)
      for (int w = 0; w < 16; w++)
        check(pair_expected[l][w] != 0, $sformatf("%s holds a count", pair_name(l, w)));
    for (int l = 0; l < 8; l++) check_pair(l, 8 * (l % 2) + l, "before the board reset");
  endtask

  task automatic test_pair_board_reset();
    $display("%t pair counters after the board reset", $realtime);
    for (int l = 0; l < 8; l++)
      for (int w = 0; w < 16; w++) begin
        pair_expected[l][w] = '0;
      end
    check_all_pairs("after the board reset");
  endtask

  // BOARD CLEAR CUT SHORT
  // Every counter reads 0 until the board clear has run, although the RAM
  // still holds the old counts. A reference loss during the board clear
  // sweep makes the clear run again after the restart. A probe in link 0
  // tells whether the loss really came during that sweep.
  logic board_sweep_last = 1'b0;

  always @(posedge clk_dec) board_sweep_last = dut.u_stats.g_link[0].u_link.board_sweep;

  task automatic test_pair_board_clear();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     release_time;
    $display("%t counters read 0 until a board clear cut short has run again", $realtime);
    plan_all_words(32);
    plan_send(2);
    script_drain();
    check_pair(0, 0, "before the second board reset");

    // board reset with the PLLs unlocked, so the fabric stays held
    board_rst_n = 1'b0;
    pll_lock    = 2'b00;
    #200.0 board_rst_n = 1'b1;
    #300.0;
    check(!rst_dec_n, "clk_dec held after the board reset");
    check({dut.u_stats.g_link[0].u_link.u_counter_high.memory[32],
           dut.u_stats.g_link[0].u_link.u_counter_low.memory[32]} != 32'd0,
          "the RAM of link 0 still holds pair counts");
    for (int l = 0; l < 8; l++) begin
      expect_cleared(l);
      for (int w = 0; w < 16; w++) begin
        pair_expected[l][w] = '0;
      end
    end
    for (int l = 0; l < 8; l += 3) begin
      reg_read(pair_addr(l, 0, 0), data, status);
      check(status === 8'h82 && data === 32'd0,
            $sformatf("direct read of %s before the board clear gave %h %h", pair_name(l, 0), data, status));
    end
    reg_read(counter_addr(2, 15), data, status);
    check(status === 8'h82 && data === 32'd0,
          $sformatf("direct read of link 2 counter 15 before the board clear gave %h %h", data, status));

    pll_lock  = 2'b11;
    lock_time = $realtime;
    wait (rst_dec_n);
    release_time = $realtime;
    #1750.0;
    reference_stop(1'b0);
    wait (!rst_dec_n);
    check(board_sweep_last, $sformatf("reference loss %0.0f ns after the release came during the board clear sweep",
                                     $realtime - release_time));
    #600.0 pll_lock = 2'b00;
    reg_read(pair_addr(0, 0, 0), data, status);
    check(status === 8'h82 && data === 32'd0,
          $sformatf("direct read after the board clear was cut short gave %h %h", data, status));
    reference_return(2000.0);
    wait_running();
    #(3 * 1280.0);
    check_all_pairs("after the board clear ran again");
    check_counters(0, "after the board clear ran again");
    check_counters(2, "after the board clear ran again");
  endtask

  // OUTPUT CODE 9
  // Outputs in a test mode send nothing, so code 9 counts in no per-link
  // counter and no pair counter. It is judged by the next strobe like the
  // codes before it, and a decision held before it still counts. The
  // counters are read before and after and compared with the tallies of
  // the plan, apart from the scoreboard.
  task automatic test_out_code_nine();
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] link_before [8][4];
    logic [31:0] pair_before [8];
    int          tally [8][5];           // data, idle, fill, parity, pair
    int          nines_before;
    $display("%t output code 9 counts nowhere", $realtime);
    nines_before = 0;
    for (int l = 0; l < 8; l++) nines_before += pair_seen[l][9][0] + pair_seen[l][9][1];
    for (int l = 0; l < 8; l += 3) begin
      for (int k = 0; k < 4; k++) begin
        reg_read(counter_addr(l, 15 + k), data, status);
        link_before[l][k] = data;
      end
      pair_before[l] = 0;
      for (int w = 0; w < 16; w++) begin
        reg_read(pair_addr(l, w / 8, w % 8), data, status);
        pair_before[l] += data;
      end
      for (int t = 0; t < 5; t++) tally[l][t] = 0;
    end

    plan_clear();
    for (int j = 0; j < 30; j++) begin
      logic [31:0] code;
      logic [23:0] port;
      logic [7:0]  fill;
      for (int l = 0; l < 8; l++) begin
        case ((j + l) % 6)
          2:       code[4*l +: 4] = 4'd0;
          4:       code[4*l +: 4] = 4'((j % 3 == 0) ? 4 : (j % 3 == 1) ? 6 : 7);
          5:       code[4*l +: 4] = 4'((j % 2 == 0) ? 2 : 5);
          default: code[4*l +: 4] = 4'd9;
        endcase
        port[3*l +: 3] = 3'(j + l);
        fill[l]        = code[4*l +: 4] == 4'd0 && j % 4 == 0;
        if (l % 3 == 0) begin
          if (code[4*l +: 4] == 4'd0)                           tally[l][0]++;
          if (code[4*l +: 4] >= 4'd1 && code[4*l +: 4] <= 4'd8) tally[l][1]++;
          if (fill[l])                                          tally[l][2]++;
          if (code[4*l +: 4] == 4'd2)                           tally[l][3]++;
          if (code[4*l +: 4] == 4'd0 || code[4*l +: 4] == 4'd4 || code[4*l +: 4] == 4'd6
              || code[4*l +: 4] == 4'd7)                        tally[l][4]++;
        end
      end
      plan_decision(code, port, fill);
    end
    plan_send(2);
    script_drain();

    // the closing event of the plan carries code 5 on every output
    for (int l = 0; l < 8; l += 3) begin
      logic [31:0] pair_after;
      tally[l][1]++;
      for (int k = 0; k < 4; k++)
        expect_read(counter_addr(l, 15 + k), link_before[l][k] + 32'(tally[l][k]),
                    $sformatf("link %0d counter %0d after code 9 slots", l, 15 + k));
      pair_after = 0;
      for (int w = 0; w < 16; w++) begin
        reg_read(pair_addr(l, w / 8, w % 8), data, status);
        pair_after += data;
      end
      check(pair_after - pair_before[l] == 32'(tally[l][4]),
            $sformatf("output %0d pair counters rose by %0d, %0d counting decisions", l, pair_after - pair_before[l],
                      tally[l][4]));
    end
    begin
      int nines;
      nines = 0;
      for (int l = 0; l < 8; l++) nines += pair_seen[l][9][0] + pair_seen[l][9][1];
      check(nines - nines_before == 8 * 15, $sformatf("%0d code 9 decisions judged", nines - nines_before));
    end
    check_counters(1, "after code 9 slots");
    check_all_pairs("after code 9 slots");
  endtask

  // BOARD CLEAR PENDING AT A HOST READ
  // After a board reset a pair word reads 0 until the board clear sweep has
  // run, also when the read is served in a host step of the first sweep,
  // while the RAM still holds the old count. The read is timed from the
  // lock edge so that it reaches clk_dec once it runs, and a probe in link 0
  // tells that the read was served while the clear was pending.
  int board_clear_reads = 0;

  always @(posedge clk_dec)
    if (dut.u_stats.g_link[0].u_link.counter_fetch && dut.u_stats.g_link[0].u_link.board_clear)
      board_clear_reads++;

  // returns in the first clk_mgmt cycle after the board reset
  task automatic board_reset_held();
    board_rst_n = 1'b0;
    pll_lock    = 2'b00;
    #200.0 board_rst_n = 1'b1;
    @(posedge rst_board_mgmt_n);
    check(!rst_dec_n && !rst_sym_n, "fabric held after the board reset");
    for (int l = 0; l < 8; l++) begin
      expect_cleared(l);
      capture_total[l] = 0;
      capture_base[l]  = 0;
      for (int w = 0; w < 16; w++) begin
        pair_expected[l][w] = '0;
      end
    end
  endtask

  task automatic test_board_clear_read();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     release_delay;
    realtime     request_delay;
    realtime     start;
    int          served;
    $display("%t pair read served while the board clear is pending", $realtime);
    start = $realtime;
    qspi_read(pair_addr(0, 0, 3), data, status);
    request_delay = stats_req_time - start;

    // calibration, with a lane read whose CS_N falls in the first cycle
    // after the board reset. The port has not yet seen CS_N high out of
    // reset and ignores that transfer, so the read is served on its retry.
    board_reset_held();
    reg_read(window_addr(2, 1, 5), data, status);
    check(status === 8'h83 && data === ERROR_VALUE,
          $sformatf("lane read after the board reset, clk_sym held, gave %h %h", data, status));
    @(posedge clk_mgmt);
    lock_at = $realtime + 12.0 * SCLK_PERIOD;
    wait (lock_at < 0.0);
    wait_running();
    release_delay = dec_free_time - lock_time;
    expect_lane_read(2, 1, 5, "first lane read after the board reset");

    served = 0;
    for (int trial = 0; trial < 4; trial++) begin
      longint  offset;
      realtime lead;
      int      reads_before;
      board_reset_held();
      preset_pair(0, 0, 3, 32'hC0DE_0100 + 32'(trial));
      pair_expected[0][3] = '0;
      @(posedge clk_mgmt);
      lock_at = $realtime + 12.0 * SCLK_PERIOD + trial * 7.3;
      lead = lock_at + release_delay + (1 + 4 * trial) * MGMT_PERIOD - request_delay - $realtime;
      if (lead > 0.0) #(lead);
      reads_before = board_clear_reads;
      qspi_read(pair_addr(0, 0, 3), data, status);
      offset = stats_req_cycle + 1 - dec_free_cycle;
      served += board_clear_reads - reads_before;
      $display("%t   trial %0d, pair read decided %0d cycles after clk_dec left reset, %0d served with the clear pending",
               $realtime, trial, offset, board_clear_reads - reads_before);
      check(offset >= 0 && status === 8'h80 && data === 32'd0,
            $sformatf("pair read at offset %0d with the board clear pending gave %h %h", offset, data, status));
      wait_running();
    end
    check(served == 4, $sformatf("%0d of 4 pair reads served while the board clear was pending", served));
    #(3 * 1280.0);
    check_pairs(0, "after the board clear reads");
    check_counters(0, "after the board clear reads");
  endtask

  // CAPTURE RING ACROSS A BOARD RESET
  // A first board reset and 20 captures on link 2 leave capture s in entry
  // s for s from 4 to 15. A second board reset follows, then captures 0 to
  // 9, and a clk_dec reset cuts capture 10 at word 30. Every entry not
  // written since the second board reset must read its unwritten word 63,
  // and the host procedure must pass only for the captures made since.
  localparam int CUT_LINK    = 2;
  localparam int CUT_CAPTURE = 10;

  function automatic logic [31:0] meta_unwritten(input int entry);
    return {16'd0, 12'hFFF, ~4'(entry)};
  endfunction

  task automatic forget_captures();
    for (int l = 0; l < 8; l++)
      for (int e = 0; e < 16; e++) capture_done[l][e] = -1;
  endtask

  task automatic captures_until(input int link, input int count);
    traffic = 1'b1;
    wait (capture_total[link] >= count);
    traffic = 1'b0;
    #(4 * 1280.0);
  endtask

  task automatic board_reset_captures(input string what);
    logic [31:0] data;
    logic [7:0]  status;
    board_reset_held();
    forget_captures();
    reg_read(capture_count_addr(CUT_LINK), data, status);
    check(status === 8'h82 && data === 32'd0,
          $sformatf("%s: capture count read while clk_dec is held gave %h %h", what, data, status));
    for (int e = 0; e < 16; e++) begin
      reg_read(ring_addr(CUT_LINK, e, 63), data, status);
      check(status === 8'h82 && data === meta_unwritten(e),
            $sformatf("%s: word 63 of entry %0d read while clk_dec is held gave %h %h, expected %h", what, e,
                      data, status, meta_unwritten(e)));
    end
    pll_lock  = 2'b11;
    lock_time = $realtime;
    wait_running();
  endtask

  // steps 1 to 4 for every capture that step 1 can pick
  task automatic capture_procedure(input int link, input int cut, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    int          first_count;
    int          passed;
    reg_read(capture_count_addr(link), data, status);
    first_count = int'(data);
    check(status === 8'h80 && first_count == capture_total[link],
          $sformatf("%s: capture count %h, expected %0d", what, data, capture_total[link]));
    passed = 0;
    for (int back = 1; back <= 16; back++) begin
      int number;
      int entry;
      number = (first_count - back + 65536) % 65536;
      entry    = number % 16;
      reg_read(ring_addr(link, entry, 63), data, status);
      check(status === 8'h80, $sformatf("%s: word 63 of entry %0d status %h", what, entry, status));
      if (capture_done[link][entry] < 0)
        check(data === meta_unwritten(entry),
              $sformatf("%s: word 63 of entry %0d, not written since the board reset, read %h, expected %h",
                        what, entry, data, meta_unwritten(entry)));
      if (number == cut)
        check(data[15:0] != 16'(number),
              $sformatf("%s: cut capture %0d passed step 2 with word 63 %h", what, number, data));
      if (data[15:0] == 16'(number)) begin
        passed++;
        check(capture_done[link][entry] == number && data === capture_meta[link][entry],
              $sformatf("%s: capture %0d passed step 2 with word 63 %h but was not delivered since the board reset",
                        what, number, data));
        for (int word = 0; word < 63; word += 31)
          expect_read(ring_addr(link, entry, word), {capture_error[link][entry][word],
                      capture_raw[link][entry][word]},
                      $sformatf("%s: capture %0d word %0d", what, number, word));
        reg_read(capture_count_addr(link), data, status);
        check(status === 8'h80 && int'(data) <= number + 16,
              $sformatf("%s: capture %0d second count %h", what, number, data));
      end else begin
        check(capture_done[link][entry] != number,
              $sformatf("%s: capture %0d, delivered whole, failed step 2 with word 63 %h", what, number, data));
      end
    end
    check(passed == cut, $sformatf("%s: %0d captures passed the procedure, expected %0d", what, passed, cut));
  endtask

  task automatic test_capture_board_reset();
    logic [31:0] data;
    logic [7:0]  status;
    $display("%t capture cut by a clk_dec reset after a board reset", $realtime);
    board_reset_captures("first board reset");
    captures_until(CUT_LINK, 20);
    check_capture(CUT_LINK, 16, "before the second board reset");

    board_reset_captures("second board reset");
    for (int l = 0; l < 8; l++)
      for (int e = 0; e < 16; e += 5)
        expect_read(ring_addr(l, e, 63), meta_unwritten(e),
                    $sformatf("link %0d entry %0d word 63 after the second board reset", l, e));

    // clk_dec reset held for 1 us from word 30 of capture 10
    traffic = 1'b1;
    wait (capture_total[CUT_LINK] > CUT_CAPTURE);
    do begin
      @(posedge clk_dec);
      #1.0;
    end while (!(dut.u_stats.g_link[CUT_LINK].u_link.capturing
                 && dut.u_stats.g_link[CUT_LINK].u_link.capture_entry == 4'(CUT_CAPTURE)
                 && dut.u_stats.g_link[CUT_LINK].u_link.index_q == 6'd30));
    force dut.u_reset_ctrl.hold_dec = 1'b1;
    #50.0;
    check(!rst_dec_n && dut.u_stats.g_link[CUT_LINK].u_link.capture_count == 16'(CUT_CAPTURE + 1),
          "clk_dec reset during capture 10");
    #950.0;
    release dut.u_reset_ctrl.hold_dec;
    traffic = 1'b0;
    wait_running();
    #(4 * 1280.0);
    capture_procedure(CUT_LINK, CUT_CAPTURE, "capture cut after a board reset");

    // the ring fills again from the count kept through the clk_dec reset
    sync_captures();
    captures_until(CUT_LINK, CUT_CAPTURE + 20);
    check_capture(CUT_LINK, 16, "after the cut capture");
  endtask

  // BURST TRANSFERS
  task automatic fresh_words(input int count);
    for (int k = 0; k < count; k++) host_words[k] = $urandom;
    host_count = count;
  endtask

  // waits until neither the port nor the core stub has an access open
  task automatic bus_idle();
    do @(posedge clk_mgmt); while (dut.u_qspi.busy || core_wait >= 0);
    repeat (4) @(posedge clk_mgmt);
  endtask

  // the core requests logged from index first on must be count accesses
  // from address start up
  task automatic expect_log(input int first, input logic [23:0] start, input int count, input logic we,
                            input string what);
    string seen;
    logic  same;
    same = log_count == first + count;
    seen = "";
    for (int i = first; i < log_count; i++) begin
      seen = {seen, $sformatf(" %s%h", log_we[i % 65536] ? "w" : "r", log_addr[i % 65536])};
      if (i - first < count)
        same &= log_addr[i % 65536] === start + 24'(i - first) && log_we[i % 65536] === we;
    end
    check(same, $sformatf("%s: core accesses%s, expected %0d %s from %h", what, seen, count,
                          we ? "writes" : "reads", start));
  endtask

  // host_words 0 to count - 1 must be in the core from first on
  task automatic expect_written(input logic [23:0] first, input int count, input string what);
    logic same;
    same = 1'b1;
    for (int k = 0; k < count; k++) same &= memory_at(first + 24'(k)) === host_words[k];
    check(same, $sformatf("%s: %0d words from %h not all in the core", what, count, first));
  endtask

  // Words read from first on are the core's words up to good, then
  // 0xDEAD0BAD. Word zero_index reads 0 and word error_index 0xDEAD0BAD.
  task automatic expect_burst_read(input logic [23:0] first, input int count, input int good, input string what,
                                   input int zero_index = -1, input int error_index = -1);
    logic [31:0] wanted;
    logic        same;
    string       seen;
    same = host_count == count;
    seen = "";
    for (int k = 0; k < host_count; k++) begin
      if (k == zero_index)                     wanted = 32'h0;
      else if (k == error_index || k >= good)  wanted = ERROR_VALUE;
      else                                     wanted = memory_at(first + 24'(k));
      same &= host_words[k] === wanted;
      seen = {seen, $sformatf(" %h/%h", host_words[k], wanted)};
    end
    check(same, $sformatf("%s: burst read from %h gave, against the words expected,%s", what, first, seen));
  endtask

  // LAST_STATUS reads 8 once after a reset and 0 on the next read
  task automatic expect_reset_flag(input string what);
    logic [31:0] data;
    logic [7:0]  status;
    reg_read(REG_LAST_STATUS, data, status);
    check(status === 8'h80 && data === 32'h0000_0008,
          $sformatf("%s: first LAST_STATUS read %h %h, expected 00000008", what, data, status));
    reg_read(REG_LAST_STATUS, data, status);
    check(status === 8'h80 && data === 32'h0000_0000,
          $sformatf("%s: second LAST_STATUS read %h %h, expected 0", what, data, status));
    reset_unread = 1'b0;
  endtask

  task automatic test_burst_windows(input logic brief = 1'b0);
    logic [23:0] first [3];
    logic [31:0] below;
    logic [31:0] above;
    int          logged;
    int          count;
    $display("%t burst transfers into each window", $realtime);
    first[0] = 24'h100400;
    first[1] = 24'h108123;
    first[2] = 24'h20ABC0;
    for (int window = 0; window < (brief ? 1 : 2); window++) begin
      count  = 5 + window;
      below  = memory_at(first[window] - 24'd1);
      above  = memory_at(first[window] + 24'(count));
      logged = log_count;
      fresh_words(count);
      qspi_burst_write(first[window]);
      bus_idle();
      expect_log(logged, first[window], count, 1'b1, "burst write");
      expect_written(first[window], count, "burst write");
      check(memory_at(first[window] - 24'd1) === below && memory_at(first[window] + 24'(count)) === above,
            $sformatf("burst write from %h touched a word beside it", first[window]));
      expect_last_status(32'h0, "after a burst write");
    end
    for (int window = 0; window < (brief ? 1 : 3); window++) begin
      count  = 4 + window;
      logged = log_count;
      qspi_burst_read(first[window], count);
      bus_idle();
      expect_burst_read(first[window], count, count, "burst read");
      expect_log(logged, first[window], count + 2, 1'b0, "burst read fetching two words ahead");
      expect_last_status(32'h0, "after a burst read");
    end
  endtask

  task automatic test_burst_window_end(input logic brief = 1'b0);
    logic [23:0] last [3];
    int          logged;
    $display("%t burst transfers at the end of each window", $realtime);
    last[0] = SHADOW_LAST;
    last[1] = PACKED_LAST;
    last[2] = PAGE_LAST;
    for (int window = 0; window < (brief ? 1 : 3); window++) begin
      if (window != 2) begin
        fresh_words(2);
        logged = log_count;
        qspi_burst_write(last[window] - 24'd1);
        bus_idle();
        expect_log(logged, last[window] - 24'd1, 2, 1'b1, "burst write ending on the last word");
        expect_written(last[window] - 24'd1, 2, "burst write ending on the last word");
        expect_last_status(32'h0, "after a burst write ending on the last word");

        fresh_words(4);
        logged = log_count;
        qspi_burst_write(last[window] - 24'd1);
        bus_idle();
        expect_log(logged, last[window] - 24'd1, 2, 1'b1, "burst write past the end");
        expect_written(last[window] - 24'd1, 2, "burst write past the end");
        expect_last_status(burst_status(2'b01, 1'b1, 1'b0, last[window] + 24'd1), "after a burst write past the end");
      end

      logged = log_count;
      qspi_burst_read(last[window] - 24'd2, 3);
      bus_idle();
      expect_burst_read(last[window] - 24'd2, 3, 3, "burst read ending on the last word");
      expect_log(logged, last[window] - 24'd2, 3, 1'b0, "burst read ending on the last word");
      expect_last_status(32'h0, "after a burst read ending on the last word");

      logged = log_count;
      qspi_burst_read(last[window] - 24'd1, 4);
      bus_idle();
      expect_burst_read(last[window] - 24'd1, 4, 2, "burst read past the end");
      expect_log(logged, last[window] - 24'd1, 2, 1'b0, "burst read past the end");
      expect_last_status(burst_status(2'b01, 1'b1, 1'b0, last[window] + 24'd1), "after a burst read past the end");
    end
  endtask

  task automatic test_burst_outside();
    logic [23:0] write_starts [4];
    logic [23:0] read_starts [4];
    int          requests;
    logic [31:0] page_before;
    $display("%t burst transfers outside their windows", $realtime);
    write_starts[0] = REG_ALARM_MASK;
    write_starts[1] = PAGE_FIRST + 24'h10;
    write_starts[2] = PACKED_LAST + 24'd1;
    write_starts[3] = counter_addr(1, 3);
    read_starts[0]  = REG_ID;
    read_starts[1]  = counter_addr(1, 0);
    read_starts[2]  = PACKED_LAST + 24'd1;
    read_starts[3]  = PAGE_LAST + 24'd1;
    page_before = memory_at(PAGE_FIRST + 24'h10);
    reg_write(REG_ALARM_MASK, 32'h0000_0011);
    expect_status(3'b000, "ALARM_MASK set before the refused bursts");
    for (int i = 0; i < 4; i++) begin
      requests = port_requests;
      fresh_words(2);
      qspi_burst_write(write_starts[i]);
      bus_idle();
      check(port_requests == requests, $sformatf("burst write to %h made %0d accesses", write_starts[i],
                                                 port_requests - requests));
      expect_last_status(burst_status(2'b01, 1'b1, 1'b0, write_starts[i]),
                         $sformatf("after a burst write to %h", write_starts[i]));
    end
    expect_read(REG_ALARM_MASK, 32'h0000_0011, "ALARM_MASK after a refused burst write");
    expect_read(PAGE_FIRST + 24'h10, page_before, "page word after a refused burst write");
    for (int i = 0; i < 4; i++) begin
      requests = port_requests;
      qspi_burst_read(read_starts[i], 2);
      bus_idle();
      check(port_requests == requests, $sformatf("burst read of %h made %0d accesses", read_starts[i],
                                                 port_requests - requests));
      expect_burst_read(read_starts[i], 2, 0, "burst read outside the windows");
      expect_last_status(burst_status(2'b01, 1'b1, 1'b0, read_starts[i]),
                         $sformatf("after a burst read of %h", read_starts[i]));
    end
    reg_write(REG_ALARM_MASK, 32'h0);
    expect_status(3'b000, "ALARM_MASK cleared after the refused bursts");
  endtask

  task automatic test_burst_cut();
    logic [31:0] cut_before;
    int          logged;
    $display("%t burst writes cut short", $realtime);
    fresh_words(3);
    cut_before = memory_at(24'h100603);
    logged     = log_count;
    qspi_burst_write(24'h100600, 5);
    bus_idle();
    expect_log(logged, 24'h100600, 3, 1'b1, "burst write with a word cut after 5 nibbles");
    expect_written(24'h100600, 3, "burst write with a word cut after 5 nibbles");
    check(memory_at(24'h100603) === cut_before, "word cut after 5 nibbles was written");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, 24'h100603), "after a word cut after 5 nibbles");

    fresh_words(1);
    logged = log_count;
    qspi_burst_write(24'h108600, 7);
    bus_idle();
    expect_log(logged, 24'h108600, 1, 1'b1, "burst write with a word cut after 7 nibbles");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, 24'h108601), "after a word cut after 7 nibbles");

    fresh_words(0);
    logged = log_count;
    qspi_burst_write(24'h100610, 1);
    bus_idle();
    expect_log(logged, 24'h100610, 0, 1'b1, "burst write of one nibble");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, 24'h100610), "after a burst write of one nibble");
  endtask

  // The slow word answers after 100 cycles, 4 us, while the next word
  // arrives 2.67 us after it.
  task automatic test_burst_busy();
    logic [31:0] dropped_before;
    int          logged;
    $display("%t burst write words dropped while the bus is busy", $realtime);
    slow_delay     = 100;
    slow_address   = 24'h100700;
    dropped_before = memory_at(24'h100701);
    fresh_words(2);
    logged = log_count;
    qspi_burst_write(24'h100700);
    bus_idle();
    expect_log(logged, 24'h100700, 1, 1'b1, "burst write behind a slow word");
    check(memory_at(24'h100700) === host_words[0] && memory_at(24'h100701) === dropped_before,
          "slow word written and the word behind it dropped");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, 24'h100701) | 32'h4, "after a dropped last word");

    slow_address = 24'h108710;
    fresh_words(4);
    logged = log_count;
    qspi_burst_write(24'h108710);
    bus_idle();
    check(log_count == logged + 3 && log_addr[logged % 65536] === 24'h108710
          && log_addr[(logged + 1) % 65536] === 24'h108712 && log_addr[(logged + 2) % 65536] === 24'h108713,
          $sformatf("burst write with word 1 dropped made %0d accesses", log_count - logged));
    check(memory_at(24'h108712) === host_words[2] && memory_at(24'h108713) === host_words[3],
          "words after the dropped one written");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, 24'h108711), "after words accepted behind a dropped one");
    slow_address = 24'hFFFFFF;
    slow_delay   = 3;
  endtask

  // Word 1 answers after 80 cycles, 3.2 us, but is latched 2.67 us after
  // its fetch starts.
  task automatic test_burst_not_ready();
    logic [23:0] first;
    logic [31:0] data;
    logic [7:0]  status;
    int          logged;
    $display("%t burst read words not ready or refused", $realtime);
    first        = PAGE_FIRST + 24'hC000;
    slow_delay   = 80;
    slow_address = first + 24'd1;
    logged       = log_count;
    qspi_burst_read(first, 4);
    bus_idle();
    expect_burst_read(first, 4, 4, "burst read with a word not ready", 1);
    expect_log(logged, first, 6, 1'b0, "burst read with a word not ready");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, first + 24'd1), "after a word not ready");

    // The late word answers after 150 cycles, 6 us, once CS_N has risen,
    // and is the last access, so a kept result would serve the next read.
    slow_delay = 150;
    logged     = log_count;
    qspi_burst_read(first, 2);
    bus_idle();
    expect_burst_read(first, 2, 2, "burst read ending on a word not ready", 1);
    expect_log(logged, first, 2, 1'b0, "burst read ending on a word not ready");
    expect_last_status(burst_status(2'b00, 1'b0, 1'b1, first + 24'd1), "after a burst ending on a word not ready");
    logged = log_count;
    reg_read(first + 24'd1, data, status);
    check(log_count > logged && log_addr[logged % 65536] === first + 24'd1 && data === memory_at(first + 24'd1),
          $sformatf("late result of a burst word: read gave %h %h after %0d accesses", data, status,
                    log_count - logged));
    slow_address = 24'hFFFFFF;
    slow_delay   = 3;
    expect_status(3'b000, "after the read of the late word");

    refused_address = first + 24'd2;
    qspi_burst_read(first, 4);
    bus_idle();
    expect_burst_read(first, 4, 4, "burst read with a word refused by the core", -1, 2);
    expect_last_status(burst_status(2'b00, 1'b1, 1'b0, first + 24'd2), "after a refused word and a good one");

    qspi_burst_read(first, 3);
    bus_idle();
    expect_burst_read(first, 3, 2, "burst read ending on a refused word");
    expect_last_status(burst_status(2'b01, 1'b1, 1'b0, first + 24'd2), "after a burst ending on a refused word");

    logged = log_count;
    qspi_burst_read(first, 2);
    bus_idle();
    expect_burst_read(first, 2, 2, "burst read stopping before a refused word");
    expect_log(logged, first, 4, 1'b0, "refused word fetched ahead");
    expect_last_status(32'h0, "refused word fetched but never taken");
    refused_address = 24'hFFFFFF;
  endtask

  task automatic test_burst_kept();
    logic [31:0] data;
    logic [7:0]  status;
    logic [23:0] first;
    int          logged;
    string       burst_name;
    $display("%t kept read results and bursts", $realtime);
    // a retry takes the kept result without an access
    core_delay = 100;
    qspi_read(REG_FLIP, data, status);
    check(status === 8'h00, "slow FLIP read not ready");
    bus_idle();
    logged = log_count;
    qspi_read(REG_FLIP, data, status);
    check(status === 8'h80 && data === core_memory[REG_FLIP[7:0]] && log_count == logged,
          $sformatf("retry without a burst between gave %h %h after %0d accesses", data, status,
                    log_count - logged));

    // A burst between drops it, even one that makes no access, a burst
    // write of a word cut short or a burst read outside the windows.
    for (int kind = 0; kind < 2; kind++) begin
      core_delay = 100;
      qspi_read(REG_ID, data, status);
      qspi_read(REG_FLIP, data, status);
      check(status === 8'h00, "slow FLIP read before a burst not ready");
      bus_idle();
      fresh_words(0);
      if (kind == 0) begin
        burst_name = "burst write";
        qspi_burst_write(24'h100900, 3);
      end else begin
        burst_name = "burst read";
        qspi_burst_read(REG_ID, 1);
      end
      bus_idle();
      core_delay = 100;
      logged     = log_count;
      qspi_read(REG_FLIP, data, status);
      check(status === 8'h00 && log_count == logged + 1 && log_addr[logged % 65536] === REG_FLIP,
            $sformatf("kept result after a %s: read gave %h %h after %0d accesses",
                      burst_name, data, status, log_count - logged));
      bus_idle();
    end
    core_delay = 3;
    expect_last_status(burst_status(2'b00, 1'b1, 1'b1, 24'h100900), "after the kept results");

    // a burst fetch finishing after CS_N rose is not kept
    first = PAGE_FIRST + 24'hA00;
    qspi_burst_read(first, 1);
    bus_idle();
    logged = log_count;
    expect_read(first + 24'd2, memory_at(first + 24'd2), "word fetched ahead by a burst");
    check(log_count == logged + 1 && log_addr[logged % 65536] === first + 24'd2,
          $sformatf("word fetched ahead by a burst was kept, %0d accesses", log_count - logged));
    expect_status(3'b000, "after a word fetched ahead");

    // a single read joins a burst fetch in flight and reports its outcome
    first           = PAGE_FIRST + 24'hB00;
    slow_address    = first + 24'd2;
    slow_delay      = 100;
    refused_address = first + 24'd2;
    qspi_burst_read(first, 1);
    logged = log_count;
    qspi_read(first + 24'd2, data, status);
    check(status === 8'h81 && data === ERROR_VALUE && log_count == logged,
          $sformatf("read joining a burst fetch gave %h %h after %0d accesses", data, status, log_count - logged));
    expect_status(3'b001, "after a read that joined a refused burst fetch");
    slow_address    = 24'hFFFFFF;
    slow_delay      = 3;
    refused_address = 24'hFFFFFF;
  endtask

  task automatic test_burst_sym_reset();
    logic [23:0] first;
    int          logged;
    $display("%t burst transfers while clk_sym is in reset", $realtime);
    reg_write(REG_DOMAIN_RST, 32'h0000_0004);
    wait (sym_in_reset);
    expect_status(3'b000, "clk_sym held");

    first  = 24'h100A00;
    fresh_words(3);
    logged = log_count;
    qspi_burst_write(first);
    bus_idle();
    expect_log(logged, first, 3, 1'b1, "burst write during a clk_sym reset");
    expect_last_status(burst_status(2'b11, 1'b1, 1'b0, first), "after a burst write during a clk_sym reset");

    qspi_burst_read(first, 2);
    bus_idle();
    expect_burst_read(first, 2, 0, "shadow burst read during a clk_sym reset");
    expect_last_status(burst_status(2'b11, 1'b1, 1'b0, first), "after a shadow burst read during a clk_sym reset");

    first = PAGE_FIRST + 24'h8A00;
    qspi_burst_read(first, 3);
    bus_idle();
    expect_burst_read(first, 3, 3, "page burst read during a clk_sym reset");
    expect_last_status(32'h0, "after a page burst read during a clk_sym reset");

    reg_write(REG_DOMAIN_RST, 32'h0);
    wait_running();
  endtask

  task automatic test_copy_registers();
    int logged;
    $display("%t copy registers routed to the core", $realtime);
    logged = log_count;
    expect_read(REG_COPY_STATUS, core_memory[REG_COPY_STATUS[7:0]], "COPY_STATUS read from the core");
    expect_log(logged, REG_COPY_STATUS, 1, 1'b0, "COPY_STATUS read");
    logged = log_count;
    expect_read(REG_COPY_FIRST, core_memory[REG_COPY_FIRST[7:0]], "COPY_FIRST read from the core");
    expect_log(logged, REG_COPY_FIRST, 1, 1'b0, "COPY_FIRST read");
    logged = log_count;
    reg_write(REG_COPY_STATUS, 32'h0000_0001);
    expect_log(logged, REG_COPY_STATUS, 1, 1'b1, "COPY_STATUS write");
    expect_status(3'b000, "after a COPY_STATUS write taken by the stub");
  endtask

  task automatic test_bursts();
    test_copy_registers();
    test_burst_windows();
    test_burst_window_end();
    test_burst_outside();
    test_burst_cut();
    test_burst_busy();
    test_burst_not_ready();
    test_burst_kept();
    test_burst_sym_reset();
  endtask

  // A board reset during word 3 of a burst write: words 0 to 2 are
  // written, the rest is ignored until CS_N rises.
  task automatic test_burst_board_reset();
    logic [3:0]  ignored;
    logic [31:0] bits;
    int          logged;
    $display("%t board reset during a burst write", $realtime);
    fresh_words(1);
    qspi_burst_write(24'h100B00, 3);
    bus_idle();
    fresh_words(6);
    logged    = log_count;
    host_cs_n = 1'b0;
    host_oe   = 1'b1;
    bits      = {CMD_BURST_WRITE, 24'h100B10};
    for (int k = 0; k < 8; k++) sclk_cycle(1'b1, bits[31 - 4*k -: 4], ignored);
    for (int w = 0; w < 6; w++) begin
      bits = host_words[w];
      for (int k = 0; k < 8; k++) begin
        if (w == 3 && k == 2) board_rst_n = 1'b0;
        if (w == 4 && k == 2) board_rst_n = 1'b1;
        sclk_cycle(1'b1, bits[31 - 4*k -: 4], ignored);
      end
    end
    qspi_deselect();
    expect_log(logged, 24'h100B10, 3, 1'b1, "burst write across a board reset");
    wait_running();
    expect_reset_flag("after a board reset during a burst write");
  endtask

  initial begin
    for (int l = 0; l < 8; l++) rx_status[16*l +: 16] = 16'($urandom) | ((l % 3 == 0) ? 16'h0001 : 16'h0000);
    live           = 8'hA5;
    timer_acquired = 1'b1;
    armed          = 1'b1;
    rx_test        = 8'h5A;
    tx_mode        = 16'h9E27;

    test_power_up();
    test_registers();
    if ($test$plusargs("short")) begin
      test_burst_windows(1'b1);
      test_burst_window_end(1'b1);
      test_lane_brief();
    end else begin
      test_bursts();
      test_lane_registers();
      test_lane_window();
    end
    test_alarms();
    clear_all_counters();
    if ($test$plusargs("short")) begin
      // four-state run: a little traffic and a clk_dec reset
      test_counters(6, "short traffic", 1'b1);
      check_pairs(0, "short traffic");
      reg_write(REG_DOMAIN_RST, 32'h0000_0008);
      #1000.0;
      begin
        logic [31:0] data;
        logic [7:0]  status;
        reg_read(counter_addr(0, 0), data, status);
        check(status === 8'h82 && data === 32'(expected[0][0]), $sformatf("direct read gave %h %h", data, status));
        for (int w = 0; w < 16; w += 5) begin
          reg_read(pair_addr(0, w / 8, w % 8), data, status);
          check(status === 8'h82 && data === pair_expected[0][w],
                $sformatf("direct read of %s gave %h %h", pair_name(0, w), data, status));
        end
      end
      reg_write(REG_DOMAIN_RST, 32'h0);
      wait_running();
      expect_read(counter_addr(0, 0), 32'(expected[0][0]), "read after the clk_dec reset");
      test_soft_reset();
      finish_test();
    end
    test_pair_window();
    test_counters(40, "first traffic");
    test_pair_codes();
    test_out_code_nine();
    test_clear();
    test_pair_clear();
    test_pair_phases();
    test_boundary();
    test_pair_boundary();
    test_pair_gaps();
    test_pair_dec_reset();
    test_pair_kept();
    test_pair_kept_clear();
    test_domain_resets();
    check_all_pairs("after the domain resets in traffic");
    test_reference_outage(1'b0);
    test_reference_outage(1'b1);
    clear_all_counters();
    sync_captures();
    test_counters(20, "traffic after the resets");
    check_all_pairs("after the reference outages");
    test_first_cycle();
    test_metadata_first_cycle();
    test_lane_first_cycle();
    test_reset_in_flight();
    test_lane_reset_in_flight();
    test_soft_reset();
    test_pair_fill_all();
    test_board_reset();
    test_pair_board_reset();
    test_pair_board_clear();
    test_pair_kept_board();
    test_board_clear_read();
    test_capture_board_reset();
    test_burst_board_reset();
    finish_test();
  end

  task automatic finish_test();
    $display("%0d checks, %0d read retries", checks, read_retries);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  endtask

  initial begin
    #50ms;
    $display("TEST FAILED: timeout");
    $finish;
  end
