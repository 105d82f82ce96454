// Self-checking top-level testbench: bit-level links in, every output cell checked against the model.
`timescale 1ns / 1ps
module tb_top;

  parameter int SLOT_BITS     = 5;
  parameter int TRAIN_SYMBOLS = 32;
  parameter int TAP_STEP      = 8;
  parameter int LOCK_HOLD     = 64;
  parameter int MAX_CELLS     = 4096;   // stimulus cells per link
  parameter int MAX_EXPECT    = 2048;   // output indices
  parameter int MAX_CHECKS    = 16;     // quiet checks and loss checks of each kind
  parameter int MAX_WINDOWS   = 64;     // line windows
  parameter int MAX_PRELOAD   = 2;      // calendar pages loaded without QSPI
  parameter int MAX_PIN_CHECKS = 64;    // pin checks and tap watches of each kind
  parameter int MAX_LANE_CHECKS = 256;
  parameter int MAX_BURST_WORDS = 131072;  // burst data and expected burst read words
  parameter int MAX_DELAY_CHANGES = 16;
  parameter int MAX_WANDER_POINTS = 28;

  localparam real SLOT_NS       = 1280.0;
  localparam real UI_NS         = 2.0;
  localparam real SCLK_HALF_NS  = 167.0;
  localparam real CS_GAP_NS     = 250.0;
  localparam int  LANE_CODES    = MAX_CELLS * 64;
  localparam int  EXPECT_WORDS  = MAX_EXPECT * 8 * 64;
  localparam int  MAX_FAIL_LINES = 40;

  localparam int OP_WRITE = 1, OP_READ = 2, OP_POLL = 3, OP_DEADLINE = 4, OP_WRITE_CHECKED = 5, OP_END = 6,
                 OP_SHOW = 7, OP_WAIT_UNTIL = 8, OP_READ_ANY = 9, OP_WRITE_RETRY = 10, OP_TIMER = 11,
                 OP_READ_REFUSED = 12, OP_COUNTER = 13, OP_CAPTURE = 14, OP_READ_AFTER = 15, OP_ONCE = 16,
                 OP_AIM = 20, OP_LANE_POLL = 21, OP_LANE_COUNTS = 22, OP_KEEP = 23, OP_SAME = 24,
                 OP_FIELDS = 25, OP_DWELL = 26, OP_TAP_WORD = 27, OP_EYE_MARGIN = 28,
                 OP_PRELOAD = 17, OP_BOARD_RESET = 18;
  localparam int OP_BURST_WRITE = 40, OP_BURST_READ = 41, OP_COPY = 42, OP_UPSET = 43, OP_MARK = 44,
                 OP_RESET_AT = 45, OP_AIM_RELEASE = 46, OP_AIMED_WRITE = 47;
  localparam int OP_CAPTURE_STEPS = 50;
  localparam int MODE_EXACT = 1, MODE_PRE = 2, MODE_CHOICE = 3, MODE_CHOICE_FILL = 4;
  localparam int WINDOW_UNSYNC = 1, WINDOW_LINE = 2, WINDOW_RESTART = 4, WINDOW_REACQUIRE = 8, WINDOW_TEST = 16,
                 WINDOW_NO_CELL = 32, WINDOW_IGNORE = 64, WINDOW_REFERENCE = 128;
  localparam int SOURCE_CELLS = 0, SOURCE_PRBS = 1, SOURCE_SLIP = 2, SOURCE_CABLE = 3;
  localparam int PIN_PRBS = 1, PIN_ECHO = 2;
  localparam int LAND_STOP = 1, LAND_RESET = 2, LAND_REFERENCE = 3, LAND_ARM = 4, LAND_CLEAR = 5;
  localparam logic [23:0] REG_LAST_STATUS = 24'h000007;
  localparam logic [23:0] REG_TIMER       = 24'h000011;
  localparam logic [23:0] REG_FLIP        = 24'h000010;
  localparam logic [23:0] REG_COPY_STATUS = 24'h000012;
  localparam logic [23:0] REG_LINK_BASE   = 24'h000020;
  localparam logic [31:0] ERROR_VALUE     = 32'hDEAD_0BAD;
  localparam logic [11:0] SOURCE_LINK0    = 12'h5A0;

  // SCENARIO FILES
  string       scenario_dir;
  int          plant;
  logic [31:0] config_words [40];
  logic [31:0] pair_words [65 + 4 * MAX_DELAY_CHANGES];   // 16 pairs, then the delay change records
  logic [15:0] expected [EXPECT_WORDS];
  logic [31:0] modes [MAX_EXPECT * 8];
  logic [15:0] alternates [MAX_EXPECT * 64];
  logic [31:0] view_words [MAX_EXPECT * 8];     // disturbance in 31:24, views of the expected cell in 23:0
  logic [23:0] alternate_views [MAX_EXPECT];
  logic [11:0] decode_table [2048];
  logic [31:0] host_words [65536];
  logic [31:0] window_words [MAX_WINDOWS * 4];
  logic [31:0] quiet_words [MAX_CHECKS * 3];
  logic [31:0] loss_words [MAX_CHECKS * 4];
  logic [7:0]  epoch_list [16];
  logic [31:0] ref_words [MAX_CHECKS * 2];
  logic [31:0] alarm_words [MAX_CHECKS * 16 * 5];
  logic [31:0] aim_words [MAX_CHECKS * 4];
  logic [31:0] capture_words [MAX_CHECKS * 128];
  logic [15:0] preload_words [1 + MAX_PRELOAD * 32768];
  logic [31:0] source_words [16 * 32];
  logic [31:0] pin_words [MAX_PIN_CHECKS * 12];
  logic [31:0] lane_words [MAX_LANE_CHECKS * 12];
  logic [31:0] field_words [MAX_PIN_CHECKS * 16];
  logic [31:0] watch_words [MAX_PIN_CHECKS * 5];
  logic [31:0] eye_words [8];
  logic [31:0] wander_words [1 + 3 * MAX_WANDER_POINTS];   // link, time in ns, offset in ps
  logic [31:0] burst_words [MAX_BURST_WORDS];
  bit          loaded = 1'b0;
  int          planted_cell;
  int          delay_changes;

  int  stream_cells;
  int  expect_count;
  int  first_exact;
  int  check_last;
  real stream_start;
  real delay_min;
  real delay_max;
  int  unsync_base;
  int  unsync_count;
  real latency_tolerance;
  real drift_amplitude;
  real end_time;
  bit  reference_known;
  real reference_delay;
  int  ref_outages;
  int  window_count;
  int  quiet_count;
  int  loss_count;
  real latency_low;
  real latency_high;
  bit  phase_stated;
  real stated_phase;
  real restart_tolerance;
  int  epoch_count;
  real board_release;
  int  alarm_count;
  int  aim_count;
  int  lane_count;
  bit  links_idle;
  real host_end;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_dir)) begin
      $display("FAIL: no +scenario=<folder>");
      $finish;
    end
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    $readmemh({scenario_dir, "/config.hex"}, config_words);
    $readmemh({scenario_dir, "/pairs.hex"}, pair_words);
    delay_changes = $isunknown(pair_words[64]) ? 0 : pair_words[64];
    if (delay_changes > MAX_DELAY_CHANGES) begin
      $display("FAIL: %0d delay changes, the bench holds %0d", delay_changes, MAX_DELAY_CHANGES);
      $finish;
    end
    $readmemh({scenario_dir, "/expect.hex"}, expected);
    $readmemh({scenario_dir, "/mode.hex"}, modes);
    $readmemh({scenario_dir, "/alternate.hex"}, alternates);
    $readmemh({scenario_dir, "/views.hex"}, view_words);
    $readmemh({scenario_dir, "/altviews.hex"}, alternate_views);
    $readmemh({scenario_dir, "/dec8b10b.hex"}, decode_table);
    $readmemh({scenario_dir, "/host.hex"}, host_words);
    $readmemh({scenario_dir, "/windows.hex"}, window_words);
    $readmemh({scenario_dir, "/quiet.hex"}, quiet_words);
    $readmemh({scenario_dir, "/loss.hex"}, loss_words);
    $readmemh({scenario_dir, "/epochs.hex"}, epoch_list);
    $readmemh({scenario_dir, "/refstops.hex"}, ref_words);
    $readmemh({scenario_dir, "/preload.hex"}, preload_words);
    if (preload_words[0] > MAX_PRELOAD) begin
      $display("FAIL: %0d calendar pages to load directly, the build holds %0d", preload_words[0], MAX_PRELOAD);
      $finish;
    end
    $readmemh({scenario_dir, "/alarms.hex"}, alarm_words);
    $readmemh({scenario_dir, "/aims.hex"}, aim_words);
    $readmemh({scenario_dir, "/capture.hex"}, capture_words);
    $readmemh({scenario_dir, "/sources.hex"}, source_words);
    $readmemh({scenario_dir, "/pins.hex"}, pin_words);
    $readmemh({scenario_dir, "/lanes.hex"}, lane_words);
    $readmemh({scenario_dir, "/fields.hex"}, field_words);
    $readmemh({scenario_dir, "/taps.hex"}, watch_words);
    $readmemh({scenario_dir, "/eye.hex"}, eye_words);
    $readmemh({scenario_dir, "/burst.hex"}, burst_words);
    $readmemh({scenario_dir, "/landings.hex"}, landing_words);
    $readmemh({scenario_dir, "/restart.hex"}, restart_words);
    if (landing_words[0] > MAX_LANDINGS) begin
      $display("FAIL: %0d landings, the bench holds %0d", landing_words[0], MAX_LANDINGS);
      $finish;
    end
    wander_words[0] = 0;
    $readmemh({scenario_dir, "/wander.hex"}, wander_words);
    if (wander_words[0] > MAX_WANDER_POINTS) begin
      $display("FAIL: %0d wander points, the bench holds %0d", wander_words[0], MAX_WANDER_POINTS);
      $finish;
    end
    stream_cells      = config_words[0];
    expect_count      = config_words[1];
    first_exact       = config_words[2];
    check_last        = config_words[3];
    stream_start      = config_words[4] / 1000.0;
    delay_min         = config_words[5] / 1000.0;
    delay_max         = config_words[6] / 1000.0;
    unsync_base       = config_words[8];
    unsync_count      = config_words[9];
    latency_tolerance = config_words[13] / 1000.0;
    drift_amplitude   = config_words[15] / 1000.0;
    reference_known   = config_words[18] != 32'hFFFF_FFFF;
    reference_delay   = config_words[18] / 1000.0;
    ref_outages       = config_words[19];
    window_count      = config_words[21];
    quiet_count       = config_words[22];
    loss_count        = config_words[23];
    latency_low       = $signed(config_words[24]) / 1000.0;
    latency_high      = $signed(config_words[25]) / 1000.0;
    phase_stated      = config_words[31] != 32'hFFFF_FFFF;
    stated_phase      = $signed(config_words[31]) / 1000.0;
    restart_tolerance = config_words[26] / 1000.0;
    epoch_count       = config_words[27];
    board_release     = config_words[20] != 0 ? config_words[20] : 1000.0;
    alarm_count       = config_words[28];
    aim_count         = config_words[29];
    pin_count         = config_words[32];
    lane_count        = config_words[33];
    watch_count       = config_words[34];
    links_idle        = config_words[37] != 0;
    host_end          = config_words[37];
    if (config_words[7] != SLOT_BITS || stream_cells > MAX_CELLS || expect_count > MAX_EXPECT
        || window_count > MAX_WINDOWS || quiet_count > MAX_CHECKS || loss_count > MAX_CHECKS || epoch_count > 16 || ref_outages > MAX_CHECKS
        || alarm_count > MAX_CHECKS * 16 || aim_count > MAX_CHECKS || config_words[30] > MAX_CHECKS * 128
        || config_words[32] > MAX_PIN_CHECKS || config_words[33] > MAX_LANE_CHECKS || config_words[34] > MAX_PIN_CHECKS
        || config_words[35] > MAX_PIN_CHECKS * 16 || config_words[36] != TAP_STEP) begin
      $display("FAIL: scenario does not fit this build (slot bits %0d, %0d cells, %0d outputs indices, tap step %0d)",
               config_words[7], stream_cells, expect_count, config_words[36]);
      $finish;
    end
    end_time = stream_start + (check_last + 1) * SLOT_NS + delay_max + drift_amplitude + 2000.0;

    // Planted faults, to show that the checks can fail: 1 flips a bit of one
    // expected data cell, 2 breaks one forwarded cell of link 0 beyond the
    // bound on the wire, 3 sends one calendar write to the wrong input port.
    planted_cell = -1;
    for (int index = first_exact * 8; index < expect_count * 8 && plant != 0; index++)
      if (modes[index][3:0] == MODE_EXACT && expected[index * 64 + 2][3:0] == 4'h1
          && (plant != 2 || {expected[index * 64 + 2][15:8], expected[index * 64 + 3][7:4]} == SOURCE_LINK0)) begin
        planted_cell = index / 8 - 6;
        if (plant == 1) expected[index * 64 + 30] = expected[index * 64 + 30] ^ 16'h0100;
        $display("planted fault %0d at output %0d, index %0d", plant, index % 8, index / 8);
        break;
      end
    loaded = 1'b1;
  end

  // CLOCKS AND RESET
  logic ref_clk     = 1'b0;
  logic mgmt_clk    = 1'b0;
  logic board_rst_n = 1'b0;

  // The reference holds its level through every scheduled outage.
  function automatic bit ref_running(input real now);
    for (int outage = 0; outage < ref_outages; outage++)
      if (now >= ref_words[2 * outage] && now < ref_words[2 * outage] + ref_words[2 * outage + 1]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    real last_ref_edge;
    bit  ref_was_running;
    wait (loaded);
    #(config_words[11] / 1000.0);
    ref_was_running = 1'b1;
    last_ref_edge = $realtime;
    forever begin
      #5.0;
      if (ref_running($realtime)) begin
        ref_clk = ~ref_clk;
        last_ref_edge = $realtime;
        ref_was_running = 1'b1;
      end else if (ref_was_running) begin
        note_probe(LAND_REFERENCE, 0, last_ref_edge);
        ref_was_running = 1'b0;
      end
    end
  end

  // 25 MHz from its own oscillator, a little off the reference
  initial begin
    real half_low;
    real half_high;
    wait (loaded);
    half_low  = $floor(config_words[10] / 2.0) / 1000.0;
    half_high = config_words[10] / 1000.0 - half_low;
    #(config_words[12] / 1000.0);
    forever begin
      #(half_low) mgmt_clk = 1'b1;
      #(half_high) mgmt_clk = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    #(board_release) board_rst_n = 1'b1;
  end

  // DEVICE
  logic [15:0] rx_pad = '0;
  logic [15:0] tx_pad;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic        alarm_n;
  logic        ref_alarm_n;
  logic        link_alarm_n;

  assign qspi_io = host_oe ? host_io : 4'bz;

  fabric_top #(
    .SLOT_BITS     (SLOT_BITS),
    .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
    .TAP_STEP      (TAP_STEP),
    .LOCK_HOLD     (LOCK_HOLD)
  ) dut (
    .ref_clk      (ref_clk),
    .mgmt_clk     (mgmt_clk),
    .board_rst_n  (board_rst_n),
    .rx_pad       (rx_pad),
    .tx_pad       (tx_pad),
    .qspi_sclk    (qspi_sclk),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .alarm_n      (alarm_n),
    .ref_alarm_n  (ref_alarm_n),
    .link_alarm_n (link_alarm_n)
  );

  // FAILURE LOG
  int failures = 0;

  function automatic void fail(input string message, input bit always_show = 1'b0);
    failures++;
    if (failures <= MAX_FAIL_LINES || always_show) $display("FAIL: %.0f ns %s", $realtime, message);
  endfunction

  // LINE WINDOWS
  // Around a reset or outage an output may go quiet, restart with
  // unsynchronized idle cells and cut cells, and move its phase once.
  function automatic bit in_window(input int out, input real now, input int flag);
    for (int window = 0; window < window_count; window++)
      if (window_words[4 * window][out] && (window_words[4 * window + 3] & flag) != 0
          && now >= window_words[4 * window + 1] && now <= window_words[4 * window + 2])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic real last_window_end(input int out, input real now, input int flag);
    real latest;
    latest = -2.0;
    for (int window = 0; window < window_count; window++)
      if (window_words[4 * window][out] && (window_words[4 * window + 3] & flag) != 0
          && now > window_words[4 * window + 2] && window_words[4 * window + 2] > latest)
        latest = window_words[4 * window + 2];
    return latest;
  endfunction

  function automatic int windows_passed(input int out, input real now);
    int flags;
    flags = 0;
    for (int window = 0; window < window_count; window++)
      if (window_words[4 * window][out] && now > window_words[4 * window + 2]) flags |= window_words[4 * window + 3];
    return flags;
  endfunction

  // PRBS GENERATOR
  // State bit k - 1 holds s[k], so after N steps the state holds the last N
  // bits of the sequence, the newest in bit 0.
  function automatic bit prbs_feedback(input logic [30:0] state, input bit long_pattern);
    return long_pattern ? state[30] ^ state[27] : state[6] ^ state[5];
  endfunction

  function automatic logic [30:0] prbs_shift(input logic [30:0] state, input bit long_pattern);
    logic [30:0] next;
    next = {state[29:0], prbs_feedback(state, long_pattern)};
    return long_pattern ? next : {24'd0, next[6:0]};
  endfunction

  // lane seeds
  function automatic logic [30:0] prbs_seed(input bit lane, input bit long_pattern);
    if (lane) return 31'd1;
    return long_pattern ? 31'h7FFF_FFFF : 31'h7F;
  endfunction

  // input bits for the echo checks
  localparam int HISTORY_BITS = 65536;
  bit     input_history [16][HISTORY_BITS];
  longint input_sent [16] = '{default: -1};

  // DELAYF taps, and when each last moved
  int  tap_now [16];
  real tap_moved [16] = '{default: -1.0};

  // INPUT PAIRS
  // Each pair sends its code groups at 500 Mb/s from its own static delay,
  // plus a slow triangle wander of a few ppm. A source segment may replace the
  // code groups from a bit index on by a PRBS or by a cable from the link's
  // own output pair.
  function automatic real wander(input int pair, input real now);
    real amplitude;
    real period;
    real position;
    amplitude = pair_words[4 * pair + 1] / 1000.0;
    period    = pair_words[4 * pair + 2];
    if (amplitude == 0.0 || period == 0.0) return 0.0;
    position = (now + pair_words[4 * pair + 3]) / period;
    position = position - $floor(position);
    return amplitude * (position < 0.5 ? 4.0 * position - 1.0 : 3.0 - 4.0 * position);
  endfunction

  // Piecewise linear between the points of the pair's link, 0 outside them.
  function automatic real excursion(input int pair, input real now);
    real first;
    real last;
    for (int point = 1; point < wander_words[0]; point++)
      if (wander_words[3 * point - 2] == pair / 2 && wander_words[3 * point + 1] == pair / 2) begin
        first = wander_words[3 * point - 1];
        last = wander_words[3 * point + 2];
        if (now >= first && now < last)
          return ($signed(wander_words[3 * point]) + ($signed(wander_words[3 * point + 3])
                  - $signed(wander_words[3 * point])) * (now - first) / (last - first)) / 1000.0;
      end
    return 0.0;
  endfunction

  // A change record moves both lanes of a link from a stream cell on.
  function automatic real pair_delay(input int pair, input int stream_cell);
    real value;
    value = pair_words[4 * pair] / 1000.0;
    for (int change = 0; change < delay_changes; change++)
      if (pair_words[65 + 4 * change] == pair / 2 && stream_cell >= int'(pair_words[66 + 4 * change]))
        value = pair_words[67 + 4 * change + pair % 2] / 1000.0;
    return value;
  endfunction

  // a cell has arrived when its later lane starts
  function automatic real link_done(input int link, input int stream_cell);
    real lane0;
    real lane1;
    lane0 = pair_delay(2 * link, stream_cell);
    lane1 = pair_delay(2 * link + 1, stream_cell);
    return lane0 > lane1 ? lane0 : lane1;
  endfunction

  function automatic int cell_at(input real now);
    return int'($floor((now - stream_start) / SLOT_NS));
  endfunction

  for (genvar pair = 0; pair < 16; pair++) begin : g_input
    logic [9:0] codes [LANE_CODES];

    always @(dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.tap) begin
      tap_now[pair] = dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.tap;
      tap_moved[pair] = $realtime;
      note_tap(pair);
    end

    task automatic cable_edge(input logic value, input real delay);
      fork
        #(delay) rx_pad[pair] = value;
      join_none
    endtask

    // Edge jitter, uniform within the peak, gives the eye the closed edges that
    // training looks for. A small LCG keeps it the same in every simulator.
    initial begin
      real         delay;
      real         nominal;
      real         when;
      real         jitter;
      logic [31:0] noise;
      int          segments;
      int          segment;
      int          kind;
      logic [31:0] setting;
      logic [30:0] state;
      bit          long_pattern;
      bit          invert;
      logic        value;
      real         cable;
      wait (loaded);
      jitter = source_words[32 * pair] == 32'hFFFF_FFFF ? config_words[16] / 1000.0 : source_words[32 * pair] / 1000.0;
      segments = source_words[32 * pair + 1];
      segment = 0;
      kind = SOURCE_CELLS;
      state = '0;
      long_pattern = 1'b0;
      invert = 1'b0;
      cable = 0.0;
      noise = config_words[17] ^ (32'h9E37_79B9 * (pair + 1));
      $readmemh($sformatf("%s/stim_%02d.hex", scenario_dir, pair), codes);
      if (plant == 2 && pair == 0 && planted_cell >= 0)
        for (int symbol = 10; symbol < 22; symbol++)
          codes[planted_cell * 64 + symbol] = codes[planted_cell * 64 + symbol] ^ 10'h155;
      delay = pair_words[4 * pair] / 1000.0;
      for (int bit_index = 0; bit_index < stream_cells * 640; bit_index++) begin
        while (segment < segments && bit_index == int'(source_words[32 * pair + 2 + 3 * segment])) begin
          setting = source_words[32 * pair + 3 + 3 * segment];
          kind = setting[3:0];
          long_pattern = setting[4];
          invert = setting[5];
          if (kind == SOURCE_PRBS) state = prbs_seed(setting[6], long_pattern);
          // one bit lost at the far end
          if (kind == SOURCE_SLIP) begin
            state = prbs_shift(state, long_pattern);
            kind = SOURCE_PRBS;
          end
          if (kind == SOURCE_CABLE) begin
            // Put the looped edges midway between the IDDRX2F samples at the tap in force.
            cable = source_words[32 * pair + 4 + 3 * segment] / 1000.0;
            if (setting[8]) cable = cable + 2.0 * (1.5 - tap_now[pair] * 0.0125 - $floor(1.5 - tap_now[pair] * 0.0125));
            $display("input pair %0d: cabled to its output pair from %.0f ns with %.3f ns at tap %0d", pair,
                     $realtime, cable, tap_now[pair]);
          end
          segment++;
        end
        if (kind == SOURCE_CABLE) break;
        if (bit_index % 640 == 0) delay = pair_delay(pair, bit_index / 640);
        nominal = stream_start + bit_index * UI_NS;
        noise = noise * 32'd1664525 + 32'd1013904223;
        when = nominal + delay + wander(pair, nominal) + excursion(pair, nominal)
               + jitter * (noise[31:16] / 32768.0 - 1.0);
        case (kind)
          SOURCE_CELLS: value = codes[bit_index / 10][bit_index % 10];
          SOURCE_PRBS: begin
            value = prbs_feedback(state, long_pattern) ^ invert;
            state = prbs_shift(state, long_pattern);
          end
          default: value = 1'b0;
        endcase
        // the static bits before a shorter delay fall behind the new cells and go at once
        if (when > $realtime) #(when - $realtime);
        rx_pad[pair] = value;
        input_history[pair][bit_index % HISTORY_BITS] = value;
        input_sent[pair] = bit_index;
        pin_bit(16 + pair, value, $realtime);
      end
      if (kind == SOURCE_CABLE)
        forever begin
          @(posedge tx_pad[pair] or negedge tx_pad[pair]);
          cable_edge(tx_pad[pair], cable);
        end
    end
  end

  // The acquiring link's cell has arrived when its later lane starts, because
  // lane alignment holds the earlier lane back. The phase reference is that
  // link's arrival when the first timer read names it, and a reference read
  // after a window that may take the timer with no offset sets it anew.
  int  acquiring [2] = '{-1, -1};
  real reference_arrival;
  real first_arrival;
  real reference_time = -1.0;
  int  reference_reads = 0;

  function automatic real acquired_arrival();
    return reference_arrival;
  endfunction

  // earliest or latest cell arrival over all links, for any acquiring link
  function automatic real arrival_bound(input bit latest, input int stream_cell);
    real bound;
    real arrival;
    bound = latest ? -1.0e9 : 1.0e9;
    for (int link = 0; link < 8; link++) begin
      arrival = link_done(link, stream_cell);
      if (latest ? arrival > bound : arrival < bound) bound = arrival;
    end
    return bound;
  endfunction

  // PIN CHECKS
  // Pins 0 to 15 are tx_pad, 16 to 31 rx_pad. A PRBS check never locks on an
  // all-zero state, which a quiet line would give. An echo check locks only
  // on a 128-bit match at exactly one latency.
  localparam int PIN_LOCK_RUN = 64;
  localparam int PIN_LOSS_ERRORS = 16;
  localparam int SEED_SEARCH = 400000;
  int          pin_count;
  bit          pin_locked [MAX_PIN_CHECKS];
  int          pin_run [MAX_PIN_CHECKS];
  int          pin_filled [MAX_PIN_CHECKS];
  logic [30:0] pin_history [MAX_PIN_CHECKS];
  logic [30:0] pin_state [MAX_PIN_CHECKS];
  logic [63:0] pin_recent [MAX_PIN_CHECKS];
  logic [127:0] pin_window [MAX_PIN_CHECKS];
  longint      pin_seen [MAX_PIN_CHECKS];
  longint      pin_offset [MAX_PIN_CHECKS];
  longint      pin_bits [MAX_PIN_CHECKS];
  int          pin_errors [MAX_PIN_CHECKS];
  int          pin_losses [MAX_PIN_CHECKS];
  int          pin_locks [MAX_PIN_CHECKS];
  real         pin_first_lock [MAX_PIN_CHECKS];
  real         pin_latency [MAX_PIN_CHECKS];
  real         pin_entry [MAX_PIN_CHECKS];
  real         clean_cell_start [16];

  function automatic real pin_from(input int check);
    return pin_words[12 * check + 2];
  endfunction

  function automatic real pin_to(input int check);
    return pin_words[12 * check + 3];
  endfunction

  // first bit of the sequence from the lane's seed
  function automatic void seed_entry(input int check, input real now, input bit lane);
    logic [30:0] generator;
    generator = prbs_seed(lane, 1'b1);
    for (int index = 0; index < SEED_SEARCH; index++) begin
      generator = prbs_shift(generator, 1'b1);
      if (index >= 30 && generator == pin_history[check]) begin
        pin_entry[check] = now - index * UI_NS - UI_NS / 2.0;
        return;
      end
    end
    pin_entry[check] = -1.0;
  endfunction

  function automatic void pin_error(input int check, input bit error);
    pin_bits[check]++;
    pin_errors[check] += error;
    pin_recent[check] = {pin_recent[check][62:0], error};
    if ($countones(pin_recent[check]) >= PIN_LOSS_ERRORS) begin
      pin_locked[check] = 1'b0;
      pin_losses[check]++;
      pin_run[check] = 0;
      pin_filled[check] = 0;
    end
  endfunction

  function automatic void pin_lock(input int check, input real now);
    pin_locked[check] = 1'b1;
    pin_recent[check] = '0;
    pin_locks[check]++;
    if (pin_locks[check] == 1) pin_first_lock[check] = now;
  endfunction

  function automatic bit echo_match(input int check, input int source, input longint last);
    for (int position = 0; position < 128; position++)
      if (input_history[source][(last - position) % HISTORY_BITS] != pin_window[check][position]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void echo_search(input int check, input real now);
    int     source;
    longint found;
    int     hits;
    longint last;
    source = pin_words[12 * check + 9][3:0];
    hits = 0;
    found = 0;
    for (int latency = int'(pin_words[12 * check + 10][15:0]); latency <= int'(pin_words[12 * check + 10][31:16]);
         latency++) begin
      last = input_sent[source] - latency;
      if (last >= 127 && input_sent[source] - last < HISTORY_BITS - 256 && echo_match(check, source, last)) begin
        hits++;
        found = last;
      end
    end
    if (hits == 1) begin
      pin_offset[check] = found - pin_seen[check];
      pin_latency[check] = now - (stream_start + found * UI_NS + pair_words[4 * source] / 1000.0);
      pin_lock(check, now);
    end
  endfunction

  function automatic void pin_bit(input int pin, input logic value, input real now);
    int     kind;
    bit     long_pattern;
    bit     received;
    int     source;
    longint index;
    for (int check = 0; check < pin_count; check++) begin
      if (pin_words[12 * check] != pin || now < pin_from(check) || now > pin_to(check)) continue;
      kind = pin_words[12 * check + 1][3:0];
      long_pattern = pin_words[12 * check + 1][4];
      received = value ^ pin_words[12 * check + 1][5];
      if (kind == PIN_PRBS) begin
        if (pin_locked[check]) begin
          pin_error(check, received != prbs_feedback(pin_state[check], long_pattern));
          pin_state[check] = prbs_shift(pin_state[check], long_pattern);
        end else begin
          if (pin_filled[check] >= (long_pattern ? 31 : 7))
            pin_run[check] = received == prbs_feedback(pin_history[check], long_pattern) ? pin_run[check] + 1 : 0;
          pin_filled[check]++;
          pin_history[check] = long_pattern ? {pin_history[check][29:0], received}
                                            : {24'd0, pin_history[check][5:0], received};
          if (pin_run[check] >= PIN_LOCK_RUN && pin_history[check] != '0) begin
            pin_state[check] = pin_history[check];
            pin_lock(check, now);
            if (pin_locks[check] == 1 && pin_words[12 * check + 1][8])
              seed_entry(check, now, pin_words[12 * check + 1][9]);
          end
        end
      end else if (kind == PIN_ECHO) begin
        source = pin_words[12 * check + 9][3:0];
        pin_window[check] = {pin_window[check][126:0], value};
        pin_seen[check]++;
        if (pin_locked[check]) begin
          index = pin_seen[check] + pin_offset[check];
          if (index > input_sent[source] || input_sent[source] - index >= HISTORY_BITS) pin_error(check, 1'b1);
          else pin_error(check, input_history[source][index % HISTORY_BITS] != value);
        end else if (pin_seen[check] >= 128 && pin_seen[check] % 32 == 0) begin
          echo_search(check, now);
        end
      end
    end
  endfunction

  // pin check results
  task automatic check_pins();
    string name;
    string kind_name;
    real   entry_offset;
    for (int check = 0; check < pin_count; check++) begin
      if (pin_words[12 * check + 1][3:0] == PIN_ECHO)
        kind_name = $sformatf("echo of input pair %0d", pin_words[12 * check + 9][3:0]);
      else if (pin_words[12 * check + 1][5])
        kind_name = $sformatf("PRBS-%0d inverted", pin_words[12 * check + 1][4] ? 31 : 7);
      else
        kind_name = $sformatf("PRBS-%0d", pin_words[12 * check + 1][4] ? 31 : 7);
      if (pin_words[12 * check] < 16)
        name = $sformatf("pin check %0d (output pair %0d, %s)", check, pin_words[12 * check], kind_name);
      else
        name = $sformatf("pin check %0d (input pair %0d, %s)", check, pin_words[12 * check] - 16, kind_name);
      $display("%s from %.0f to %.0f ns: %0d locks, first at %.0f ns, %0d bits compared, %0d errors, %0d lock losses%s",
               name, pin_from(check), pin_to(check), pin_locks[check], pin_first_lock[check], pin_bits[check],
               pin_errors[check], pin_losses[check], pin_words[12 * check + 1][3:0] == PIN_ECHO
               ? $sformatf(", latency %.3f ns", pin_latency[check]) : "");
      if (pin_locks[check] == 0) begin
        fail($sformatf("%s never locked", name), 1'b1);
        continue;
      end
      if (pin_words[12 * check + 4] != 0 && pin_first_lock[check] > pin_words[12 * check + 4])
        fail($sformatf("%s locked at %.0f ns, by %0d ns expected", name, pin_first_lock[check],
                       pin_words[12 * check + 4]), 1'b1);
      if (pin_errors[check] < pin_words[12 * check + 5] || pin_errors[check] > pin_words[12 * check + 6])
        fail($sformatf("%s counted %0d errors, %0d to %0d expected", name, pin_errors[check], pin_words[12 * check + 5],
                       pin_words[12 * check + 6]), 1'b1);
      if (pin_losses[check] < pin_words[12 * check + 7] || pin_losses[check] > pin_words[12 * check + 8])
        fail($sformatf("%s lost its lock %0d times, %0d to %0d expected", name, pin_losses[check],
                       pin_words[12 * check + 7], pin_words[12 * check + 8]), 1'b1);
      if (pin_bits[check] < pin_words[12 * check + 11])
        fail($sformatf("%s compared %0d bits, at least %0d expected", name, pin_bits[check],
                       pin_words[12 * check + 11]), 1'b1);
      // The sequence must start from the seed where the next cell would have started.
      if (pin_words[12 * check + 1][8]) begin
        entry_offset = pin_entry[check] - clean_cell_start[pin_words[12 * check] % 16];
        if (pin_entry[check] < 0.0)
          fail($sformatf("%s: the sequence is not the one from the lane's seed", name), 1'b1);
        else if (entry_offset < 64 * 10 * UI_NS - 1.0 || entry_offset > 64 * 10 * UI_NS + 1.0)
          fail($sformatf("%s: the sequence from the seed begins at %.3f ns, %.3f ns after the start of the last whole cell",
                         name, pin_entry[check], entry_offset), 1'b1);
        else
          $display("%s: the sequence from the seed begins at %.3f ns, one cell after the last whole cell", name,
                   pin_entry[check]);
      end
    end
  endtask

  // TAP WATCHES
  // Rule 0 allows no move. Rule 1 allows the way to the host tap after a
  // link reset (load to 0, then up) but not a sweep.
  int watch_count;
  int watch_moves [MAX_PIN_CHECKS];
  int watch_highest [MAX_PIN_CHECKS];
  int watch_start_tap [MAX_PIN_CHECKS] = '{default: -1};
  real watch_first_move [MAX_PIN_CHECKS];

  function automatic void note_tap(input int pair);
    for (int watch = 0; watch < watch_count; watch++)
      if (watch_words[5 * watch] == pair && $realtime >= watch_words[5 * watch + 1]
          && $realtime <= watch_words[5 * watch + 2]) begin
        if (watch_moves[watch] == 0) watch_first_move[watch] = $realtime;
        watch_moves[watch]++;
        if (tap_now[pair] > watch_highest[watch]) watch_highest[watch] = tap_now[pair];
      end
  endfunction

  for (genvar watch = 0; watch < MAX_PIN_CHECKS; watch++) begin : g_watch
    initial begin
      wait (loaded);
      if (watch < watch_count) begin
        #(watch_words[5 * watch + 1] - $realtime);
        watch_start_tap[watch] = tap_now[watch_words[5 * watch]];
        watch_highest[watch] = watch_start_tap[watch];
      end
    end
  end

  task automatic check_watches();
    int pair;
    int allowed;
    for (int watch = 0; watch < watch_count; watch++) begin
      pair = watch_words[5 * watch];
      $display("tap watch %0d: input pair %0d from %0d to %0d ns, tap %0d at the start, %0d moves, highest %0d, %0d at the end",
               watch, pair, watch_words[5 * watch + 1], watch_words[5 * watch + 2], watch_start_tap[watch],
               watch_moves[watch], watch_highest[watch], tap_now[pair]);
      if (watch_start_tap[watch] < 0) begin
        fail($sformatf("tap watch %0d never started", watch), 1'b1);
      end else if (watch_words[5 * watch + 3] == 0) begin
        if (watch_moves[watch] != 0)
          fail($sformatf("tap watch %0d: the tap of input pair %0d moved %0d times from %.0f ns, from %0d to %0d", watch,
                         pair, watch_moves[watch], watch_first_move[watch], watch_start_tap[watch], tap_now[pair]),
               1'b1);
      end else begin
        allowed = watch_start_tap[watch] > int'(watch_words[5 * watch + 4]) ? watch_start_tap[watch]
                                                                           : watch_words[5 * watch + 4];
        if (watch_highest[watch] > allowed || tap_now[pair] != int'(watch_words[5 * watch + 4]))
          fail($sformatf("tap watch %0d: input pair %0d reached tap %0d and ended at %0d, host tap %0d", watch, pair,
                         watch_highest[watch], tap_now[pair], watch_words[5 * watch + 4]), 1'b1);
      end
    end
  endtask

  // SHORT RECEIVE TEST MODES
  // No host write is short enough for a receive test mode of a few clk_sym
  // cycles, so the bench forces the link's request into the core in the slot
  // before and lets it go once the mode has been in force for the stated
  // cycles, counted from the first. The core's inputs then show the cycles in
  // force and the cycle in which the loss of the stop that follows reaches
  // the lost register, and a test that missed either fails.
  localparam int MAX_SHORT = 64;
  logic [31:0] short_words [1 + 4 * MAX_SHORT];
  bit          short_loaded = 1'b0;

  initial begin
    wait (loaded);
    $readmemh({scenario_dir, "/short.hex"}, short_words);
    if (short_words[0] > MAX_SHORT) begin
      $display("FAIL: %0d short test modes, the bench holds %0d", short_words[0], MAX_SHORT);
      $finish;
    end
    short_loaded = 1'b1;
  end

  for (genvar link = 0; link < 8; link++) begin : g_short
    initial begin
      int  cycles;
      int  aimed;
      int  in_force;
      int  landed;
      int  unframed;
      real rise;
      wait (short_loaded);
      for (int test = 0; test < short_words[0]; test++) begin
        if (short_words[1 + 4 * test] != link) continue;
        cycles = short_words[3 + 4 * test];
        aimed  = short_words[4 + 4 * test];
        #(short_words[2 + 4 * test] - $realtime);
        force dut.rx_test_request[link] = 1'b1;
        rise = -1.0;
        for (int edge_count = 0; edge_count < 300 && rise < 0.0; edge_count++) begin
          @(posedge dut.clk_sym);
          #0.5;
          if (dut.rx_test[link]) rise = $realtime;
        end
        in_force = 0;
        landed = -1;
        unframed = -1;
        for (int cycle = 0; cycle < 160 && rise >= 0.0; cycle++) begin
          if (cycle > 0) begin
            @(posedge dut.clk_sym);
            #0.5;
          end
          in_force += dut.rx_test[link];
          if (cycle == cycles - 1) release dut.rx_test_request[link];
          // a loss pulse in this cycle sets the lost register in the next
          if (dut.rx_loss[link] && landed < 0) landed = cycle + 1;
          if (!dut.rx_framed[link] && unframed < 0) unframed = cycle;
        end
        release dut.rx_test_request[link];
        // A receiver that left framing inside the mode declares no loss.
        $display("short test %0d: link %0d in a receive test mode for %0d cycles from %.0f ns, %0d stated, loss in cycle %0d, aimed at %0d, framed until cycle %0d",
                 test, link, in_force, rise, cycles, landed, aimed, unframed - 1);
        if (in_force != cycles || landed != aimed)
          fail($sformatf("short test %0d: link %0d in force for %0d cycles with its loss in cycle %0d, %0d and %0d aimed",
                         test, link, in_force, landed, cycles, aimed), 1'b1);
      end
    end
  end

  // EYE MODEL
  // The pair is sent without jitter and wander, so its bit grid starts at the
  // pair's delay.
  for (genvar pair = 0; pair < 16; pair++) begin : g_eye
    initial begin
      wait (loaded);
      if (eye_words[0] == pair) begin
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.eye_first = eye_words[1][6:0];
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.eye_last = eye_words[2][6:0];
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.eye_period_ns = eye_words[3] / 1000.0;
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.eye_origin_ns = stream_start + pair_words[4 * pair] / 1000.0;
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.eye_on = 1'b1;
        $display("input pair %0d: eye of taps %0d to %0d, one bit in %.0f ns inverted outside", pair, eye_words[1],
                 eye_words[2], eye_words[3] / 1000.0);
      end
    end
  end

  // SPURIOUS TAP MOVES
  // A runt clk_link edge at the tap controller would step a line with no
  // count in the controller. The bench steps the line itself at the time
  // that runts.hex gives, one step every 4 ns, up for a positive count.
  localparam int MAX_RUNTS = 16;
  logic [31:0] runt_words [1 + 3 * MAX_RUNTS];
  bit          runts_loaded = 1'b0;

  initial begin
    wait (loaded);
    $readmemh({scenario_dir, "/runts.hex"}, runt_words);
    if (runt_words[0] > MAX_RUNTS) begin
      $display("FAIL: %0d spurious tap moves, the bench holds %0d", runt_words[0], MAX_RUNTS);
      $finish;
    end
    runts_loaded = 1'b1;
  end

`ifdef NETLIST_SLOT_BITS
  // The netlist's DELAYF lines are not reachable by name.
  initial begin
    wait (runts_loaded);
    if (runt_words[0] != 0) $display("FAIL: spurious tap moves, which the netlist cannot take");
  end
