  // TEST SEQUENCE
  // cycle of the first clk_mgmt cycle that sees clk_dec out of reset, and
  // of the cycle in which the statistics unit receives a request
  longint  mgmt_cycle = 0;
  longint  dec_free_cycle = -1;
  longint  stats_req_cycle = -1;
  realtime dec_free_time = 0.0;
  realtime stats_req_time = 0.0;
  logic    dec_in_reset_last = 1'b1;

  always @(posedge clk_mgmt) begin
    mgmt_cycle++;
    if (dec_in_reset_last && !dut.dec_in_reset) begin
      dec_free_cycle = mgmt_cycle;
      dec_free_time  = $realtime;
    end
    if (dut.stats_req) begin
      stats_req_cycle = mgmt_cycle;
      stats_req_time  = $realtime;
    end
    dec_in_reset_last = dut.dec_in_reset;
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
    expect_read(REG_VERSION, 32'h0001_0000, "VERSION");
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
      expect_read(REG_LINK_BASE + 24'(l), {15'd0, live[l], rx_status[16*l +: 16]},
                  $sformatf("LINK_STATUS %0d", l));

    reg_write(REG_ALARM_MASK, 32'h0000_002A);
    expect_read(REG_ALARM_MASK, 32'h0000_002A, "ALARM_MASK read back");
    expect_status(3'b000, "after a good write");

    reg_write(REG_ID, 32'h1234_5678);
    expect_status(3'b001, "write to ID");
    expect_read(REG_ID, ID_VALUE, "ID unchanged by a write");

    qspi_read(24'h000006, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, $sformatf("unmapped 0x06 gives %h %h", data, status));
    qspi_read(24'h500000, data, status);
    check(status === 8'h81 && data === ERROR_VALUE, "window 5 is unmapped");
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
      expect_read(REG_LINK_BASE + 24'd4, {15'd0, live[4], rx_status[64 +: 16]}, "LINK_STATUS after");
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
    if (stop_fabric) $display("%t reference outage, PLL outputs stop", $realtime);
    else             $display("%t reference outage, PLL outputs keep running", $realtime);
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

    reference_return(2000.0);
    // a read during the lock hold
    expect_read(REG_ID, ID_VALUE, "ID during the lock hold");
    wait_running();
    check_restart(stop_fabric ? "restart after stopped clocks" : "restart after reference loss");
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

  task automatic test_soft_reset();
    int seen [6];
    $display("%t soft reset", $realtime);
    reg_write(REG_ALARM_MASK, 32'h0000_0001);
    @(posedge clk_sym) cal_parity_error <= 1'b1;
    @(posedge clk_sym) cal_parity_error <= 1'b0;
    #400.0;
    for (int i = 0; i < 6; i++) seen[i] = resets_seen[i];

    // soft reset with the left link held, CS_N stays low and the host goes
    // on with a write across the reset, which must be ignored
    qspi_write(REG_DOMAIN_RST, 32'h0000_0011, 0, 1'b0);
    wait (!rst_mgmt_n);
    qspi_write(REG_ALARM_MASK, 32'h0000_003F, 0, 1'b1);
    check(resets_seen[4] == seen[4] + 1, "one management reset");
    expect_read(REG_DOMAIN_RST, 32'h0000_0001, "domain holds kept through the soft reset");
    expect_read(REG_ALARM, 32'h0, "alarms cleared by the soft reset");
    expect_read(REG_ALARM_MASK, 32'h0, "mask cleared, write across the soft reset ignored");
    expect_status(3'b000, "LAST_STATUS cleared by the soft reset");
    check(resets_seen[2] == seen[2] && resets_seen[3] == seen[3] && resets_seen[0] == seen[0],
          "soft reset leaves sym, dec and the right links alone");
    check(!rst_link_n[1], "left link still held");

    // a transfer whose CS_N falls in the first cycle after the soft reset
    qspi_write(REG_DOMAIN_RST, 32'h0000_0010, 0, 1'b0);
    wait (!rst_mgmt_n);
    host_cs_n = 1'b1;
    host_oe   = 1'b0;
    @(posedge rst_mgmt_n);
    qspi_write(REG_ALARM_MASK, 32'h0000_0015);
    expect_read(REG_ALARM_MASK, 32'h0000_0015, "write starting as the soft reset ends");
    reg_write(REG_ALARM_MASK, 32'h0);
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
  endtask

  initial begin
    for (int l = 0; l < 8; l++) rx_status[16*l +: 16] = 16'($urandom) | ((l % 3 == 0) ? 16'h0001 : 16'h0000);
    live           = 8'hA5;
    timer_acquired = 1'b1;
    armed          = 1'b1;

    test_power_up();
    test_registers();
    test_alarms();
    clear_all_counters();
    if ($test$plusargs("short")) begin
      // four-state run: a little traffic and a clk_dec reset
      test_counters(6, "short traffic", 1'b1);
      reg_write(REG_DOMAIN_RST, 32'h0000_0008);
      #1000.0;
      begin
        logic [31:0] data;
        logic [7:0]  status;
        reg_read(counter_addr(0, 0), data, status);
        check(status === 8'h82 && data === 32'(expected[0][0]), $sformatf("direct read gave %h %h", data, status));
      end
      reg_write(REG_DOMAIN_RST, 32'h0);
      wait_running();
      expect_read(counter_addr(0, 0), 32'(expected[0][0]), "read after the clk_dec reset");
      test_soft_reset();
      finish_test();
    end
    test_counters(40, "first traffic");
    test_clear();
    test_boundary();
    test_domain_resets();
    test_reference_outage(1'b0);
    test_reference_outage(1'b1);
    clear_all_counters();
    sync_captures();
    test_counters(20, "traffic after the resets");
    test_first_cycle();
    test_metadata_first_cycle();
    test_reset_in_flight();
    test_soft_reset();
    test_board_reset();
    finish_test();
  end

  task automatic finish_test();
    $display("%0d checks, %0d read retries", checks, read_retries);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  endtask

  initial begin
    #40ms;
    $display("TEST FAILED: timeout");
    $finish;
  end