`else
  for (genvar pair = 0; pair < 16; pair++) begin : g_runt
    initial begin
      int steps;
      int from_tap;
      wait (runts_loaded);
      for (int move = 0; move < runt_words[0]; move++) begin
        if (runt_words[1 + 3 * move] != pair) continue;
        steps = $signed(runt_words[3 + 3 * move]);
        #(runt_words[2 + 3 * move] - $realtime);
        from_tap = tap_now[pair];
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.runt_down = steps < 0;
        dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.runt_held = 1'b1;
        for (int step = 0; step < (steps < 0 ? -steps : steps); step++) begin
          #2.0 dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.runt = 1'b1;
          #2.0 dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.runt = 1'b0;
        end
        #1.0 dut.g_link[pair / 2].receiver.pairs[pair % 2].delay.runt_held = 1'b0;
        $display("spurious move: input pair %0d stepped %0d taps from %.0f ns with no MOVE pulse, tap %0d to %0d",
                 pair, steps, runt_words[2 + 3 * move], from_tap, tap_now[pair]);
      end
    end
  end
`endif

  // PAIR UPDATE AT A CLK_DEC RESET
  // A scenario that aims a clk_dec reset at a pending pair update names the
  // outputs whose update must be pending when the reset asserts. The probe
  // only confirms the aim. The counts are read and judged through the pins.
  localparam int MAX_DEC_RESETS = 16;
  logic [31:0] kept_words [1 + 3 * MAX_CHECKS];
  real         dec_reset_time [MAX_DEC_RESETS];
  real         dec_reset_strobe [MAX_DEC_RESETS];
  bit          dec_pending [MAX_DEC_RESETS][8];
  int          dec_phase [MAX_DEC_RESETS][8];
  int          dec_resets = 0;
  real         last_strobe = -1.0;

  initial begin
    wait (loaded);
    $readmemh({scenario_dir, "/kept.hex"}, kept_words);
    if (kept_words[0] > MAX_CHECKS) begin
      $display("FAIL: %0d aimed clk_dec resets, the bench holds %0d", kept_words[0], MAX_CHECKS);
      $finish;
    end
  end

`ifndef NETLIST_SLOT_BITS
  always @(posedge dut.management.u_stats.ev_strobe) last_strobe = $realtime;

  for (genvar out = 0; out < 8; out++) begin : g_pending
    always @(negedge dut.rst_dec_n)
      if (dec_resets < MAX_DEC_RESETS) begin
        dec_pending[dec_resets][out] = dut.management.u_stats.g_link[out].u_link.pair_pending;
        dec_phase[dec_resets][out] = dut.management.u_stats.g_link[out].u_link.phase;
      end
  end

  always @(negedge dut.rst_dec_n) begin
    real now;
    now = $realtime;
    #0.001;
    if (dec_resets < MAX_DEC_RESETS) begin
      dec_reset_time[dec_resets] = now;
      dec_reset_strobe[dec_resets] = last_strobe;
    end
    dec_resets++;
  end
`endif

  task automatic check_kept();
    int found;
    for (int number = 0; number < dec_resets && number < MAX_DEC_RESETS; number++) begin
      string outputs;
      outputs = "";
      for (int out = 0; out < 8; out++)
        if (dec_pending[number][out]) outputs = {outputs, $sformatf(" %0d", out)};
      $display("clk_dec reset at %.0f ns, %.0f ns after the last strobe, sweep phase %0d: pair update pending for outputs%s",
               dec_reset_time[number], dec_reset_time[number] - dec_reset_strobe[number], dec_phase[number][0],
               outputs == "" ? " none" : outputs);
    end
    for (int aim = 0; aim < kept_words[0]; aim++) begin
      found = -1;
      for (int number = 0; number < dec_resets && number < MAX_DEC_RESETS; number++)
        if (dec_reset_time[number] >= kept_words[1 + 3 * aim] && dec_reset_time[number] <= kept_words[2 + 3 * aim])
          found = number;
      if (found < 0) begin
        fail($sformatf("kept update %0d: no clk_dec reset from %0d to %0d ns", aim, kept_words[1 + 3 * aim],
                       kept_words[2 + 3 * aim]), 1'b1);
        continue;
      end
      for (int out = 0; out < 8; out++)
        if (kept_words[3 + 3 * aim][out] && !dec_pending[found][out])
          fail($sformatf("kept update %0d: no pair update of output %0d pending when clk_dec entered reset at %.0f ns, %.0f ns after the strobe (sweep phase %0d)",
                         aim, out, dec_reset_time[found], dec_reset_time[found] - dec_reset_strobe[found],
                         dec_phase[found][out]), 1'b1);
    end
  endtask

  // CODE-GROUP BOUNDARY
  // Every output lane keeps the group boundary and the running disparity of
  // the first comma it is framed on, through every acquisition and drop. A
  // lane frames again only after its line was static inside a restart
  // window (board reset, reference outage, clk_sym or its side's clk_link
  // reset), or after a transmit test mode, because a next stage loses the
  // link there anyway. Framing is kept apart from the cell decoder below,
  // which frames again on any comma.
  localparam int MAX_RESTARTS   = 64;
  localparam int STATIC_BITS    = 20;       // no 8b/10b line has a run of more than 5
  localparam real HELD_ERROR_NS = 200.0;    // an error this long before a static line is the cut
  logic [31:0] boundary_words [2 + 3 * MAX_RESTARTS];
  bit          boundary_loaded = 1'b0;
  int          restart_count;
  int          move_parity;                 // 0 none, 1 odd, 2 even
  logic [9:0]  group_window [16];
  bit          group_framed [16];
  int          group_bits [16];
  bit          group_rd [16];
  logic        group_last_bit [16];
  int          group_same [16];
  real         group_start [16];
  real         framed_at [16];
  longint      groups_checked [16];
  int          group_errors [16];
  int          held_errors [16];
  real         held_since [16];
  string       held_message [16];
  int          boundary_moves [16];
  int          lane_restarts [16];
  int          restart_excused = 0;
  real         cell_start_seen [16];
  real         pin_move_time [16];
  int          pin_move_cycles [16];
  bit          test_windows = 1'b0;

  initial begin
    wait (loaded);
    $readmemh({scenario_dir, "/boundary.hex"}, boundary_words);
    move_parity = boundary_words[0];
    restart_count = boundary_words[1];
    if (restart_count > MAX_RESTARTS) begin
      $display("FAIL: %0d restart windows, the bench holds %0d", restart_count, MAX_RESTARTS);
      $finish;
    end
    for (int window = 0; window < window_count; window++)
      if ((window_words[4 * window + 3] & WINDOW_TEST) != 0) test_windows = 1'b1;
    for (int pair = 0; pair < 16; pair++) begin
      group_framed[pair] = 1'b0;
      group_same[pair] = 0;
      group_last_bit[pair] = 1'b0;
      cell_start_seen[pair] = -1.0;
      pin_move_time[pair] = -1.0;
      pin_move_cycles[pair] = -1;
    end
    boundary_loaded = 1'b1;
  end

  function automatic bit restart_open(input int out, input real now);
    for (int number = 0; number < restart_count; number++)
      if (boundary_words[2 + 3 * number][out] && now >= real'(boundary_words[3 + 3 * number])
          && now <= real'(boundary_words[4 + 3 * number]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string parity_name(input int count);
    if (count % 2) return "odd";
    return "even";
  endfunction

  function automatic string error_name(input bit violation);
    if (violation) return "code violation";
    return "disparity error";
  endfunction

  function automatic real group_phase(input real when);
    return when - 20.0 * $floor(when / 20.0);
  endfunction

  function automatic void fail_held(input int pair);
    if (held_errors[pair] == 0) return;
    fail(held_message[pair], group_errors[pair] == 0);
    group_errors[pair] += held_errors[pair];
    held_errors[pair] = 0;
  endfunction

  // Cells start every slot, so a start off that grid shows the timer move
  // at the pins, in clk_sym cycles modulo a slot.
  function automatic void note_cell_start(input int pair, input real start);
    real gap;
    real off;
    int  cycles;
    if (cell_start_seen[pair] >= 0.0) begin
      gap = start - cell_start_seen[pair];
      off = gap - SLOT_NS * $floor(gap / SLOT_NS + 0.5);
      if (off > 3.0 || off < -3.0) begin
        cycles = int'($floor(off / 10.0 + 0.5));
        cycles = ((cycles % 128) + 128) % 128;
        $display("boundary: %.1f ns output %0d lane %0d: cell starts moved by %0d clk_sym cycles modulo a slot (%s)",
                 start, pair / 2, pair % 2, cycles, parity_name(cycles));
        if (pin_move_cycles[pair] < 0) begin
          pin_move_cycles[pair] = cycles;
          pin_move_time[pair] = start;
        end
      end
    end
    cell_start_seen[pair] = start;
  endfunction

  function automatic void boundary_bit(input int pair, input logic value, input real now);
    int          out;
    bit          test;
    bit          comma;
    int          shift;
    logic [11:0] decoded;
    if (!boundary_loaded) return;
    out = pair / 2;
    group_window[pair] = {value, group_window[pair][9:1]};
    group_same[pair] = value == group_last_bit[pair] ? group_same[pair] + 1 : 1;
    group_last_bit[pair] = value;

    // restart
    test = test_windows && in_window(out, now, WINDOW_TEST);
    if (test || (group_same[pair] >= STATIC_BITS && restart_open(out, now))) begin
      if (group_framed[pair]) begin
        lane_restarts[pair]++;
        if (test) $display("boundary: %.0f ns output %0d lane %0d in a transmit test mode, framed again at its next comma",
                           now, out, pair % 2);
        else $display("boundary: %.0f ns output %0d lane %0d static in a restart window, framed again at its next comma",
                      now, out, pair % 2);
      end
      group_framed[pair] = 1'b0;
      restart_excused += held_errors[pair];
      held_errors[pair] = 0;
      cell_start_seen[pair] = -1.0;
      return;
    end

    comma = group_window[pair] == 10'h17C || group_window[pair] == 10'h283;
    if (comma) note_cell_start(pair, now - 9.5 * UI_NS);
    if (!group_framed[pair]) begin
      if (!comma) return;
      group_framed[pair] = 1'b1;
      group_bits[pair] = 9;
      group_rd[pair] = group_window[pair] == 10'h283;
      framed_at[pair] = now - 9.5 * UI_NS;
      $display("boundary: %.1f ns output %0d lane %0d framed, groups start at %.1f ns modulo 20 ns", framed_at[pair],
               out, pair % 2, group_phase(framed_at[pair]));
    end
    group_bits[pair]++;

    // a comma off the boundary moves it
    if (comma && group_bits[pair] != 10) begin
      shift = group_bits[pair] % 10;
      boundary_moves[pair]++;
      fail($sformatf("output %0d lane %0d: code-group boundary moved by %0d bits, groups started at %.1f ns modulo 20 ns since %.1f ns and a comma starts at %.1f ns (%.1f ns modulo 20 ns)",
                     out, pair % 2, shift > 5 ? shift - 10 : shift, group_phase(group_start[pair]), framed_at[pair],
                     now - 9.5 * UI_NS, group_phase(now - 9.5 * UI_NS)), boundary_moves[pair] <= 4);
      group_bits[pair] = 10;
      group_rd[pair] = group_window[pair] == 10'h283;
      framed_at[pair] = now - 9.5 * UI_NS;
    end
    if (group_bits[pair] != 10) return;

    // one code group at the boundary, with the running disparity carried on
    group_bits[pair] = 0;
    group_start[pair] = now - 9.5 * UI_NS;
    groups_checked[pair]++;
    decoded = decode_table[{group_rd[pair], group_window[pair]}];
    group_rd[pair] = decoded[9];
    if (held_errors[pair] > 0 && now - held_since[pair] > HELD_ERROR_NS) fail_held(pair);
    if (decoded[11] || decoded[10]) begin
      if (held_errors[pair] == 0) begin
        held_since[pair] = now;
        held_message[pair] = $sformatf("output %0d lane %0d: group %03x at %.1f ns is a %s on the boundary framed at %.1f ns",
                                       out, pair % 2, group_window[pair], group_start[pair],
                                       error_name(decoded[11]), framed_at[pair]);
      end
      held_errors[pair]++;
    end
  endfunction

  // TIMER MOVES
  // The transmitter need not follow an odd move to the cycle, so the move
  // that a case states is taken from the core's timer. The log gives the
  // move seen at the pins beside it.
  localparam int MAX_TIMER_MOVES = 16;
  int  timer_moves = 0;
  real timer_move_time [MAX_TIMER_MOVES];
  int  timer_move_back [MAX_TIMER_MOVES];
`ifndef NETLIST_SLOT_BITS
  int  timer_count = -1;
  real timer_count_time;
  always @(posedge dut.clk_sym) begin
    int position;
    int expected;
    #0.6;
    position = int'(dut.core.slot) * 128 + int'(dut.core.cycle);
    expected = (timer_count + 1) % ((1 << SLOT_BITS) * 128);
    if (timer_count >= 0 && dut.rst_sym_n && $realtime - timer_count_time < 15.0 && position != expected) begin
      if (timer_moves < MAX_TIMER_MOVES) begin
        timer_move_time[timer_moves] = $realtime;
        timer_move_back[timer_moves] = (expected - position + (1 << SLOT_BITS) * 128) % ((1 << SLOT_BITS) * 128);
      end
      $display("timer move %0d at %.0f ns: from %0d (the next count) to %0d, %0d clk_sym cycles back", timer_moves,
               $realtime, expected, position, (expected - position + (1 << SLOT_BITS) * 128) % ((1 << SLOT_BITS) * 128));
      timer_moves++;
    end
    timer_count = dut.rst_sym_n ? position : -1;
    timer_count_time = $realtime;
  end
`endif

  task automatic check_boundaries();
    int first_move;
    int cycles_back;
    for (int pair = 0; pair < 16; pair++) begin
      fail_held(pair);
      $display("output %0d lane %0d: %0d groups on the boundary, %0d moves, %0d errors, %0d restarts%s", pair / 2,
               pair % 2, groups_checked[pair], boundary_moves[pair], group_errors[pair], lane_restarts[pair],
               pin_move_cycles[pair] < 0 ? ", cell starts never moved"
               : $sformatf(", cell starts first moved at %.1f ns by %0d clk_sym cycles modulo a slot",
                           pin_move_time[pair], pin_move_cycles[pair]));
      if (boundary_moves[pair] > 4)
        fail($sformatf("output %0d lane %0d: %0d boundary moves in all", pair / 2, pair % 2, boundary_moves[pair]),
             1'b1);
      if (group_errors[pair] > 0)
        fail($sformatf("output %0d lane %0d: %0d code groups in error in all", pair / 2, pair % 2,
                       group_errors[pair]), 1'b1);
      if (groups_checked[pair] == 0 && !links_idle)
        fail($sformatf("output %0d lane %0d: no code group checked on a boundary", pair / 2, pair % 2), 1'b1);
    end
    $display("boundary: %0d code-group errors excused at a restart", restart_excused);
    if (move_parity == 0) return;

    // The free-running timer may count one cycle ahead once after its reset
    // to take its parity, which is no acquisition.
    first_move = 0;
    while (first_move < timer_moves && first_move < MAX_TIMER_MOVES
           && timer_move_back[first_move] == (1 << SLOT_BITS) * 128 - 1)
      first_move++;
    if (first_move >= timer_moves || first_move >= MAX_TIMER_MOVES) begin
      fail("the timer never moved at an acquisition", 1'b1);
      return;
    end
    cycles_back = timer_move_back[first_move];
    $display("timer move %0d at %.0f ns: %0d clk_sym cycles back, %s", first_move, timer_move_time[first_move],
             cycles_back, parity_name(cycles_back));
    if (cycles_back % 2 != (move_parity == 1 ? 1 : 0))
      fail($sformatf("the first acquisition moved the timer %0d clk_sym cycles back, an %s count is stated",
                     cycles_back, parity_name(move_parity)), 1'b1);
  endtask

  // OUTPUT CELLS
  // Lane cells from both pairs of an output meet here and are checked as one cell.
  logic [7:0] lane_bytes [16][64];
  logic       lane_k [16][64];
  logic       lane_viol [16][64];
  real        lane_start [16];
  bit         lane_ready [16];
  real        pad_edge [16];

  int  cells_seen = 0;
  int  cells_exact = 0;
  int  cells_data = 0;
  int  data_per_output [8];
  int  cells_unsync = 0;
  int  unsync_cut [8];
  int  cells_ignored = 0;
  int  window_predicted = 0;
  int  window_other = 0;
  int  window_cut = 0;
  int  runts = 0;
  int  realigns = 0;
  int  violations = 0;
  int  excused = 0;
  bit  seen [MAX_EXPECT * 8];
  bit  synced [8];
  real latency [8];
  real first_synced_time [8];
  real phase_moved [8];
  real last_phase [8];
  bit  phase_failed [8];
  bit  pending [8];
  real pending_low [8];
  real pending_high [8];

  // OUTCOMES HELD
  // Each disturbance keeps the resolutions that every cell of it so far
  // agreed with, and a cell that agrees with none of them fails.
  logic [23:0] held_views [256] = '{default: 24'hFF_FFFF};

  function automatic void hold_outcome(input int out, input int index, input int disturbance, input logic [23:0] agreed,
                                       input bit good);
    if (disturbance == 0 || !good) return;
    if ((held_views[disturbance] & agreed) == 0)
      fail($sformatf("output %0d index %0d: outcome of disturbance %0d under resolutions %06x, its earlier cells held %06x",
                     out, index, disturbance, agreed, held_views[disturbance]), 1'b1);
    else
      held_views[disturbance] &= agreed;
  endfunction

  // A reference read judges the phases seen since the timer was taken again.
  function automatic void name_reference(input int link);
    acquiring[0] = link;
    reference_time = $realtime;
    reference_arrival = link_done(link, cell_at($realtime));
    reference_reads++;
    for (int out = 0; out < 8; out++)
      if (pending[out]) begin
        pending[out] = 1'b0;
        $display("output %0d: latency %.3f to %.3f ns from link %0d after the timer was taken again", out,
                 pending_low[out] - reference_arrival + 6 * SLOT_NS, pending_high[out] - reference_arrival + 6 * SLOT_NS,
                 link);
        if (pending_low[out] - reference_arrival < latency_low - drift_amplitude
            || pending_high[out] - reference_arrival > latency_high + drift_amplitude)
          fail($sformatf("output %0d: latency %.3f to %.3f ns from link %0d after the timer was taken again, %.3f to %.3f ns allowed",
                         out, pending_low[out] - reference_arrival + 6 * SLOT_NS,
                         pending_high[out] - reference_arrival + 6 * SLOT_NS, link,
                         latency_low - drift_amplitude + 6 * SLOT_NS, latency_high + drift_amplitude + 6 * SLOT_NS), 1'b1);
      end
  endfunction

  // RESTART STEP
  // Each output's phase after a restart against its phase before it, from the
  // last settled cell before a restart window to the first settled cell after
  // it, with none of the allowances of the latency checks. A window whose
  // phase a reference timer read judges is left out, because the timer may
  // then follow another link's own cells.
  logic [31:0] restart_words [1] = '{32'hFFFF_FFFF};
  real step_before [MAX_WINDOWS][8];
  real step_after [MAX_WINDOWS][8];
  real step_before_at [MAX_WINDOWS][8] = '{default: '{default: -1.0}};
  real step_after_at [MAX_WINDOWS][8] = '{default: '{default: -1.0}};

  function automatic bit restart_window(input int window);
    return (window_words[4 * window + 3] & (WINDOW_RESTART | WINDOW_REACQUIRE)) != 0
           && (window_words[4 * window + 3] & (WINDOW_REFERENCE | WINDOW_IGNORE)) == 0;
  endfunction

  function automatic void note_restart_phase(input int out, input real start, input real phase);
    if (in_window(out, start, WINDOW_RESTART | WINDOW_REACQUIRE)) return;
    for (int window = 0; window < window_count; window++)
      if (restart_window(window) && window_words[4 * window][out]) begin
        if (start < window_words[4 * window + 1]) begin
          step_before[window][out] = phase;
          step_before_at[window][out] = start;
        end else if (step_after_at[window][out] < 0.0) begin
          step_after[window][out] = phase;
          step_after_at[window][out] = start;
        end
      end
  endfunction

  function automatic void check_restart_steps();
    real limit;
    real step;
    real largest;
    int  measured;
    bit  same;
    string steps;
    if (restart_words[0] == 32'hFFFF_FFFF) begin
      fail("no bound for the restart step (restart.hex)", 1'b1);
      return;
    end
    limit = restart_words[0] / 1000.0;
    largest = 0.0;
    measured = 0;
    for (int window = 0; window < window_count; window++) begin
      if (!restart_window(window)) continue;

      // overlapping windows of one restart share their cells
      same = 1'b0;
      for (int other = 0; other < window && !same; other++) begin
        if (!restart_window(other)) continue;
        same = 1'b1;
        for (int out = 0; out < 8; out++)
          if (window_words[4 * window][out] && (!window_words[4 * other][out]
              || step_before_at[window][out] != step_before_at[other][out]
              || step_after_at[window][out] != step_after_at[other][out]))
            same = 1'b0;
      end
      if (same) continue;

      steps = "";
      for (int out = 0; out < 8; out++) begin
        if (!window_words[4 * window][out]) continue;
        if (step_before_at[window][out] < 0.0 || step_after_at[window][out] < 0.0) begin
          steps = {steps, $sformatf(" %0d: none", out)};
          continue;
        end
        step = step_after[window][out] - step_before[window][out];
        steps = {steps, $sformatf(" %0d: %.3f", out, step)};
        measured++;
        if ((step < 0.0 ? -step : step) > largest) largest = step < 0.0 ? -step : step;
        if (step > limit || -step > limit)
          fail($sformatf("output %0d: phase stepped by %.3f ns over the restart of %0d to %0d ns (cells at %.0f and %.0f ns), %.3f ns allowed",
                         out, step, window_words[4 * window + 1], window_words[4 * window + 2],
                         step_before_at[window][out], step_after_at[window][out], limit), 1'b1);
      end
      $display("restart step, window %0d to %0d ns, by output (ns):%s", window_words[4 * window + 1],
               window_words[4 * window + 2], steps);
    end
    $display("restart steps: %0d measured, largest %.3f ns, %.3f ns allowed", measured, largest, limit);
  endfunction

  // first K30.7 or idle cell after each stopped input, per output
  real stop_seen [MAX_CHECKS][8];
  int  stop_symbol [MAX_CHECKS][8];

  function automatic void note_stop_event(input int out, input real now, input int symbol);
    for (int check = 0; check < loss_count; check++)
      if (loss_words[4 * check][out] && now >= loss_words[4 * check + 1] && stop_seen[check][out] < 0.0) begin
        stop_seen[check][out] = now;
        stop_symbol[check][out] = symbol;
      end
  endfunction

  function automatic int output_index(input int out, input int slot_field, input real start);
    int  wrap;
    real estimate;
    if (synced[out]) return int'($floor((start - stream_start - latency[out]) / SLOT_NS + 0.5));
    if (reference_known) return int'($floor((start - stream_start - reference_delay) / SLOT_NS + 0.5));
    wrap = 1 << SLOT_BITS;
    estimate = (start - stream_start - (delay_min + delay_max) / 2.0) / SLOT_NS;
    return slot_field + wrap * int'($floor((estimate - slot_field) / wrap + 0.5));
  endfunction

  // fill_allowed accepts a tail of K30.7, cut_allowed a tail that the line
  // cut with code violations when its transmitter stopped
  function automatic bit cell_matches(input logic [7:0] cell_bytes [128], input logic cell_k [128],
                                 input int base, input bit from_alternates, input bit fill_allowed,
                                 input bit cut_allowed = 1'b0, input logic cell_viol [128] = '{default: 1'b0});
    logic [15:0] word;
    for (int symbol = 0; symbol < 128; symbol++) begin
      word = from_alternates ? alternates[base + symbol / 2] : expected[base + symbol / 2];
      if (fill_allowed && symbol >= 2 && cell_k[symbol] && cell_bytes[symbol] == 8'hFE) begin
        for (int rest = symbol; rest < 128; rest++)
          if (!(cell_k[rest] && cell_bytes[rest] == 8'hFE)) return 1'b0;
        return 1'b1;
      end
      if (cell_k[symbol] != (symbol < 2) || cell_bytes[symbol] != (symbol % 2 ? word[15:8] : word[7:0])) begin
        if (cut_allowed)
          for (int rest = symbol; rest < symbol + 5 && rest < 128; rest++)
            if (cell_viol[rest]) return 1'b1;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(input logic [7:0] cell_bytes [128], input logic cell_k [128],
                                          input int base, input bit from_alternates);
    logic [15:0] word;
    for (int symbol = 0; symbol < 128; symbol++) begin
      word = from_alternates ? alternates[base + symbol / 2] : expected[base + symbol / 2];
      if (cell_k[symbol] != (symbol < 2) || cell_bytes[symbol] != (symbol % 2 ? word[15:8] : word[7:0]))
        return symbol;
    end
    return -1;
  endfunction

  function automatic int first_fill(input logic [7:0] cell_bytes [128], input logic cell_k [128]);
    for (int symbol = 2; symbol < 128; symbol++)
      if (cell_k[symbol] && cell_bytes[symbol] == 8'hFE) return symbol;
    return -1;
  endfunction

  function automatic string describe(input logic [7:0] cell_bytes [128]);
    return $sformatf("epoch %02x slot %03x type %0d source %03x payload %02x%02x%02x%02x",
                     cell_bytes[2], {cell_bytes[3], cell_bytes[4][7:4]}, cell_bytes[4][3:0],
                     {cell_bytes[5], cell_bytes[6][7:4]}, cell_bytes[8], cell_bytes[9], cell_bytes[10],
                     cell_bytes[11]);
  endfunction

  function automatic string describe_expected(input int base);
    logic [7:0] cell_bytes [128];
    for (int symbol = 0; symbol < 128; symbol++)
      cell_bytes[symbol] = symbol % 2 ? expected[base + symbol / 2][15:8] : expected[base + symbol / 2][7:0];
    return describe(cell_bytes);
  endfunction

  function automatic int unsync_entry(input logic [7:0] epoch, input int slot_field);
    for (int number = 0; number < epoch_count; number++)
      if (epoch_list[number] == epoch && slot_field == 0)
        return (unsync_base + number * unsync_count + slot_field) * 64;
    return -1;
  endfunction

  function automatic void check_unsync(input int out, input logic [7:0] cell_bytes [128],
                                       input logic cell_k [128], input logic cell_viol [128], input real start);
    int base;
    bit windowed;
    cells_unsync++;
    windowed = in_window(out, start, WINDOW_UNSYNC);
    if (synced[out] && !windowed) begin
      fail($sformatf("output %0d: unsynchronized idle after synchronized cells", out));
      return;
    end
    if (start > stream_start + first_exact * SLOT_NS && !windowed) begin
      fail($sformatf("output %0d: unsynchronized idle while traffic is checked", out));
      return;
    end
    base = unsync_entry(cell_bytes[2], {cell_bytes[3], cell_bytes[4][7:4]});
    if (base < 0) begin
      fail($sformatf("output %0d: unsynchronized idle with epoch %02x slot field %0d", out, cell_bytes[2],
                     {cell_bytes[3], cell_bytes[4][7:4]}));
      return;
    end
    if (cell_matches(cell_bytes, cell_k, base, 1'b1, 1'b0)) return;
    if (in_window(out, start, WINDOW_LINE) && cell_matches(cell_bytes, cell_k, base, 1'b1, 1'b1, 1'b1, cell_viol))
      return;
    // the acquisition moves the slot timer and cuts the cell in progress with K30.7
    if (cell_matches(cell_bytes, cell_k, base, 1'b1, 1'b1)) begin
      unsync_cut[out]++;
      if (unsync_cut[out] > 1) fail($sformatf("output %0d: second unsynchronized idle cut short", out));
      return;
    end
    fail($sformatf("output %0d: malformed unsynchronized idle (%s), first difference at symbol %0d", out,
                   describe(cell_bytes), first_difference(cell_bytes, cell_k, base, 1'b1)));
  endfunction

  function automatic void check_cell(input int out, input logic [7:0] cell_bytes [128],
                                     input logic cell_k [128], input logic cell_viol [128], input real start);
    int  slot_field;
    int  index;
    int  entry;
    int  mode;
    int  choices;
    int  base;
    real measured;
    real allowed;
    bit  good;
    bit  fill_allowed;
    bit  cut_allowed;
    int  passed;
    real arrival;
    cells_seen++;
    slot_field = {cell_bytes[3], cell_bytes[4][7:4]};

    // outputs in a test mode, and outputs that no rule can place
    if (in_window(out, start, WINDOW_TEST | WINDOW_IGNORE)) begin
      cells_ignored++;
      return;
    end

    // the inputs stop after the checked window, so later cells are not judged
    if (start > stream_start + (check_last + 1) * SLOT_NS + delay_max + latency_tolerance) begin
      cells_ignored++;
      return;
    end

    if (cell_bytes[4][3:0] == 4'd3 && !cell_k[4]) begin
      check_unsync(out, cell_bytes, cell_k, cell_viol, start);
      return;
    end

    index = output_index(out, slot_field, start);
    if (index > check_last || index >= expect_count) begin
      cells_ignored++;
      return;
    end
    if (index < 0) begin
      fail($sformatf("output %0d: cell before the stream (%s)", out, describe(cell_bytes)));
      return;
    end
    entry = index * 8 + out;
    mode = modes[entry][3:0];
    choices = modes[entry][7:4];
    base = modes[entry][31:8];
    if (seen[entry]) fail($sformatf("output %0d index %0d: second cell", out, index));
    seen[entry] = 1'b1;

    // The output phase stays where the timer put it. A transmitter restart may
    // move it by the restart tolerance. After the timer is acquired again the
    // receive rings and clocks may have restarted at another phase, so the
    // latency from the first acquiring link is checked instead.
    measured = start - stream_start - index * SLOT_NS;
    note_restart_phase(out, start, measured);
    if (!synced[out]) begin
      synced[out] = 1'b1;
      latency[out] = measured;
      last_phase[out] = measured;
      first_synced_time[out] = start;
      if (measured < arrival_bound(1'b0, index - 6) + latency_low - drift_amplitude
          || measured > arrival_bound(1'b1, index - 6) + latency_high + drift_amplitude)
        fail($sformatf("output %0d: latency %.3f ns beyond 6 slots from any input (%.3f to %.3f)", out,
                       measured + 6 * SLOT_NS, arrival_bound(1'b0, index - 6) + latency_low - drift_amplitude + 6 * SLOT_NS,
                       arrival_bound(1'b1, index - 6) + latency_high + drift_amplitude + 6 * SLOT_NS));
    end else begin
      if (measured - last_phase[out] > 1.0 || last_phase[out] - measured > 1.0)
        $display("output %0d: phase steps by %.3f ns at index %0d, %.0f ns", out, measured - last_phase[out], index,
                 start);
      last_phase[out] = measured;
      passed = windows_passed(out, start);
      if (!in_window(out, start, WINDOW_RESTART | WINDOW_REACQUIRE)
          && last_window_end(out, start, WINDOW_REFERENCE) > reference_time) begin
        // judged once a reference timer read names the link that took the timer
        if (!pending[out] || measured < pending_low[out]) pending_low[out] = measured;
        if (!pending[out] || measured > pending_high[out]) pending_high[out] = measured;
        pending[out] = 1'b1;
      end else if (!in_window(out, start, WINDOW_RESTART | WINDOW_REACQUIRE)) begin
        if (measured - latency[out] > phase_moved[out] || latency[out] - measured > phase_moved[out])
          phase_moved[out] = measured > latency[out] ? measured - latency[out] : latency[out] - measured;
        if ((passed & WINDOW_REACQUIRE) != 0 && acquiring[0] >= 0) begin
          arrival = acquired_arrival();
          if (measured - arrival < latency_low - drift_amplitude || measured - arrival > latency_high + drift_amplitude)
            fail($sformatf("output %0d index %0d: latency %.3f ns from the acquiring link after the restart", out, index,
                           measured - arrival + 6 * SLOT_NS), !phase_failed[out]);
        end else begin
          allowed = (passed & WINDOW_RESTART) != 0 ? restart_tolerance : 1.0;
          if (measured - latency[out] > allowed || latency[out] - measured > allowed) begin
            fail($sformatf("output %0d index %0d: output phase moved by %.3f ns", out, index,
                           measured - latency[out]), !phase_failed[out]);
            phase_failed[out] = 1'b1;
          end
        end
      end
    end

    cut_allowed = in_window(out, start, WINDOW_LINE);
    fill_allowed = mode == MODE_CHOICE_FILL || cut_allowed;
    case (mode)
      MODE_EXACT, MODE_PRE: good = cell_matches(cell_bytes, cell_k, entry * 64, 1'b0, 1'b0);
      MODE_CHOICE, MODE_CHOICE_FILL: begin
        logic [23:0] agreed;
        good = cell_matches(cell_bytes, cell_k, entry * 64, 1'b0, fill_allowed, cut_allowed, cell_viol);
        agreed = good ? view_words[entry][23:0] : '0;
        for (int choice = 0; choice < choices; choice++)
          if (cell_matches(cell_bytes, cell_k, (base + choice) * 64, 1'b1, fill_allowed, cut_allowed, cell_viol)) begin
            good = 1'b1;
            agreed |= alternate_views[base + choice];
          end
        hold_outcome(out, index, view_words[entry][31:24], agreed, good);
        if (cell_matches(cell_bytes, cell_k, entry * 64, 1'b0, 1'b0)) window_predicted++;
        else if (first_fill(cell_bytes, cell_k) >= 0) window_cut += good;
        else window_other += good;
      end
      default: good = 1'b0;
    endcase
    if (!good) begin
      fail($sformatf("output %0d index %0d mode %0d: got %s, expected %s%s, first difference at symbol %0d",
                     out, index, mode, describe(cell_bytes), describe_expected(entry * 64),
                     choices ? $sformatf(" or one of %0d others", choices) : "",
                     first_difference(cell_bytes, cell_k, entry * 64, 1'b0)), index == planted_cell + 6);
      return;
    end
    if (cell_bytes[4][3:0] == 4'd2 && !cell_k[4]) note_stop_event(out, start, -1);
    if (mode != MODE_PRE) cells_exact++;
    if (cell_bytes[4][3:0] == 4'd1 && !cell_k[4]) cells_data++;
    if (cell_bytes[4][3:0] == 4'd1 && !cell_k[4] && index >= first_exact) data_per_output[out]++;
  endfunction

  function automatic void lane_done(input int pair);
    int         partner;
    int         out;
    logic [7:0] cell_bytes [128];
    logic       cell_k [128];
    logic       cell_viol [128];
    partner = pair ^ 1;
    out = pair / 2;
    lane_ready[pair] = 1'b1;
    if (!lane_ready[partner]) return;
    lane_ready[pair] = 1'b0;
    lane_ready[partner] = 1'b0;
    if (lane_start[pair] - lane_start[partner] > 40.0 || lane_start[partner] - lane_start[pair] > 40.0) begin
      if (lane_start[pair] > stream_start + first_exact * SLOT_NS && !in_window(out, lane_start[pair], WINDOW_LINE))
        fail($sformatf("output %0d: lanes %.3f ns apart", out, lane_start[pair] - lane_start[partner]));
      lane_ready[pair] = 1'b1;
      return;
    end
    for (int symbol = 0; symbol < 128; symbol++) begin
      cell_bytes[symbol] = lane_bytes[out * 2 + symbol % 2][symbol / 2];
      cell_k[symbol] = lane_k[out * 2 + symbol % 2][symbol / 2];
      cell_viol[symbol] = lane_viol[out * 2 + symbol % 2][symbol / 2];
    end
    check_cell(out, cell_bytes, cell_k, cell_viol, lane_start[out * 2]);
  endfunction

  for (genvar pair = 0; pair < 16; pair++) begin : g_output
    real  last_edge = -1.0;
    logic recovered;

    // Both edges are named because a level-sensitive block on a bit-select is
    // never woken again in our Verilator version.
    always @(posedge tx_pad[pair] or negedge tx_pad[pair]) begin
      last_edge = $realtime;
      pad_edge[pair] = $realtime;
    end

    // Sample in the middle of every bit on a grid set by the last transition.
    initial begin
      real        sample_time;
      logic [9:0] window;
      bit         aligned;
      int         bit_count;
      int         symbol_count;
      bit         rd_positive;
      bit         in_cell;
      logic [11:0] decoded;
      real        checked_from;
      int         cell_errors;
      window = '0;
      aligned = 1'b0;
      bit_count = 0;
      symbol_count = 0;
      rd_positive = 1'b0;
      in_cell = 1'b0;
      wait (loaded);
      // Without cell traffic no output is checked, and the sampler is left out to save time.
      if (links_idle) wait (1'b0);
      checked_from = stream_start + first_exact * SLOT_NS;
      wait (last_edge >= 0.0);
      sample_time = last_edge + UI_NS / 2.0;
      forever begin
        #(sample_time - $realtime);
        recovered = tx_pad[pair];
        pin_bit(pair, recovered, $realtime);
        boundary_bit(pair, recovered, $realtime);
        if (last_edge > sample_time - UI_NS) sample_time = last_edge + UI_NS / 2.0;
        sample_time = sample_time + UI_NS;

        window = {recovered, window[9:1]};
        bit_count++;
        if (window == 10'h17C || window == 10'h283) begin
          if (aligned && bit_count != 10) begin
            realigns++;
            if ($realtime > checked_from && !in_window(pair / 2, $realtime, WINDOW_LINE))
              fail($sformatf("pair %0d: comma off the word boundary", pair));
          end
          aligned = 1'b1;
          bit_count = 10;
          rd_positive = window == 10'h283;
        end
        if (aligned && bit_count == 10) begin
          bit_count = 0;
          decoded = decode_table[{rd_positive, window}];
          rd_positive = decoded[9];
          if (decoded[11] || decoded[10]) begin
            violations++;
            if ($realtime > checked_from) begin
              if (in_window(pair / 2, $realtime, WINDOW_LINE)) excused++;
              else fail($sformatf("pair %0d: code group %03x is a %s", pair, window,
                                  decoded[11] ? "violation" : "disparity error"));
            end
          end
          if (decoded[8] && decoded[7:0] == 8'hBC) begin
            if (in_cell && symbol_count != 64) begin
              runts++;
              if ($realtime > checked_from) begin
                if (in_window(pair / 2, $realtime, WINDOW_LINE)) excused++;
                else fail($sformatf("pair %0d: cell cut after %0d symbols", pair, symbol_count));
              end
            end
            in_cell = 1'b1;
            symbol_count = 0;
            cell_errors = 0;
            lane_start[pair] = $realtime - 9.5 * UI_NS;
          end
          if (decoded[8] && decoded[7:0] == 8'hFE && in_cell && symbol_count > 0)
            note_stop_event(pair / 2, $realtime - 9.5 * UI_NS, 2 * symbol_count + pair % 2);
          if (in_cell && symbol_count < 64) begin
            lane_bytes[pair][symbol_count] = decoded[7:0];
            lane_k[pair][symbol_count] = decoded[8];
            lane_viol[pair][symbol_count] = decoded[11] || decoded[10];
            cell_errors += decoded[11] || decoded[10];
            symbol_count++;
            if (symbol_count == 64) begin
              // a clean lane cell is a cell sent
              if (cell_errors == 0) begin
                clean_cell_start[pair] = lane_start[pair];
                if (in_window(pair / 2, lane_start[pair], WINDOW_NO_CELL))
                  fail($sformatf("pair %0d: a whole cell from %.0f ns while its output is in a test mode", pair,
                                 lane_start[pair]), 1'b1);
              end
              lane_done(pair);
            end
          end
        end
      end
    end
  end

  // QUIET OUTPUTS
  // After a reset or a reference loss the affected pads must hold low.
  for (genvar check = 0; check < MAX_CHECKS; check++) begin : g_quiet
    initial begin
      real from;
      real ending;
      wait (loaded);
      if (check < quiet_count) begin
        from  = quiet_words[3 * check + 1];
        ending = quiet_words[3 * check + 2];
        #(ending - $realtime);
        for (int pair = 0; pair < 16; pair++)
          if (quiet_words[3 * check][pair / 2]) begin
            if (pad_edge[pair] > from)
              fail($sformatf("pair %0d: toggled at %.0f ns, quiet expected from %.0f ns", pair, pad_edge[pair], from),
                   1'b1);
            else if (tx_pad[pair] !== 1'b0)
              fail($sformatf("pair %0d: held at %b since %.0f ns, low expected", pair, tx_pad[pair], pad_edge[pair]),
                   1'b1);
          end
        $display("quiet check %0d: outputs %02x held low from %.0f to %.0f ns", check, quiet_words[3 * check][7:0],
                 from, ending);
      end
    end
  end

  // ALARM PINS
  // Every edge of alarm_n, ref_alarm_n and link_alarm_n (pins 0, 1, 2) is
  // kept and judged at the end against windows from the generator.
  localparam int MAX_ALARM_EDGES = 64;
  real alarm_edge_time [3][MAX_ALARM_EDGES];
  bit  alarm_edge_level [3][MAX_ALARM_EDGES];
  int  alarm_edges [3] = '{0, 0, 0};
  bit  alarm_start [3];

  function automatic void note_alarm(input int pin, input bit level);
    if (alarm_edges[pin] < MAX_ALARM_EDGES) begin
      alarm_edge_time[pin][alarm_edges[pin]] = $realtime;
      alarm_edge_level[pin][alarm_edges[pin]] = level;
    end
    alarm_edges[pin]++;
  endfunction

  always @(posedge alarm_n or negedge alarm_n) note_alarm(0, alarm_n);
  always @(posedge ref_alarm_n or negedge ref_alarm_n) note_alarm(1, ref_alarm_n);
  always @(posedge link_alarm_n or negedge link_alarm_n) note_alarm(2, link_alarm_n);

  initial begin
    #500.0 alarm_start = '{alarm_n, ref_alarm_n, link_alarm_n};
  end

  function automatic bit alarm_level(input int pin, input real at);
    bit level;
    level = alarm_start[pin];
    for (int edge_index = 0; edge_index < alarm_edges[pin] && edge_index < MAX_ALARM_EDGES; edge_index++)
      if (alarm_edge_time[pin][edge_index] <= at) level = alarm_edge_level[pin][edge_index];
    return level;
  endfunction

  function automatic string alarm_name(input int pin);
    return pin == 0 ? "alarm_n" : pin == 1 ? "ref_alarm_n" : "link_alarm_n";
  endfunction

  // Kind 0 holds the level through the window, kind 1 changes to it exactly
  // once inside the window.
  task automatic check_alarms();
    int  pin;
    int  kind;
    bit  level;
    real first;
    real last;
    int  changes;
    real when;
    if (alarm_edges[0] > MAX_ALARM_EDGES || alarm_edges[1] > MAX_ALARM_EDGES || alarm_edges[2] > MAX_ALARM_EDGES)
      fail("alarm pins toggled more often than the bench records", 1'b1);
    for (int check = 0; check < alarm_count; check++) begin
      pin   = alarm_words[5 * check];
      kind  = alarm_words[5 * check + 1];
      level = alarm_words[5 * check + 2][0];
      first = alarm_words[5 * check + 3];
      last  = alarm_words[5 * check + 4];
      changes = 0;
      when = -1.0;
      for (int edge_index = 0; edge_index < alarm_edges[pin] && edge_index < MAX_ALARM_EDGES; edge_index++)
        if (alarm_edge_time[pin][edge_index] > first && alarm_edge_time[pin][edge_index] <= last) begin
          changes++;
          if (when < 0.0) when = alarm_edge_time[pin][edge_index];
        end
      if (kind == 0) begin
        if (changes != 0 || alarm_level(pin, first) != level)
          fail($sformatf("alarm check %0d: %s %s from %.0f to %.0f ns, but it %s", check, alarm_name(pin),
                         level ? "high" : "low", first, last,
                         changes != 0 ? $sformatf("changed at %.0f ns", when) : "was at the other level"), 1'b1);
      end else begin
        if (alarm_level(pin, first) == level || changes != 1 || alarm_level(pin, last) != level)
          fail($sformatf("alarm check %0d: %s to go %s once between %.0f and %.0f ns, %0d changes seen%s", check,
                         alarm_name(pin), level ? "high" : "low", first, last, changes,
                         when >= 0.0 ? $sformatf(", first at %.0f ns", when) : ""), 1'b1);
        else
          $display("alarm check %0d: %s %s at %.0f ns, %.0f ns into its window of %.0f ns", check, alarm_name(pin),
                   level ? "released" : "asserted", when, when - first, last - first);
      end
    end
    for (pin = 0; pin < 3; pin++) begin
      string edges;
      edges = "";
      for (int edge_index = 0; edge_index < alarm_edges[pin] && edge_index < MAX_ALARM_EDGES; edge_index++)
        edges = {edges, $sformatf(" %s%.0f", alarm_edge_level[pin][edge_index] ? "+" : "-",
                                  alarm_edge_time[pin][edge_index])};
      $display("%s edges (ns):%s", alarm_name(pin), edges);
    end
  endtask

  // RESET RELEASE PROBES
  // These probes only confirm that an aimed access landed in the clk_mgmt
  // cycle it was aimed at, because the generator places it from measured
  // delays. Domains are numbered left, right, sym, dec, mgmt, and 5 is the
  // end of the clk_sym reset as clk_mgmt sees it (sym_in_reset), whose
  // accesses are counted where the core takes them.
  localparam int MAX_RELEASES = 32;
  real    release_time [6][MAX_RELEASES];
  longint release_edge [6][MAX_RELEASES];
  int     releases [6] = '{0, 0, 0, 0, 0, 0};
  longint mgmt_edges = 0;
  localparam int MAX_ACCESSES = 65536;
  real    access_time [MAX_ACCESSES];
  longint access_edge [MAX_ACCESSES];
  int     accesses = 0;
  real    select_time [4096];
  longint select_edge [4096];
  int     selects = 0;
  real    core_time [MAX_ACCESSES];
  longint core_edge [MAX_ACCESSES];
  int     core_accesses = 0;

  function automatic void note_release(input int domain);
    if (releases[domain] < MAX_RELEASES) begin
      release_time[domain][releases[domain]] = $realtime;
      release_edge[domain][releases[domain]] = mgmt_edges;
    end
    releases[domain]++;
  endfunction

  always @(posedge dut.rst_link_n[1]) note_release(0);
  always @(posedge dut.rst_link_n[0]) note_release(1);
  always @(posedge dut.rst_sym_n) note_release(2);
  always @(posedge dut.rst_dec_n) note_release(3);
  always @(posedge dut.rst_mgmt_n) note_release(4);
  always @(negedge dut.sym_in_reset) note_release(5);

  always @(posedge mgmt_clk) begin
    mgmt_edges++;
    if (dut.management.bus_req && accesses < MAX_ACCESSES) begin
      access_time[accesses] = $realtime;
      access_edge[accesses] = mgmt_edges;
      accesses++;
    end
    if (dut.core_req && core_accesses < MAX_ACCESSES) begin
      core_time[core_accesses] = $realtime;
      core_edge[core_accesses] = mgmt_edges;
      core_accesses++;
    end
  end

  // The pins show nothing of a restart before the domains leave reset, so an
  // aimed access is started from the edge at which the reset controller
  // begins its lock hold.
  real hold_start = -1.0;
  int  hold_starts = 0;
  bit  fault_last = 1'b1;

  always @(posedge mgmt_clk) begin
    if (fault_last && !dut.management.u_reset_ctrl.fault) begin
      hold_start = $realtime;
      hold_starts++;
    end
    fault_last = dut.management.u_reset_ctrl.fault;
  end

  always @(negedge qspi_cs_n)
    if (selects < 4096) begin
      select_time[selects] = $realtime;
      select_edge[selects] = mgmt_edges + 1;
      selects++;
    end

  // Cycle 1 is the first clk_mgmt edge after the release. For the management
  // reset the first edge that sees CS_N low counts, for the others the edge
  // that takes the register bus request.
  task automatic check_aims();
    int     domain;
    int     found;
    int     cycle;
    real    earliest;
    for (int aim = 0; aim < aim_count; aim++) begin
      domain   = aim_words[4 * aim];
      earliest = aim_words[4 * aim + 1];
      found = -1;
      for (int number = 0; number < releases[domain] && number < MAX_RELEASES; number++)
        if (found < 0 && release_time[domain][number] >= earliest) found = number;
      if (found < 0) begin
        fail($sformatf("aim %0d: domain %0d never released after %.0f ns", aim, domain, earliest), 1'b1);
        continue;
      end
      cycle = -1000;
      if (domain == 4) begin
        for (int number = selects - 1; number >= 0; number--)
          if (select_time[number] >= release_time[domain][found] - 2000.0)
            cycle = int'(select_edge[number] - release_edge[domain][found]);
      end else if (domain == 5) begin
        for (int number = core_accesses - 1; number >= 0; number--)
          if (core_time[number] >= release_time[domain][found] - 2000.0)
            cycle = int'(core_edge[number] - release_edge[domain][found]);
      end else begin
        for (int number = accesses - 1; number >= 0; number--)
          if (access_time[number] >= release_time[domain][found] - 2000.0)
            cycle = int'(access_edge[number] - release_edge[domain][found]);
      end
      if (cycle < int'(aim_words[4 * aim + 2]) || cycle > int'(aim_words[4 * aim + 3]))
        fail($sformatf("aim %0d: domain %0d released at %.0f ns, access in cycle %0d, aimed at cycles %0d to %0d", aim,
                       domain, release_time[domain][found], cycle, aim_words[4 * aim + 2], aim_words[4 * aim + 3]), 1'b1);
      else
        $display("aim %0d: domain %0d released at %.0f ns, access in clk_mgmt cycle %0d after it", aim, domain,
                 release_time[domain][found], cycle);
    end
    for (domain = 0; domain < 6; domain++)
      for (int number = 0; number < releases[domain] && number < MAX_RELEASES; number++)
        $display("release: domain %0d at %.3f ns, clk_mgmt edge %0d", domain, release_time[domain][number],
                 release_edge[domain][number]);
  endtask

  // CALENDAR PRELOAD
  // A full page over QSPI takes 189 ms, so a long scenario can have most
  // entries written straight into the shadow RAMs, parity included.
  event        preload_start;
  int          preload_page;
  int          preload_block;

  for (genvar page = 0; page < 2; page++) begin : g_preload
    for (genvar out = 0; out < 8; out++) begin : g_output
      for (genvar block = 0; block < 4; block++) begin : g_block
        always @(preload_start)
          if (preload_page == page)
            for (int word = 0; word < 1024; word++) begin
              logic [15:0] entry;
              entry = preload_words[1 + preload_block * 32768 + (block * 1024 + word) * 8 + out];
              dut.core.u_calendar.g_page[page].g_output[out].g_block[block].u_ram.g_behavioural.mem[word] =
                {^entry[15:8], ^entry[7:0], entry};
            end
      end
    end
  end

  // CALENDAR UPSET
  // One stored bit of one entry is inverted in place, as a radiation upset
  // would leave it, so that its parity no longer holds.
  event        upset_start;
  logic [15:0] upset_where;    // page in 15, slot in 14:3, output in 2:0
  int          upset_bit;

  for (genvar page = 0; page < 2; page++) begin : g_upset
    for (genvar out = 0; out < 8; out++) begin : g_output
      for (genvar block = 0; block < 4; block++) begin : g_block
        always @(upset_start)
          if (upset_where[15] == page && upset_where[2:0] == out && upset_where[14:13] == block)
            dut.core.u_calendar.g_page[page].g_output[out].g_block[block].u_ram.g_behavioural.mem[upset_where[12:3]] =
              dut.core.u_calendar.g_page[page].g_output[out].g_block[block].u_ram.g_behavioural.mem[upset_where[12:3]]
              ^ (18'd1 << upset_bit);
      end
    end
  end

  // LANDING PROBES
  // The core's timer is sampled just after every clk_sym edge, and a probed
  // moment is placed on it by the time since the last sample. Each landing of
  // the case is matched with the probe of its kind nearest to it.
  localparam int MAX_LANDINGS = 64;
  localparam int MAX_PROBES = 1024;
  logic [31:0] landing_words [1 + 6 * MAX_LANDINGS];
  real         probe_time [MAX_PROBES];
  int          probe_kind [MAX_PROBES];
  int          probe_argument [MAX_PROBES];
  int          probe_position [MAX_PROBES];
  bit          probe_acquired [MAX_PROBES];
  int          probes = 0;
  int          timer_position;
  real         timer_sampled = -1.0;

  // The netlist shows neither the timer nor the lost register, so there a
  // case with landings fails on every one of them.
`ifndef NETLIST_SLOT_BITS
  always @(posedge dut.clk_sym) begin
    #0.5;
    timer_position = int'(dut.core.slot) * 128 + int'(dut.core.cycle);
    timer_sampled = $realtime;
  end
`endif

  function automatic void note_probe(input int kind, input int argument, input real when);
    if (probes < MAX_PROBES) begin
      probe_time[probes] = when;
      probe_kind[probes] = kind;
      probe_argument[probes] = argument;
      probe_position[probes] = timer_position + int'($floor((when - timer_sampled + 0.5) / 10.0));
`ifndef NETLIST_SLOT_BITS
      probe_acquired[probes] = dut.timer_acquired && timer_sampled >= 0.0;
`else
      probe_acquired[probes] = 1'b0;
`endif
    end
    probes++;
  endfunction

`ifndef NETLIST_SLOT_BITS
  for (genvar link = 0; link < 8; link++) begin : g_lost_probe
    always @(posedge dut.core.lost[link]) note_probe(LAND_STOP, link, $realtime);
  end
`endif
  always @(negedge dut.rst_link_n[1]) note_probe(LAND_RESET, 0, $realtime);
  always @(negedge dut.rst_link_n[0]) note_probe(LAND_RESET, 1, $realtime);
  always @(negedge dut.rst_sym_n) note_probe(LAND_RESET, 2, $realtime);
  always @(negedge dut.rst_dec_n) note_probe(LAND_RESET, 3, $realtime);
  always @(negedge dut.rst_mgmt_n) note_probe(LAND_RESET, 4, $realtime);

  // the last data rise of a flip arm or of a counter or pair clear
  function automatic void note_write(input logic [23:0] address, input logic [31:0] data);
    if (address == REG_FLIP && data[8]) note_probe(LAND_ARM, 0, transfer_rise);
    if (address[23:16] == 8'h30 && address[4:0] == 5'h1F) note_probe(LAND_CLEAR, 0, transfer_rise);
  endfunction

  function automatic string landing_name(input int kind, input int argument);
    case (kind)
      LAND_STOP: return $sformatf("stop of link %0d", argument);
      LAND_RESET: return argument == 4 ? "management reset" : $sformatf("reset of domain %0d", argument);
      LAND_REFERENCE: return "reference stop";
      LAND_ARM: return "flip arm";
      LAND_CLEAR: return "counter clear";
      default: return "unknown";
    endcase
  endfunction

  task automatic check_landings();
    int  kind;
    int  argument;
    int  expected;
    int  wrap;
    int  best;
    int  best_offset;
    int  blind;
    int  position;
    int  slack;
    real nominal;
    real distance;
    wrap = (1 << SLOT_BITS) * 128;
    if (probes > MAX_PROBES) fail("more probes than the bench records", 1'b1);
    for (int landing = 0; landing < int'(landing_words[0]); landing++) begin
      kind     = landing_words[1 + 6 * landing];
      argument = landing_words[2 + 6 * landing];
      expected = landing_words[3 + 6 * landing] * 128 + landing_words[4 + 6 * landing];
      slack    = landing_words[5 + 6 * landing];
      nominal  = landing_words[6 + 6 * landing];
      best = -1;
      best_offset = 0;
      blind = -1;
      for (int probe = 0; probe < probes && probe < MAX_PROBES; probe++) begin
        if (probe_kind[probe] != kind || probe_argument[probe] != argument) continue;
        // The timer position repeats every wrap, so a probe of another event
        // whole wraps away could stand in for this one. Only probes within
        // half a wrap of the nominal time belong to the event.
        distance = probe_time[probe] - nominal;
        if (distance > wrap * 5.0 || distance < -wrap * 5.0) continue;
        if (!probe_acquired[probe]) begin
          if (blind < 0 || (probe_time[probe] - nominal) ** 2 < (probe_time[blind] - nominal) ** 2) blind = probe;
          continue;
        end
        position = probe_position[probe] + wrap * int'($floor(real'(expected - probe_position[probe]) / wrap + 0.5));
        if (best < 0 || (position - expected < 0 ? expected - position : position - expected)
                        < (best_offset < 0 ? -best_offset : best_offset)) begin
          best = probe;
          best_offset = position - expected;
        end
      end
      if ((best < 0 || best_offset > slack || -best_offset > slack) && blind >= 0) begin
        failures++;
        $display("FAIL: event %0d (%s) landed at %.0f ns while the timer was not acquired, the case says read %0d cycle %0d (slack %0d)",
                 landing, landing_name(kind, argument), probe_time[blind], landing_words[3 + 6 * landing],
                 landing_words[4 + 6 * landing], slack);
      end else if (best < 0) begin
        failures++;
        $display("FAIL: event %0d (%s) never landed within half a wrap of %.0f ns, the case says read %0d cycle %0d (slack %0d)",
                 landing, landing_name(kind, argument), nominal, landing_words[3 + 6 * landing],
                 landing_words[4 + 6 * landing], slack);
      end else if (best_offset > slack || -best_offset > slack) begin
        failures++;
        $display("FAIL: event %0d (%s) landed at read %0d cycle %0d, the case says read %0d cycle %0d (slack %0d)",
                 landing, landing_name(kind, argument), (expected + best_offset) / 128, (expected + best_offset) % 128,
                 landing_words[3 + 6 * landing], landing_words[4 + 6 * landing], slack);
      end else
        $display("event %0d (%s) landed at read %0d cycle %0d at %.0f ns, %0d cycles from the case", landing,
                 landing_name(kind, argument), (expected + best_offset) / 128, (expected + best_offset) % 128,
                 probe_time[best], best_offset);
    end
  endtask

  // LINK AND TIMER LOG
  // Framing, the live set and the timer are only logged, for the results of
  // the restart scenarios. Every check stays at the pins.
`ifndef NETLIST_SLOT_BITS
  always @(dut.rx_framed) $display("link log: %.0f ns framed %08b", $realtime, dut.rx_framed);
  always @(dut.live) $display("link log: %.0f ns live %08b", $realtime, dut.live);
  always @(dut.timer_acquired) $display("link log: %.0f ns timer %s", $realtime,
                                        dut.timer_acquired ? "acquired" : "not acquired");
`endif

  // PROGRESS
  initial
    if ($test$plusargs("progress")) begin
      wait (loaded);
      forever begin
        #(1000000.0);
        $display("progress: %.0f us, %0d cells checked exactly, %0d failures", $realtime / 1000.0, cells_exact,
                 failures);
        $fflush;
      end
    end

  // QSPI HOST
  task automatic clock_out(input logic [3:0] nibble);
    host_io = nibble;
    #(SCLK_HALF_NS) qspi_sclk = 1'b1;
    #(SCLK_HALF_NS) qspi_sclk = 1'b0;
  endtask

  // last address rise of a read, last data rise of a write
  real transfer_rise;

  task automatic transfer(input logic [7:0] command, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [7:0] status, input real gap = CS_GAP_NS);
    logic [39:0] response;
    response = '0;
    qspi_cs_n = 1'b0;
    host_oe = 1'b1;
    for (int nibble = 1; nibble >= 0; nibble--) clock_out(command[4 * nibble +: 4]);
    for (int nibble = 5; nibble >= 0; nibble--) clock_out(address[4 * nibble +: 4]);
    transfer_rise = $realtime - SCLK_HALF_NS;
    if (command == 8'h02) begin
      for (int nibble = 7; nibble >= 0; nibble--) clock_out(data[4 * nibble +: 4]);
      transfer_rise = $realtime - SCLK_HALF_NS;
    end else begin
      host_oe = 1'b0;
      for (int clock = 0; clock < 8; clock++) clock_out(4'h0);
      for (int nibble = 9; nibble >= 0; nibble--) begin
        #(SCLK_HALF_NS) qspi_sclk = 1'b1;
        response[4 * nibble +: 4] = qspi_io;
        #(SCLK_HALF_NS) qspi_sclk = 1'b0;
      end
    end
    host_oe = 1'b0;
    #(SCLK_HALF_NS) qspi_cs_n = 1'b1;
    #(gap);
    {read_data, status} = response;
  endtask

  task automatic register_read(input logic [23:0] address, output logic [31:0] read_data,
                               output logic [7:0] status);
    for (int attempt = 0; attempt < 16; attempt++) begin
      transfer(8'h0B, address, 32'h0, read_data, status);
      if (status[7]) return;
    end
    fail($sformatf("host: read of %06x never ready", address), 1'b1);
  endtask

  function automatic real deadline(input int stream_index);
    return stream_start + stream_index * SLOT_NS + delay_min;
  endfunction

  bit host_done = 1'b0;

  // BURST TRANSFERS
  // A write block in burst.hex holds the words, the cut word last. A read
  // block holds three words for each word read: the model's value, the
  // value of its other outcome and the compare mask.
  localparam logic [7:0] CMD_BURST_WRITE = 8'h32;
  localparam logic [7:0] CMD_BURST_READ  = 8'h6B;

  task automatic burst_start(input logic [7:0] command, input logic [23:0] address);
    qspi_cs_n = 1'b0;
    host_oe = 1'b1;
    for (int nibble = 1; nibble >= 0; nibble--) clock_out(command[4 * nibble +: 4]);
    for (int nibble = 5; nibble >= 0; nibble--) clock_out(address[4 * nibble +: 4]);
    transfer_rise = $realtime - SCLK_HALF_NS;
  endtask

  task automatic burst_end();
    host_oe = 1'b0;
    #(SCLK_HALF_NS) qspi_cs_n = 1'b1;
    #(CS_GAP_NS);
  endtask

  task automatic burst_write(input logic [23:0] address, input int count, input int cut, input int block);
    logic [31:0] word;
    real         started;
    started = $realtime;
    burst_start(CMD_BURST_WRITE, address);
    for (int index = 0; index < count; index++) begin
      word = burst_words[block + index];
      for (int nibble = 7; nibble >= 0; nibble--) clock_out(word[4 * nibble +: 4]);
    end
    // a word cut short by CS_N
    word = burst_words[block + count];
    for (int nibble = 7; nibble > 7 - cut; nibble--) clock_out(word[4 * nibble +: 4]);
    burst_end();
    $display("host: %.0f ns burst write of %0d words from %06x%s, %.0f ns from CS_N low", $realtime, count, address,
             cut != 0 ? $sformatf(" and %0d nibbles of one more", cut) : "", $realtime - started);
  endtask

  task automatic burst_read(input logic [23:0] address, input int count, input int block, input logic [31:0] flags);
    logic [31:0] word;
    logic [31:0] expected_word;
    logic [31:0] other;
    logic [31:0] mask;
    bit          first;
    bit          second;
    int          compared;
    int          firsts;
    int          seconds;
    int          undriven;
    int          wrong;
    string       report;
    real         started;
    started = $realtime;
    compared = 0;
    firsts = 0;
    seconds = 0;
    undriven = 0;
    wrong = 0;
    burst_start(CMD_BURST_READ, address);
    host_oe = 1'b0;
    for (int clock = 0; clock < 8; clock++) clock_out(4'h0);
    for (int index = 0; index < count; index++) begin
      for (int nibble = 7; nibble >= 0; nibble--) begin
        #(SCLK_HALF_NS) qspi_sclk = 1'b1;
        word[4 * nibble +: 4] = qspi_io;
        #(SCLK_HALF_NS) qspi_sclk = 1'b0;
      end
      undriven += $isunknown(word);
      expected_word = burst_words[block + 3 * index];
      other = burst_words[block + 3 * index + 1];
      mask = burst_words[block + 3 * index + 2];
      if (mask == 0) continue;
      compared++;
      first = ((word ^ expected_word) & mask) === 32'd0;
      second = ((word ^ other) & mask) === 32'd0;
      if (first && !second) firsts++;
      if (second && !first) seconds++;
      // flags[2]: a copy's end, where no word of the other outcome may follow one of the first
      if (flags[2] && second && !first && firsts != 0 && wrong == 0) begin
        wrong++;
        report = {report, $sformatf("\nFAIL: %.0f ns host: burst read from %06x word %0d (%06x) copied after a word that was not",
                                    $realtime, address, index, address + 24'(index))};
      end
      if (!first && !second) begin
        wrong++;
        if (wrong <= 8)
          report = {report, $sformatf("\nFAIL: %.0f ns host: burst read from %06x word %0d (%06x) reads %08x, model gives %08x%s under %08x",
                                      $realtime, address, index, address + 24'(index), word, expected_word,
                                      other != expected_word ? $sformatf(" or %08x", other) : "", mask)};
      end
    end
    burst_end();
    burst_compared += compared;
    // flags[1]: the port may ignore a transfer that starts as the management reset ends
    if (flags[1] && undriven == count) begin
      $display("host: %.0f ns burst read of %0d words from %06x ignored by the port", $realtime, count, address);
      return;
    end
    $display("host: %.0f ns burst read of %0d words from %06x, %0d compared, %0d as the model's first outcome only, %0d as its other only, %.0f ns from CS_N low",
             $realtime, count, address, compared, firsts, seconds, $realtime - started);
    if (wrong != 0) begin
      failures += wrong;
      $display("%s", report.substr(1, report.len() - 1));
    end
  endtask

  // PORT TIME MARKS
  real mark_time [64];
  int  burst_compared = 0;

  // A board reset in the middle of a transfer runs beside the host.
  real  reset_at;
  int   reset_hold;
  event reset_scheduled;

  always @(reset_scheduled) begin
    #(reset_at - $realtime);
    board_rst_n = 1'b0;
    #(reset_hold);
    board_rst_n = 1'b1;
  end

  // LANE DIAGNOSTICS
  // The compared bits of a read are set from the times of the lane's last
  // clear and of the read that first showed its echo, at 0.5 bit a ns.
  localparam logic [23:0] REG_LANE_CONTROL = 24'h000050;
  real         clear_rise [16] = '{default: -1.0};
  real         echo_rise [16] = '{default: -1.0};
  logic [31:0] kept [MAX_PIN_CHECKS];

  task automatic lane_counts(input logic [23:0] base, input int check);
    logic [31:0] flags;
    logic [31:0] errors;
    logic [31:0] compared_low;
    logic [31:0] compared_high;
    logic [31:0] word3;
    logic [7:0]  status;
    logic [7:0]  worst;
    longint      compared;
    real         capture;
    real         start;
    longint      low;
    longint      high;
    longint      error_low;
    longint      error_high;
    int          lane;
    string       name;
    flags = lane_words[12 * check];
    lane = base[6:3];
    name = $sformatf("lane check %0d (link %0d lane %0d)", check, lane / 2, lane % 2);
    register_read(base, errors, status);
    capture = transfer_rise;
    worst = status;
    compared_low = '0;
    if (!flags[9]) begin
      register_read(base | 24'd1, compared_low, status);
      worst |= status;
    end
    compared_high = '0;
    if (flags[4]) begin
      register_read(base | 24'd2, compared_high, status);
      worst |= status;
    end
    register_read(base | 24'd3, word3, status);
    worst |= status;
    compared = {compared_high[15:0], compared_low};
    $display("host: %.0f ns %s: %0d errors, %0d bits compared, %0d lock losses, locked %0d, clear echo %0d, insert echo %0d",
             $realtime, name, errors, compared, word3[15:0], word3[29], word3[30], word3[28]);
    if (worst[0]) begin
      fail($sformatf("host: %s refused", name), 1'b1);
      return;
    end
    if (flags[0] && word3[29] != flags[1])
      fail($sformatf("host: %s %s, %s expected", name, word3[29] ? "locked" : "not locked",
                     flags[1] ? "locked" : "unlocked"), 1'b1);
    if (flags[5] && word3[30] != flags[6])
      fail($sformatf("host: %s clear echo %0d, %0d expected", name, word3[30], flags[6]), 1'b1);
    if (flags[7] && word3[28] != flags[8])
      fail($sformatf("host: %s insert echo %0d, %0d expected", name, word3[28], flags[8]), 1'b1);
    if (word3[15:0] < lane_words[12 * check + 3] || word3[15:0] > lane_words[12 * check + 4])
      fail($sformatf("host: %s %0d lock losses, %0d to %0d expected", name, word3[15:0], lane_words[12 * check + 3],
                     lane_words[12 * check + 4]), 1'b1);
    // compared bits of the dwell
    if (flags[2]) begin
      start = echo_rise[lane] > clear_rise[lane] ? echo_rise[lane] : clear_rise[lane];
      low = longint'($floor((capture - start - lane_words[12 * check + 5]) / 2.0));
      high = longint'($ceil((capture - clear_rise[lane] + lane_words[12 * check + 6]) / 2.0));
      if (clear_rise[lane] < 0.0) fail($sformatf("host: %s read with no clear written before", name), 1'b1);
    end else begin
      low = lane_words[12 * check + 8];
      high = lane_words[12 * check + 9];
    end
    if (!flags[9] && (compared < low || compared > high))
      fail($sformatf("host: %s compared %0d bits, %0d to %0d expected", name, compared, low, high), 1'b1);
    // one error per eye period
    error_low = lane_words[12 * check + 1];
    error_high = lane_words[12 * check + 2];
    if (flags[3]) begin
      error_low = compared / lane_words[12 * check + 7];
      error_high = (compared + lane_words[12 * check + 7] - 1) / lane_words[12 * check + 7];
      if (error_low < lane_words[12 * check + 1]) error_low = lane_words[12 * check + 1];
    end
    if (errors < error_low || errors > error_high)
      fail($sformatf("host: %s counted %0d errors, %0d to %0d expected", name, errors, error_low, error_high), 1'b1);
  endtask

  task automatic check_fields(input logic [23:0] address, input logic [31:0] value, input int block);
    int          fields;
    logic [31:0] setting;
    logic [31:0] field;
    fields = field_words[block];
    for (int number = 0; number < fields; number++) begin
      setting = field_words[block + 1 + 3 * number];
      field = (value >> setting[7:0]) & ((32'd1 << setting[15:8]) - 32'd1);
      if (field < field_words[block + 2 + 3 * number] || field > field_words[block + 3 + 3 * number])
        fail($sformatf("host: %06x reads %08x, bits %0d to %0d are %0d, %0d to %0d expected", address, value,
                       setting[7:0] + setting[15:8] - 1, setting[7:0], field, field_words[block + 2 + 3 * number],
                       field_words[block + 3 + 3 * number]), 1'b1);
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic [7:0]  status;
    int          operation;
    logic [23:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          argument;
    int          writes;
    int          refusals;
    real         write_end;
    wait (loaded);
    #(20000.0);
    writes = 0;
    refusals = 0;
    for (int step = 0; step < config_words[14]; step++) begin
      operation = host_words[5 * step];
      address   = host_words[5 * step + 1][23:0];
      data      = host_words[5 * step + 2];
      mask      = host_words[5 * step + 3];
      argument  = host_words[5 * step + 4];
      case (operation)
        OP_WRITE: begin
          if (plant == 3 && writes == 0 && data[15]) data[12] = ~data[12];
          transfer(8'h02, address, data, read_data, status, argument != 0 ? real'(argument) : CS_GAP_NS);
          note_write(address, data);
          if (address >= REG_LANE_CONTROL && address < REG_LANE_CONTROL + 16 && data[8])
            clear_rise[address[3:0]] = transfer_rise;
          if (address == 24'h000005 || (address >= 24'h000040 && address < REG_LANE_CONTROL + 16))
            $display("host: %.0f ns %08x written to %06x", $realtime, data, address);
          writes++;
        end
        OP_WRITE_CHECKED: begin
          transfer(8'h02, address, data, read_data, status);
          note_write(address, data);
          write_end = $realtime - CS_GAP_NS;
          $display("host: %.0f ns %08x written to %06x", $realtime, data, address);
          register_read(REG_LAST_STATUS, read_data, status);
          if (read_data[2:0] != 3'd0 || status[0])
            fail($sformatf("host: write %08x to %06x refused, last status %0x", data, address, read_data[2:0]),
                 1'b1);
        end
        // repeat a write that was refused, as the host must while clk_sym is in reset
        OP_WRITE_RETRY: begin
          int attempt;
          for (attempt = 0; attempt < 64; attempt++) begin
            transfer(8'h02, address, data, read_data, status);
            write_end = $realtime - CS_GAP_NS;
            note_write(address, data);
            register_read(REG_LAST_STATUS, read_data, status);
            if (read_data[2:0] == 3'd0 && !status[0]) break;
            refusals++;
            #(argument);
          end
          if (attempt == 64) fail($sformatf("host: write %08x to %06x refused 64 times", data, address), 1'b1);
          else if (attempt > 0) $display("host: %.0f ns %08x written to %06x after %0d refusals", $realtime, data,
                                         address, attempt);
          writes++;
        end
        OP_READ: begin
          register_read(address, read_data, status);
          if (status[0] || (read_data & mask) != (data & mask))
            fail($sformatf("host: read %06x gave %08x status %02x, expected %08x under %08x",
                           address, read_data, status, data, mask), 1'b1);
          else if (address != 24'h000000)
            $display("host: %.0f ns %06x reads %08x", $realtime, address, read_data);
        end
        // either the value or, while its domain is in reset, the error value
        OP_READ_ANY: begin
          register_read(address, read_data, status);
          if (status[0] && read_data != ERROR_VALUE)
            fail($sformatf("host: refused read of %06x gave %08x", address, read_data), 1'b1);
          else if (!status[0] && (read_data & mask) != (data & mask))
            fail($sformatf("host: read %06x gave %08x status %02x, expected %08x under %08x",
                           address, read_data, status, data, mask), 1'b1);
          $display("host: %.0f ns %06x reads %08x status %02x", $realtime, address, read_data, status);
        end
        OP_READ_REFUSED: begin
          register_read(address, read_data, status);
          if (!status[0] || read_data != ERROR_VALUE)
            fail($sformatf("host: read %06x gave %08x status %02x, refusal expected", address, read_data, status),
                 1'b1);
          $display("host: %.0f ns %06x refused with %08x status %02x", $realtime, address, read_data, status);
        end
        OP_POLL: begin
          real limit;
          limit = argument != 0 ? deadline(argument) : $realtime + 500000.0;
          do begin
            register_read(address, read_data, status);
            if (!status[0] && (read_data & mask) == (data & mask)) break;
          end while ($realtime < limit);
          if (status[0] || (read_data & mask) != (data & mask)) begin
            fail($sformatf("host: %06x reads %08x at the deadline, waiting for %08x under %08x",
                           address, read_data, data, mask), 1'b1);
            for (int link = 0; link < 8; link++) begin
              register_read(REG_LINK_BASE + link, read_data, status);
              $display("host: link %0d register reads %08x", link, read_data);
            end
          end else
            $display("host: %.0f ns %06x reads %08x", $realtime, address, read_data);
        end
        // the last checked write must have ended before the deadline
        OP_DEADLINE:
          if (write_end > deadline(argument))
            fail($sformatf("host: late by %.0f ns for stream cell %0d", write_end - deadline(argument), argument),
                 1'b1);
        OP_WAIT_UNTIL:
          if ($realtime > data) fail($sformatf("host: late by %.0f ns for a timed transfer", $realtime - data), 1'b1);
          else #(data - $realtime);
        // the acquiring link, for the latency check; mask names the link
        // expected (0 to 7), any link (8) or any but the first one read (9)
        OP_TIMER: begin
          register_read(REG_TIMER, read_data, status);
          $display("host: %.0f ns timer reads %08x status %02x", $realtime, read_data, status);
          if (status[0] || !read_data[12]) begin
            fail($sformatf("host: timer not acquired (%08x, status %02x)", read_data, status), 1'b1);
          end else begin
            acquiring[data[0]] = read_data[15:13];
            if (!data[0]) begin
              reference_arrival = link_done(read_data[15:13], 0);
              first_arrival = reference_arrival;
            end
            // data bit 1: this link sets the phase reference from now on
            if (data[1]) name_reference(read_data[15:13]);
            if (mask < 8 && read_data[15:13] != mask)
              fail($sformatf("host: timer acquired from link %0d, link %0d expected", read_data[15:13], mask), 1'b1);
            if (mask == 9 && read_data[15:13] == acquiring[0])
              fail($sformatf("host: timer acquired again from link %0d, another link expected", acquiring[0]), 1'b1);
          end
        end
        OP_COUNTER: begin
          register_read(address, read_data, status);
          if (status[0] || read_data < data || read_data > mask)
            fail($sformatf("host: counter %06x reads %0d status %02x, model gives %0d to %0d", address, read_data,
                           status, data, mask), 1'b1);
          else
            $display("host: counter %06x reads %0d, model gives %0d to %0d", address, read_data, data, mask);
        end
        // capture host procedure: count, word 63 of the entry, the chosen words, count again
        OP_CAPTURE: begin
          logic [15:0] count;
          logic [15:0] sequence_number;
          logic [23:0] entry_base;
          int          block;
          int          words;
          block = mask * 128;
          words = capture_words[block];
          register_read(24'h410000 | (address[2:0] << 10), read_data, status);
          count = read_data[15:0];
          if (status[0] || read_data != data)
            fail($sformatf("host: capture count of link %0d reads %08x status %02x, model gives %0d", address[2:0],
                           read_data, status, data), 1'b1);
          sequence_number = count - 16'(argument);
          entry_base = 24'h400000 | (address[2:0] << 10) | (sequence_number[3:0] << 6);
          for (int pair = 0; pair < words; pair++) begin
            register_read(entry_base | capture_words[block + 1 + 2 * pair][5:0], read_data, status);
            if (status[0] || read_data != capture_words[block + 2 + 2 * pair])
              fail($sformatf("host: capture %0d of link %0d word %0d reads %08x status %02x, model gives %08x",
                             sequence_number, address[2:0], capture_words[block + 1 + 2 * pair], read_data, status,
                             capture_words[block + 2 + 2 * pair]), 1'b1);
          end
          register_read(24'h410000 | (address[2:0] << 10), read_data, status);
          if (status[0] || read_data[15:0] - sequence_number > 16)
            fail($sformatf("host: capture count of link %0d moved to %0d while capture %0d was read", address[2:0],
                           read_data[15:0], sequence_number), 1'b1);
          $display("host: %.0f ns capture %0d of link %0d, %0d words read, count %0d", $realtime, sequence_number,
                   address[2:0], words, count);
        end
        // The host procedure of the interface note on capture count - back. A
        // block without words is a capture cut by a clk_dec reset, which must
        // stop at step 2, and any capture that passes it must be the model's.
        OP_CAPTURE_STEPS: begin
          logic [15:0] count;
          logic [15:0] sequence_number;
          logic [23:0] entry_base;
          int          block;
          int          words;
          block = mask * 128;
          words = capture_words[block];
          register_read(24'h410000 | (address[2:0] << 10), read_data, status);
          count = read_data[15:0];
          if (status[0] || read_data != data)
            fail($sformatf("host: capture count of link %0d reads %08x status %02x, model gives %0d", address[2:0],
                           read_data, status, data), 1'b1);
          sequence_number = count - 16'(argument);
          entry_base = 24'h400000 | (address[2:0] << 10) | (sequence_number[3:0] << 6);
          register_read(entry_base | 24'd63, read_data, status);
          if (status[0]) begin
            fail($sformatf("host: word 63 of capture %0d of link %0d refused, status %02x", sequence_number,
                           address[2:0], status), 1'b1);
          end else if (read_data[15:0] != sequence_number) begin
            $display("host: %.0f ns capture %0d of link %0d stops at step 2, word 63 reads %08x", $realtime,
                     sequence_number, address[2:0], read_data);
            if (words != 0)
              fail($sformatf("host: capture %0d of link %0d stops at step 2 with word 63 %08x, the model has it complete as %08x",
                             sequence_number, address[2:0], read_data, capture_words[block + 2]), 1'b1);
          end else if (words == 0) begin
            fail($sformatf("host: capture %0d of link %0d, cut by the clk_dec reset, passes step 2 with word 63 %08x",
                           sequence_number, address[2:0], read_data), 1'b1);
          end else begin
            if (read_data != capture_words[block + 2])
              fail($sformatf("host: capture %0d of link %0d word 63 reads %08x, model gives %08x", sequence_number,
                             address[2:0], read_data, capture_words[block + 2]), 1'b1);
            for (int pair = 1; pair < words; pair++) begin
              register_read(entry_base | capture_words[block + 1 + 2 * pair][5:0], read_data, status);
              if (status[0] || read_data != capture_words[block + 2 + 2 * pair])
                fail($sformatf("host: capture %0d of link %0d word %0d reads %08x status %02x, model gives %08x",
                               sequence_number, address[2:0], capture_words[block + 1 + 2 * pair], read_data, status,
                               capture_words[block + 2 + 2 * pair]), 1'b1);
            end
            register_read(24'h410000 | (address[2:0] << 10), read_data, status);
            if (status[0] || read_data[15:0] - sequence_number > 16)
              fail($sformatf("host: capture count of link %0d moved to %0d while capture %0d was read", address[2:0],
                             read_data[15:0], sequence_number), 1'b1);
            $display("host: %.0f ns capture %0d of link %0d passes, %0d words read, count %0d", $realtime,
                     sequence_number, address[2:0], words, count);
          end
        end
        // the value, or a refusal with the error value and the in-reset flag
        OP_READ_AFTER: begin
          register_read(address, read_data, status);
          if (status[0] ? (read_data != ERROR_VALUE || !status[1]) : (read_data & mask) != (data & mask))
            fail($sformatf("host: read %06x gave %08x status %02x, expected %08x under %08x or a refusal in reset",
                           address, read_data, status, data, mask), 1'b1);
          $display("host: %.0f ns %06x reads %08x status %02x", $realtime, address, read_data, status);
        end
        OP_AIM: begin
          int seen;
          seen = hold_starts;
          fork
            wait (hold_starts > seen);
            #(200000.0);
          join_any
          disable fork;
          if (hold_starts == seen) fail("host: no lock hold began for an aimed access", 1'b1);
          else begin
            $display("host: %.0f ns lock hold began, access aimed %0d ns later", hold_start, data);
            #(hold_start + data - $realtime);
          end
        end
        // one transfer, no retry: ignored (not ready) or the value
        OP_ONCE: begin
          transfer(8'h0B, address, 32'h0, read_data, status);
          if (status[7] ? (status[0] || (read_data & mask) != (data & mask)) : argument != 0)
            fail($sformatf("host: single read of %06x gave %08x status %02x, expected %s%08x under %08x", address,
                           read_data, status, argument != 0 ? "" : "no answer or ", data, mask), 1'b1);
          $display("host: %.0f ns single read of %06x gave %08x status %02x", $realtime, address, read_data, status);
        end
        OP_SHOW: begin
          register_read(address, read_data, status);
          $display("host: %06x reads %08x status %02x", address, read_data, status);
        end
        OP_PRELOAD: begin
          preload_page = address[0];
          preload_block = argument;
          -> preload_start;
          $display("host: %.0f ns page %0d loaded directly from block %0d", $realtime, address[0], argument);
        end
        // the board reset pin held low for the given time, while the links keep sending
        OP_BOARD_RESET: begin
          $display("host: %.0f ns board reset for %0d ns", $realtime, argument);
          board_rst_n = 1'b0;
          #(argument);
          board_rst_n = 1'b1;
        end
        // word 0 captures the lane's counts and clear echo for word 3
        OP_LANE_POLL: begin
          real limit;
          real capture;
          limit = $realtime + argument * 1000.0;
          do begin
            register_read({address[23:3], 3'd0}, read_data, status);
            capture = transfer_rise;
            register_read(address, read_data, status);
            if (!status[0] && (read_data & mask) == (data & mask)) break;
          end while ($realtime < limit);
          if (status[0] || (read_data & mask) != (data & mask))
            fail($sformatf("host: %06x reads %08x status %02x at the deadline, waiting for %08x under %08x", address,
                           read_data, status, data, mask), 1'b1);
          else begin
            echo_rise[address[6:3]] = capture;
            $display("host: %.0f ns %06x reads %08x", $realtime, address, read_data);
          end
        end
        OP_LANE_COUNTS: lane_counts(address, argument);
        // Word 5 against the tap that the lane's DELAYF holds, which must not
        // move while it is read. The pair is in argument 3:0, and a planted
        // offset in 15:8 shows that the check can fail. Bits 20:16 give the
        // tap field's place, 16 for the chosen tap of word 4.
        OP_TAP_WORD: begin
          real asked;
          int  pair;
          int  told;
          int  field;
          asked = $realtime;
          pair = argument[3:0];
          field = argument[20:16];
          register_read(address, read_data, status);
          told = tap_now[pair] + int'($signed(argument[15:8]));
          $display("host: %.0f ns %06x reads %08x, the DELAYF of input pair %0d holds tap %0d", $realtime, address,
                   read_data, pair, tap_now[pair]);
          if (status[0])
            fail($sformatf("host: read of %06x refused", address), 1'b1);
          else if (tap_moved[pair] >= asked)
            fail($sformatf("host: the DELAYF of input pair %0d moved at %.0f ns while %06x was read", pair,
                           tap_moved[pair], address), 1'b1);
          else if (int'((read_data >> field) & 32'h7F) != told || (read_data & mask) != (data & mask))
            fail($sformatf("host: %06x reads %08x, tap %0d where the DELAYF of input pair %0d holds %0d, %08x expected under %08x",
                           address, read_data, (read_data >> field) & 32'h7F, pair, told, data, mask), 1'b1);
        end
        // The chosen tap of word 4 must lie at least data taps inside the run
        // of a kept word 4 from a training on a clean line.
        OP_EYE_MARGIN: begin
          int chosen;
          int first;
          int last;
          register_read(address, read_data, status);
          chosen = int'(read_data[22:16]);
          first = int'(kept[argument][6:0]);
          last = int'(kept[argument][14:8]);
          $display("host: %.0f ns %06x reads %08x, chosen tap %0d, clean run %0d to %0d kept, %0d taps of wander needed",
                   $realtime, address, read_data, chosen, first, last, data);
          if (status[0] || !read_data[31] || !kept[argument][31])
            fail($sformatf("host: %06x reads %08x status %02x, kept %08x, a valid trained eye expected in both", address,
                           read_data, status, kept[argument]), 1'b1);
          else if (chosen - first < int'(data) || last - chosen < int'(data))
            fail($sformatf("host: %06x chose tap %0d, %0d taps from the first and %0d from the last of the clean run %0d to %0d, at least %0d expected",
                           address, chosen, chosen - first, last - chosen, first, last, data), 1'b1);
        end
        OP_DWELL: #(data);
        OP_KEEP: begin
          register_read(address, read_data, status);
          kept[argument] = read_data;
          if (status[0]) fail($sformatf("host: read of %06x to keep refused", address), 1'b1);
          $display("host: %.0f ns %06x reads %08x, kept", $realtime, address, read_data);
        end
        OP_SAME: begin
          register_read(address, read_data, status);
          if (status[0] || ((read_data ^ kept[argument]) & mask) != 0)
            fail($sformatf("host: %06x reads %08x status %02x, %08x kept, compared under %08x", address, read_data,
                           status, kept[argument], mask), 1'b1);
          else
            $display("host: %.0f ns %06x reads %08x, as kept under %08x", $realtime, address, read_data, mask);
        end
        OP_FIELDS: begin
          register_read(address, read_data, status);
          if (status[0]) fail($sformatf("host: read of %06x refused", address), 1'b1);
          else check_fields(address, read_data, argument);
          $display("host: %.0f ns %06x reads %08x", $realtime, address, read_data);
        end
        OP_BURST_WRITE: burst_write(address, data, mask, argument);
        OP_BURST_READ: burst_read(address, data, argument, mask);
        // copy start, then COPY_STATUS polled until the copy is done
        OP_COPY: begin
          real started;
          int  polls;
          started = $realtime;
          transfer(8'h02, REG_FLIP, 32'h200, read_data, status);
          polls = 0;
          do begin
            register_read(REG_COPY_STATUS, read_data, status);
            polls++;
            if (polls == 1 && (status[0] || !read_data[0])) begin
              fail($sformatf("host: no copy running after its start, COPY_STATUS %08x status %02x", read_data, status),
                   1'b1);
              break;
            end
          end while (read_data[0] && $realtime < started + 2000000.0);
          if (status[0] || (read_data & mask) != (data & mask))
            fail($sformatf("host: COPY_STATUS reads %08x status %02x after %0d polls, model gives %08x under %08x",
                           read_data, status, polls, data, mask), 1'b1);
          $display("host: %.0f ns copy done after %0d polls, COPY_STATUS %08x, port time %.2f us", $realtime, polls,
                   read_data, ($realtime - started) / 1000.0);
          if (argument != 0 && $realtime - started > argument)
            fail($sformatf("host: copy port time %.2f us, at most %.2f us expected", ($realtime - started) / 1000.0,
                           argument / 1000.0), 1'b1);
        end
        OP_UPSET: begin
          upset_where = address[15:0];
          upset_bit = data;
          -> upset_start;
          $display("host: %.0f ns stored bit %0d of page %0d slot %0d output %0d inverted", $realtime, data, address[15],
                   address[14:3], address[2:0]);
        end
        // mask names the mark that a port time runs from, argument its limit in ns
        OP_MARK: begin
          mark_time[data] = $realtime;
          if (mask != 32'hFFFF_FFFF) begin
            $display("host: %.0f ns port time %0d: %.2f us from mark %0d", $realtime, data,
                     ($realtime - mark_time[mask]) / 1000.0, mask);
            if (argument != 0 && $realtime - mark_time[mask] > argument)
              fail($sformatf("host: port time %0d of %.2f us, at most %.2f us expected", data,
                             ($realtime - mark_time[mask]) / 1000.0, argument / 1000.0), 1'b1);
          end
        end
        // the board reset pin from a given time, while the host goes on
        OP_RESET_AT: begin
          $display("host: %.0f ns board reset scheduled at %0d ns for %0d ns", $realtime, data, argument);
          reset_at = data;
          reset_hold = argument;
          -> reset_scheduled;
        end
        // the next transfer starts data ns after the next release of a domain,
        // which must not have come already since the reset at argument ns
        OP_AIM_RELEASE: begin
          int seen;
          seen = releases[address];
          if (seen > 0 && seen <= MAX_RELEASES && release_time[address][seen - 1] >= argument)
            fail($sformatf("host: domain %0d released at %.0f ns, before the transfer aimed at it", address,
                           release_time[address][seen - 1]), 1'b1);
          fork
            wait (releases[address] > seen);
            #(200000.0);
          join_any
          disable fork;
          if (releases[address] == seen) fail($sformatf("host: domain %0d never released", address), 1'b1);
          else #(data);
        end
        // A write whose last data rise must land a set time after the lock
        // hold begins, later than the transfer could start from there. The
        // host sends the rest of the first word at once and holds SCLK low
        // before its last nibble. The block holds the time, then the words.
        OP_AIMED_WRITE: begin
          int          seen;
          real         target;
          logic [31:0] word;
          seen = hold_starts;
          burst_start(data == 0 ? 8'h02 : CMD_BURST_WRITE, address);
          word = burst_words[argument + 1];
          for (int nibble = 7; nibble > 0; nibble--) clock_out(word[4 * nibble +: 4]);
          host_io = word[3:0];
          fork
            wait (hold_starts > seen);
            #(200000.0);
          join_any
          disable fork;
          if (hold_starts == seen) fail("host: no lock hold began for an aimed write", 1'b1);
          target = hold_start + burst_words[argument];
          if ($realtime > target) fail($sformatf("host: late by %.0f ns for an aimed write", $realtime - target), 1'b1);
          else #(target - $realtime);
          qspi_sclk = 1'b1;
          transfer_rise = $realtime;
          #(SCLK_HALF_NS) qspi_sclk = 1'b0;
          for (int index = 1; index < data; index++) begin
            word = burst_words[argument + 1 + index];
            for (int nibble = 7; nibble >= 0; nibble--) clock_out(word[4 * nibble +: 4]);
          end
          burst_end();
          $display("host: %.0f ns aimed write of %0d words to %06x, last data rise of the first word at %.0f ns, %.0f ns after the lock hold began",
                   $realtime, data == 0 ? 1 : data, address, transfer_rise, transfer_rise - hold_start);
        end
        OP_END: host_done = 1'b1;
        default: fail($sformatf("host: unknown operation %0d", operation));
      endcase
    end
    $display("host: %0d calendar writes, %0d refused and repeated, program finished at %.0f ns", writes, refusals,
             $realtime);
  end

  // END OF RUN
  initial begin
    int  missing;
    real pin_latency;
    real arrival;
    wait (loaded);
    for (int check = 0; check < MAX_CHECKS; check++)
      for (int out = 0; out < 8; out++) begin
        stop_seen[check][out] = -1.0;
        stop_symbol[check][out] = -2;
      end
    #(end_time);
    // The host may read counters after the checked window, up to the end of the stimulus.
    fork
      wait (host_done);
      #(500000.0 + (stream_cells - check_last) * SLOT_NS + (links_idle ? host_end - end_time : 0.0));
    join_any
    missing = 0;
    for (int index = first_exact; index <= check_last; index++)
      for (int out = 0; out < 8; out++)
        if (modes[index * 8 + out][3:0] == MODE_EXACT && !seen[index * 8 + out]) begin
          missing++;
          if (missing <= 8) fail($sformatf("output %0d index %0d: no cell", out, index));
        end
    if (missing > 8) fail($sformatf("%0d expected cells never arrived", missing));
    for (int out = 0; out < 8 && !links_idle; out++)
      $display("output %0d: %0d data cells in output indices %0d to %0d, %.2f MB/s", out, data_per_output[out],
               first_exact, check_last, data_per_output[out] * 100.0 / (check_last - first_exact + 1));
    $display("exact cells missing: %0d", missing);
    if (!host_done) fail("host program did not finish", 1'b1);

    // Latency exactness: from the acquiring link's cell arrival to each
    // output's lane 0 is 6 slots within the stated window.
    if (links_idle) begin
      $display("no cell traffic, %0d burst words compared with the model", burst_compared);
      if (burst_compared == 0) fail("no burst word compared with the model", 1'b1);
    end else if (acquiring[0] < 0) begin
      fail("acquiring link never read", 1'b1);
    end else begin
      arrival = first_arrival;
      for (int out = 0; out < 8; out++) begin
        pin_latency = latency[out] - arrival;
        $display("output %0d: synchronized from %.0f ns, latency %.3f ns from link %0d, phase moved up to %.3f ns",
                 out, first_synced_time[out], pin_latency + 6 * SLOT_NS, acquiring[0], phase_moved[out]);
        if (!synced[out] || pin_latency < latency_low - drift_amplitude || pin_latency > latency_high + drift_amplitude)
          fail($sformatf("output %0d: latency %.3f ns from the acquiring link, %.3f to %.3f ns allowed", out,
                         pin_latency + 6 * SLOT_NS, latency_low + 6 * SLOT_NS, latency_high + 6 * SLOT_NS), 1'b1);
        // The timer moves only in whole clk_sym cycles, so a phase more than
        // half a cycle from the stated one means that aimed events missed.
        if (synced[out] && phase_stated && (pin_latency - stated_phase > 5.0 || stated_phase - pin_latency > 5.0))
          fail($sformatf("output %0d: latency %.3f ns, events were placed for %.3f ns", out, pin_latency + 6 * SLOT_NS,
                         stated_phase + 6 * SLOT_NS), 1'b1);
        // after a reference read, the last phase against the named link at its delay in force at the end
        if (reference_reads > 0) begin
          pin_latency = last_phase[out] - link_done(acquiring[0], cell_at($realtime));
          $display("output %0d: latency %.3f ns at the end from link %0d, named by the last reference read", out,
                   pin_latency + 6 * SLOT_NS, acquiring[0]);
          if (pin_latency < latency_low - drift_amplitude || pin_latency > latency_high + drift_amplitude)
            fail($sformatf("output %0d: latency %.3f ns at the end from link %0d, %.3f to %.3f ns allowed", out,
                           pin_latency + 6 * SLOT_NS, acquiring[0], latency_low + 6 * SLOT_NS,
                           latency_high + 6 * SLOT_NS), 1'b1);
        end
        if (pending[out])
          fail($sformatf("output %0d: phase after the timer was taken again never judged, no reference timer read followed",
                         out), 1'b1);
      end
    end

    // Link loss: every output fed by the stopped input carries K30.7 or an
    // idle cell within the bound.
    for (int check = 0; check < loss_count; check++)
      for (int out = 0; out < 8; out++)
        if (loss_words[4 * check][out]) begin
          real stop;
          stop = loss_words[4 * check + 1];
          $display("stop %0d output %0d: input static from %.0f ns, first %s %.0f ns later", check, out, stop,
                   stop_symbol[check][out] == -1 ? "idle cell" : $sformatf("K30.7 (symbol %0d)", stop_symbol[check][out]),
                   stop_seen[check][out] - stop);
          if (stop_seen[check][out] < 0.0)
            fail($sformatf("stop %0d output %0d: no K30.7 or idle cell after the input stopped", check, out), 1'b1);
          else if (stop_seen[check][out] - stop > loss_words[4 * check + 2])
            fail($sformatf("stop %0d output %0d: first K30.7 or idle %.0f ns after the input stopped, %0d allowed",
                           check, out, stop_seen[check][out] - stop, loss_words[4 * check + 2]), 1'b1);
          // bit 16: no fill may come before the idle cell
          else if (loss_words[4 * check + 3][16] && stop_symbol[check][out] != -1)
            fail($sformatf("stop %0d output %0d: the fill began at symbol %0d, an idle cell with no fill before it expected",
                           check, out, stop_symbol[check][out]), 1'b1);
          else if (loss_words[4 * check + 3][15:0] != 0
                   && !(stop_symbol[check][out] >= loss_words[4 * check + 3][7:0]
                        && stop_symbol[check][out] <= loss_words[4 * check + 3][15:8]))
            fail($sformatf("stop %0d output %0d: the fill %s, symbols %0d to %0d expected from the cycle it was aimed at",
                           check, out, stop_symbol[check][out] < 0 ? "never cut a forwarded cell"
                           : $sformatf("began at symbol %0d", stop_symbol[check][out]),
                           loss_words[4 * check + 3][7:0], loss_words[4 * check + 3][15:8]), 1'b1);
        end

    check_alarms();
    check_aims();
    check_landings();
    check_pins();
    check_watches();
    check_kept();
    check_restart_steps();
    check_boundaries();

    $display("cells %0d, exactly checked %0d (data %0d), unsynchronized idle %0d, after the window %0d",
             cells_seen, cells_exact, cells_data, cells_unsync, cells_ignored);
    $display("runts %0d, realignments %0d, code errors %0d, %0d of them excused in windows, the rest before checking began",
             runts, realigns, violations, excused);
    $display("cells with a choice: %0d as predicted, %0d other outcomes, %0d cut short", window_predicted,
             window_other, window_cut);
    if (cells_exact == 0 && !links_idle) fail("no cell was checked");
    if (failures == 0) $display("PASS: %s", scenario_dir);
    else $display("FAIL: %0d failures in %s", failures, scenario_dir);
    $finish;
  end

endmodule
