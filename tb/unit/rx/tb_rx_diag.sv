`timescale 1ns / 1ps
module tb_rx_diag;
  import tb_8b10b_pkg::*;

  localparam int  TRAIN_SYMBOLS = 32;
  localparam int  TAP_STEP      = 8;
  localparam real CELL_NS       = 1280.0;
  localparam real FRAME_TIMEOUT = 400000.0;   // ns allowed for training and framing
  localparam int  SETTLE_CYCLES = 32;

  // trainer states, in the order of their declaration
  localparam int SWEEP_START = 1;
  localparam int MEASURE     = 5;
  localparam int EVALUATE    = 6;
  localparam int SWEEP_END   = 7;

  // SETTINGS
  real edge_phase;
  real sym_phase;
  real pad_delay [2];
  int  skew;            // lane symbols, positive when lane 1 is later
  real jitter;
  real drift;
  int  seed;
  bit  break_count;     // test switch: expect one bit error more than were sent
  bit  stop_on_fail;    // end the run at the first failure
  bit  no_reference;    // leave out the cycle-by-cycle comparison with the reference checker
  bit  taps_only;       // after the first sweep run only the tap read-back tests
  bit  reload_only;     // after the first sweep run only the tap reload tests
  bit  return_only;     // after the first sweep run only the input return in a sweep
  bit  errors_only;     // after the first sweep run only the line error cases
  bit  runs_only;       // end after the first sweep, whose runs must match the two switches below
  int  prefix_lane;     // this lane's eye must not cover tap 0
  int  tie_lane;        // this lane must show two clean runs of equal width
  int  reload_parts;    // tap reload tests to run: normal, hold, PRBS check, loopback from bit 0

  // CLOCKS AND RESETS
  logic clk_edge   = 1'b0;
  logic clk_link   = 1'b0;
  logic clk_sym    = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_sym_n  = 1'b0;
  logic rst_board_n = 1'b0;
  logic frame_loss_toggle = 1'b0;
  logic [1:0] rx_pad = 2'b00;

  // DUT
  logic        word_valid;
  logic [15:0] word_data;
  logic [1:0]  word_k;
  logic [1:0]  word_viol;
  logic [5:0]  word_index;
  logic        framed;
  logic        loss;
  logic [15:0] status;
  logic [31:0] lane_config       = '0;
  logic        lane_config_valid = 1'b0;
  logic        rx_test           = 1'b0;
  logic [1:0]  insert_echo       = 2'b00;
  logic [9:0]  loop_bits;
  logic        loop_valid;
  logic        query_take        = 1'b0;
  logic [3:0]  query_select      = '0;
  logic [31:0] query_data;

  link_rx #(
    .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
    .TAP_STEP      (TAP_STEP)
  ) dut (
    .clk_edge          (clk_edge),
    .clk_link          (clk_link),
    .clk_sym           (clk_sym),
    .rst_link_n        (rst_link_n),
    .rst_sym_n         (rst_sym_n),
    .rst_board_sym_n   (rst_board_n),
    .rx_pad            (rx_pad),
    .frame_loss_toggle (frame_loss_toggle),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_k            (word_k),
    .word_viol         (word_viol),
    .word_index        (word_index),
    .framed            (framed),
    .loss              (loss),
    .status            (status),
    .lane_config       (lane_config),
    .lane_config_valid (lane_config_valid),
    .rx_test           (rx_test),
    .insert_echo       (insert_echo),
    .loop_bits         (loop_bits),
    .loop_valid        (loop_valid),
    .query_take        (query_take),
    .query_select      (query_select),
    .query_data        (query_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("%t FAIL: %s", $realtime, message);
    if (stop_on_fail) finish_run();
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // CONFIG WORD
  function automatic logic [31:0] config_word(input int rx_mode, input int pattern, input int invert,
                                              input int tx_mode, input logic [6:0] tap0, input bit override0,
                                              input logic [6:0] tap1, input bit override1,
                                              input logic [1:0] clear_toggles);
    return {4'd0, 2'b00, clear_toggles, override1, tap1, override0, tap0,
            1'b0, 1'b0, 2'(tx_mode), 1'(invert), 1'(pattern), 2'(rx_mode)};
  endfunction

  // CELL CONTENT
  function automatic logic [7:0] cell_symbol(input int cell_number, input int symbol);
    int mixed;
    if (symbol < 2) return 8'hBC;
    if (symbol < 6) return 8'(cell_number >> (8 * (symbol - 2)));
    mixed = cell_number * 1103515245 + symbol * 40503 + 12345;
    return 8'(mixed >> 11) ^ 8'(symbol);
  endfunction

  logic [10:0] model_encode [1024];   // {k, rd, byte} to {rd after, code}

  // PAD SOURCE
  // Each lane sends cells or its PRBS, bit by bit at 2 ns. The PRBS follows
  // the generator of the specification: s[1..N], b = s[N] ^ s[M], shift
  // in b, send b ^ invert, lane 0 seeded all ones and lane 1 with s[1] = 1.
  // Flips invert single wire bits, and a slip drops or repeats one bit.
  localparam int CELLS  = 0;
  localparam int PRBS   = 1;
  localparam int QUIET  = 2;   // all zeros
  localparam int DROP   = 1;
  localparam int REPEAT = 2;

  real    start_time = 100.0;
  int     source [2];
  bit     prbs_pattern;
  bit     prbs_invert;
  longint sent [2];               // bits sent per lane
  longint flips0 [$];             // wire bit numbers to invert, ascending
  longint flips1 [$];
  longint slip_at   [2];
  int     slip_kind [2];

  function automatic real lane_delay(input int lane);
    real extra;
    extra = 0.0;
    if (lane == 1 && skew > 0) extra = 20.0 * skew;
    if (lane == 0 && skew < 0) extra = -20.0 * skew;
    return pad_delay[lane] + extra;
  endfunction

  function automatic real drift_at(input real t, input int lane);
    real x;
    x = (t + lane * 333333.0) / 1000000.0;
    x = x - $floor(x);
    return drift * (4.0 * (x < 0.5 ? x : 1.0 - x) - 1.0);
  endfunction

  function automatic logic [31:1] prbs_seed(input int lane);
    return lane == 0 ? '1 : 31'd1;
  endfunction

  function automatic bit prbs_feedback(input logic [31:1] state, input bit pattern);
    return pattern ? state[31] ^ state[28] : state[7] ^ state[6];
  endfunction

  function automatic bit take_flip(input int lane, input longint number);
    if (lane == 0) begin
      while (flips0.size() > 0 && flips0[0] < number) void'(flips0.pop_front());
      if (flips0.size() > 0 && flips0[0] == number) begin
        void'(flips0.pop_front());
        return 1;
      end
    end else begin
      while (flips1.size() > 0 && flips1[0] < number) void'(flips1.pop_front());
      if (flips1.size() > 0 && flips1[0] == number) begin
        void'(flips1.pop_front());
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic run_lane(input int lane);
    logic        rd;
    logic [10:0] encoded;
    logic [9:0]  code;
    logic [31:1] state;
    bit          running_prbs;
    bit          value;
    int          noise;
    int          lane_seed;
    real         target;
    rd           = 1'b0;
    running_prbs = 0;
    state        = prbs_seed(lane);
    lane_seed    = seed + 17 * lane;
    forever begin
      int symbol_number, cell_number, pos;
      symbol_number = int'(sent[lane] / 10);
      cell_number   = symbol_number / 64;
      pos           = symbol_number % 64;
      encoded = model_encode[{pos == 0, rd, cell_symbol(cell_number, 2 * pos + lane)}];
      rd      = encoded[10];
      code    = encoded[9:0];
      for (int b = 0; b < 10; b++) begin
        if (source[lane] == PRBS && !running_prbs) state = prbs_seed(lane);
        running_prbs = source[lane] == PRBS;
        if (running_prbs) begin
          if (slip_at[lane] == sent[lane] && slip_kind[lane] == DROP) begin
            value = prbs_feedback(state, prbs_pattern);
            state = {state[30:1], value};
          end
          value = prbs_feedback(state, prbs_pattern);
          if (!(slip_at[lane] == sent[lane] && slip_kind[lane] == REPEAT)) state = {state[30:1], value};
          value = value ^ prbs_invert;
        end else begin
          value = source[lane] == CELLS ? code[b] : 1'b0;
        end
        if (take_flip(lane, sent[lane])) value = !value;
        noise  = $random(lane_seed) % 1000;
        target = start_time + 2.0 * sent[lane] + lane_delay(lane)
               + drift_at($realtime, lane) + jitter * noise / 1000.0;
        if (target > $realtime) #(target - $realtime);
        rx_pad[lane] = value;
        sent[lane]++;
      end
    end
  endtask

  // wire bit number of a lane that leaves the pads after the given time
  function automatic longint bit_after(input int lane, input real t);
    return longint'($ceil((t - start_time - lane_delay(lane)) / 2.0)) + 2;
  endfunction

  task automatic set_source(input int kind, input bit pattern, input bit invert);
    prbs_pattern = pattern;
    prbs_invert  = invert;
    source[0]    = kind;
    source[1]    = kind;
  endtask

  // CLK_SYM CYCLES
  // sym_cycle counts rising edges. The reference checker below advances it.
  longint sym_cycle = 0;

  task automatic at_sym();
    @(posedge clk_sym);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_sym);
    #1;
  endtask

  task automatic set_config(input logic [31:0] value);
    at_sym();
    lane_config = value;
  endtask

  // DIAGNOSTIC QUERIES
  // query_take is high for one cycle and the word is read two cycles later,
  // then once more a cycle after that to see that it is held.
  longint capture_cycle [2];

  task automatic query(input int lane, input int word, output logic [31:0] data);
    logic [31:0] again;
    at_sym();
    query_take   = 1'b1;
    query_select = {1'(lane), 3'(word)};
    if (word == 0) capture_cycle[lane] = sym_cycle;
    at_sym();
    query_take = 1'b0;
    at_sym();
    data = query_data;
    if (word == 5 && data[8] && data[6:0] != delay_tap(lane))
      fail($sformatf("lane %0d word 5 shows tap %0d settled, its DELAYF is at tap %0d%s", lane, data[6:0],
                     delay_tap(lane), context_note()));
    at_sym();
    again = query_data;
    if (again !== data) fail($sformatf("lane %0d word %0d changed from %h to %h while selected", lane, word, data, again));
  endtask

  typedef struct packed {
    logic [31:0] errors;
    logic [47:0] compared;
    logic [15:0] losses;
    logic        locked;
    logic        clear_echo;
    logic        insert_echo;
  } counts_t;

  task automatic read_counts(input int lane, output counts_t counts);
    logic [31:0] word0, word1, word2, word3;
    query(lane, 0, word0);
    query(lane, 1, word1);
    query(lane, 2, word2);
    query(lane, 3, word3);
    if (word2[31:16] !== 16'd0 || word3[31] !== 1'b0 || word3[27:16] !== 12'd0)
      fail($sformatf("lane %0d count words carry stray bits: %h %h", lane, word2, word3));
    counts.errors      = word0;
    counts.compared    = {word2[15:0], word1};
    counts.losses      = word3[15:0];
    counts.locked      = word3[29];
    counts.clear_echo  = word3[30];
    counts.insert_echo = word3[28];
    if (counts.insert_echo !== insert_echo[lane])
      fail($sformatf("lane %0d word 3 shows insert echo %b, the transmitter gives %b", lane, counts.insert_echo,
                     insert_echo[lane]));
  endtask

  // REFERENCE CHECKER
  // The checker of the specification stepped bit by bit on the lane's
  // ring bits, with the RTL's two documented additions: a stopped ring costs
  // a lock, and an all-zero history is never clean. It takes the checker's
  // enable, clear and settings from the DUT and must agree with its lock
  // state in every cycle. The RTL adds the counts one cycle after the
  // comparison, and the model does the same.
  logic [30:0] ref_history  [2];
  logic [30:0] ref_lfsr     [2];
  int          ref_seen     [2];
  int          ref_run      [2];
  bit          ref_locked   [2];
  int          ref_window   [2];
  int          ref_errored  [2];
  logic [1:0]  ref_settings [2];
  longint      ref_errors   [2];
  longint      ref_compared [2];
  longint      ref_losses   [2];
  int          ref_stage_errors   [2];
  bit          ref_stage_compared [2];
  bit          ref_stage_loss     [2];
  longint      ref_lock_cycle  [2];   // sym_cycle of the last lock
  longint      ref_error_cycle [2];   // sym_cycle of the last bit error
  int          ref_faults = 0;

  function automatic longint saturate(input longint value, input int width);
    longint top;
    top = (longint'(1) << width) - 1;
    return value > top ? top : value;
  endfunction

  task automatic ref_reset(input int lane);
    ref_history[lane]        = '0;
    ref_lfsr[lane]           = '0;
    ref_seen[lane]           = 0;
    ref_run[lane]            = 0;
    ref_locked[lane]         = 0;
    ref_window[lane]         = 0;
    ref_errored[lane]        = 0;
    ref_settings[lane]       = 2'b00;
    ref_errors[lane]         = 0;
    ref_compared[lane]       = 0;
    ref_losses[lane]         = 0;
    ref_stage_errors[lane]   = 0;
    ref_stage_compared[lane] = 0;
    ref_stage_loss[lane]     = 0;
  endtask

  task automatic ref_seek(input int lane);
    ref_locked[lane]  = 0;
    ref_seen[lane]    = 0;
    ref_run[lane]     = 0;
    ref_history[lane] = '0;
  endtask

  task automatic ref_step(input int lane, input logic [4:0] bits, input bit valid, input bit enable,
                          input bit clear, input bit pattern, input bit invert);
    int  length, tap, wrong;
    bit  clean, restart, drop, received, expected;
    logic [30:0] mask;
    length = pattern ? 31 : 7;
    tap    = pattern ? 28 : 6;
    mask   = (31'd1 << length) - 1;

    // counts take the previous cycle's comparison
    if (clear) begin
      ref_errors[lane]   = 0;
      ref_compared[lane] = 0;
      ref_losses[lane]   = 0;
    end else begin
      if (ref_stage_compared[lane]) begin
        ref_errors[lane]   = saturate(ref_errors[lane] + ref_stage_errors[lane], 32);
        ref_compared[lane] = saturate(ref_compared[lane] + 5, 48);
      end
      if (ref_stage_loss[lane]) ref_losses[lane] = saturate(ref_losses[lane] + 1, 16);
    end
    ref_stage_compared[lane] = 0;
    ref_stage_errors[lane]   = 0;
    ref_stage_loss[lane]     = 0;

    restart = !enable || !valid || clear || ref_settings[lane] != {pattern, invert};
    drop    = ref_locked[lane] && enable && !clear && !valid;
    ref_settings[lane] = {pattern, invert};
    if (restart) begin
      ref_stage_loss[lane] = drop;
      ref_seek(lane);
      return;
    end

    if (ref_locked[lane]) begin
      wrong = 0;
      for (int k = 0; k < 5; k++) begin
        received = bits[k] ^ invert;
        expected = ref_lfsr[lane][length - 1] ^ ref_lfsr[lane][tap - 1];
        ref_lfsr[lane] = ((ref_lfsr[lane] << 1) | 31'(expected)) & mask;
        if (received != expected) begin
          wrong++;
          ref_error_cycle[lane] = sym_cycle;
        end
      end
      ref_stage_compared[lane] = 1;
      ref_stage_errors[lane]   = wrong;
      if (wrong > 0) begin
        ref_errored[lane]++;
        if (ref_errored[lane] == 8) begin
          ref_stage_loss[lane] = 1;
          ref_seek(lane);
          return;
        end
      end
      ref_window[lane]++;
      if (ref_window[lane] == 32) begin
        ref_window[lane]  = 0;
        ref_errored[lane] = 0;
      end
    end else begin
      clean = !(ref_seen[lane] >= length && (ref_history[lane] & mask) == 0);
      for (int k = 0; k < 5; k++) begin
        received = bits[k] ^ invert;
        if (ref_seen[lane] < length) clean = 0;
        else if ((ref_history[lane][length - 1] ^ ref_history[lane][tap - 1]) != received) clean = 0;
        ref_history[lane] = ((ref_history[lane] << 1) | 31'(received)) & mask;
        ref_seen[lane]++;
      end
      ref_run[lane] = clean ? ref_run[lane] + 1 : 0;
      if (ref_run[lane] == 16) begin
        ref_locked[lane]     = 1;
        ref_lfsr[lane]       = ref_history[lane];
        ref_window[lane]     = 0;
        ref_errored[lane]    = 0;
        ref_lock_cycle[lane] = sym_cycle;
      end
    end
  endtask

  // Each rising edge compares the state left by the last one, then steps the
  // model with the inputs that the DUT takes at this edge. The ring's reset
  // is asynchronous to clk_sym, so the inputs are taken at the edge itself.
  task automatic ref_compare(input int lane, input bit locked, input logic [31:0] error_count,
                             input logic [47:0] compared_bits, input logic [15:0] lock_losses);
    if (no_reference) return;
    if (locked !== ref_locked[lane] || error_count !== 32'(ref_errors[lane])
        || compared_bits !== 48'(ref_compared[lane]) || lock_losses !== 16'(ref_losses[lane])) begin
      ref_faults++;
      if (ref_faults <= 5)
        fail($sformatf("checker %0d: locked %0d errors %0d compared %0d losses %0d, reference %0d %0d %0d %0d",
                       lane, locked, error_count, compared_bits, lock_losses,
                       ref_locked[lane], ref_errors[lane], ref_compared[lane], ref_losses[lane]));
    end
  endtask

  always @(posedge clk_sym) begin
    if (!rst_sym_n) begin
      ref_reset(0);
      ref_reset(1);
    end else begin
      ref_compare(0, dut.logic_rx.checkers[0].prbs.locked,
                  dut.logic_rx.checkers[0].prbs.error_count | {32{dut.logic_rx.checkers[0].prbs.errors_full}},
                  dut.logic_rx.checkers[0].prbs.compared_bits, dut.logic_rx.checkers[0].prbs.lock_losses);
      ref_compare(1, dut.logic_rx.checkers[1].prbs.locked,
                  dut.logic_rx.checkers[1].prbs.error_count | {32{dut.logic_rx.checkers[1].prbs.errors_full}},
                  dut.logic_rx.checkers[1].prbs.compared_bits, dut.logic_rx.checkers[1].prbs.lock_losses);
      for (int lane = 0; lane < 2; lane++)
        ref_step(lane, dut.logic_rx.ring_bits[5 * lane +: 5], dut.logic_rx.ring_valid,
                 dut.logic_rx.check_enable, dut.logic_rx.clear_now[lane],
                 dut.logic_rx.config_q[2], dut.logic_rx.config_q[3]);
    end
    sym_cycle++;
  end

  // CHECK MODE IN FORCE
  // The checkers count only while rx_test is high and the local copy of the
  // config asks for PRBS check.
  logic [31:0] local_config = '0;
  bit          local_valid  = 0;

  always @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      local_config <= '0;
      local_valid  <= 0;
    end else if (lane_config_valid) begin
      local_config <= lane_config;
      local_valid  <= 1;
    end

  always @(negedge clk_sym)
    if (rst_sym_n && dut.logic_rx.check_enable !== (rx_test && local_config[1:0] == 2'd1))
      fail($sformatf("checker enable %b with rx_test %b and rx_mode %0d", dut.logic_rx.check_enable,
                     rx_test, local_config[1:0]));

  // LOOPBACK BITS
  // loop_bits carry the ring bits of both lanes one cycle later. After the
  // ring stops the echo may stay off, and once it is back it follows the
  // ring's valid again. The tap reload tests check when it comes back.
  logic [9:0] ring_last;
  logic       ring_valid_last;
  bit         echo_off = 1;
  real        echo_start = -1.0;   // first echoed cycle after the last ring stop
  real        ring_start = -1.0;   // first valid ring cycle after the last ring stop

  always @(negedge clk_sym) begin
    if (!rst_sym_n || !dut.logic_rx.ring_running) begin
      echo_off   = 1;
      echo_start = -1.0;
      ring_start = -1.0;
    end else if (rst_link_n) begin
      if (dut.logic_rx.ring_valid && ring_start < 0.0) ring_start = $realtime;
      if (loop_bits !== ring_last || (loop_valid && !ring_valid_last)
          || (!echo_off && loop_valid !== ring_valid_last))
        fail($sformatf("loop bits %h valid %b, ring gave %h valid %b", loop_bits, loop_valid, ring_last,
                       ring_valid_last));
      if (loop_valid && echo_off) begin
        echo_off   = 0;
        echo_start = $realtime;
      end
    end
    ring_last       = dut.logic_rx.ring_bits;
    ring_valid_last = dut.logic_rx.ring_valid;
  end

  // TAP WATCH
  // A lane whose tap may not move is flagged on any change of its DELAYF.
  bit  tap_frozen [2];
  real last_move  [2];
  int  moves_seen [2];          // MOVE pulses
  int  stops_seen [2];          // MOVE pulses down at tap 0
  int  loads_seen [2];          // LOADN pulses
  int  moves_before_load [2];   // moves_seen at the last LOADN pulse
  real last_load [2];
  int  tap_lowest [2];   // lowest tap since the last freeze_taps
  string tap_context = "";   // the reset test under way, for the messages

  function automatic string context_note();
    if (tap_context.len() == 0) return "";
    return {" (", tap_context, ")"};
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : tap_watch
    always @(dut.pairs[lane].delay.tap) begin
      if (tap_frozen[lane])
        fail($sformatf("lane %0d tap moved to %0d%s", lane, dut.pairs[lane].delay.tap, context_note()));
      if (dut.pairs[lane].delay.tap < tap_lowest[lane]) tap_lowest[lane] = dut.pairs[lane].delay.tap;
    end

    always @(negedge dut.delay_move[lane] or posedge dut.delay_loadn[lane])
      last_move[lane] = $realtime;

    always @(negedge dut.delay_move[lane])
      moves_seen[lane]++;

    // A step down at tap 0 means that the count stood above the line.
    always @(negedge dut.delay_move[lane])
      if (dut.delay_direction[lane] && dut.pairs[lane].delay.tap == 7'd0) stops_seen[lane]++;

    always @(negedge dut.delay_loadn[lane]) begin
      loads_seen[lane]++;
      last_load[lane]         = $realtime;
      moves_before_load[lane] = moves_seen[lane];
    end
  end

  // A runt clk_link edge steps a line without the controller's count, which
  // the testbench stands in for by moving the DELAYF model itself.
  task automatic upset_line(input int lane, input int steps);
    if (lane == 0) dut.pairs[0].delay.tap = 7'(dut.pairs[0].delay.tap + steps);
    else           dut.pairs[1].delay.tap = 7'(dut.pairs[1].delay.tap + steps);
  endtask

  function automatic int delay_tap(input int lane);
    return lane == 0 ? dut.pairs[0].delay.tap : dut.pairs[1].delay.tap;
  endfunction

  task automatic freeze_taps(input bit lane0, input bit lane1);
    tap_frozen[0] = lane0;
    tap_frozen[1] = lane1;
    tap_lowest[0] = delay_tap(0);
    tap_lowest[1] = delay_tap(1);
  endtask

  // TAP READ-BACK
  // Word 5 of each lane must show the tap of its DELAYF, which must be the
  // tap expected.
  task automatic expect_taps(input string what, input logic [6:0] tap0, input logic [6:0] tap1);
    logic [31:0] word;
    logic [6:0]  expected;
    for (int lane = 0; lane < 2; lane++) begin
      expected = lane == 0 ? tap0 : tap1;
      query(lane, 5, word);
      if (word[6:0] != expected || delay_tap(lane) != expected)
        fail($sformatf("%s: lane %0d word 5 shows tap %0d, DELAYF at tap %0d, tap %0d expected", what, lane,
                       word[6:0], delay_tap(lane), expected));
    end
  endtask

  // An odd number of tap commands since the board reset leaves the command
  // toggle high. A clk_sym reset of the trainer's end of the handshake would
  // then start a command of its own, so the reset tests run at that level.
  task automatic make_toggle_high(inout logic [6:0] host_tap, input logic [31:0] config_rest);
    if (dut.logic_rx.train.command_toggle) return;
    host_tap = host_tap + 7'd1;
    set_config({config_rest[31:16], 1'b1, host_tap, config_rest[7:0]});
    wait_cycles(100);
    if (!dut.logic_rx.train.command_toggle) fail("the command toggle did not flip");
  endtask

  // TRAINING WATCH
  bit training_barred = 0;
  bit training_seen   = 0;

  always @(negedge clk_sym)
    if (status[1]) begin
      training_seen = 1;
      if (training_barred) begin
        fail("training while it must wait");
        training_barred = 0;
      end
    end

  // CLEAR WATCH
  // Every applied clear must come with no tap command open and at least
  // SETTLE_CYCLES clk_sym cycles after the last DELAYF step.
  longint clear_cycle [2];
  int     clears_seen [2];

  always @(negedge clk_sym)
    for (int lane = 0; lane < 2; lane++)
      if (rst_sym_n && dut.logic_rx.clear_now[lane]) begin
        clears_seen[lane]++;
        clear_cycle[lane] = sym_cycle;
        if (dut.logic_rx.train.pending)
          fail($sformatf("lane %0d cleared with a tap command open", lane));
        for (int other = 0; other < 2; other++)
          if ($realtime - last_move[other] < 10.0 * SETTLE_CYCLES)
            fail($sformatf("lane %0d cleared %0.1f ns after a step of lane %0d", lane,
                           $realtime - last_move[other], other));
      end

  // EYE WATCH
  // Every clean measurement since the sweep began, the sweep's own and any
  // the trainer takes after it, gives the runs. A lane must be placed in the
  // middle of the widest run, the lowest of equal width, and report that
  // run. A sweep in which the pads were held low at any time, up to the
  // placement, must place no lane.
  bit [15:0] tap_clean [2];
  bit [15:0] sweep_map [2];     // the sweep's own measurements, kept at its end
  bit       sweep_quiet = 0;
  bit       sweep_open = 0;
  int       quiet_placements = 0;
  bit       eye_expected_valid [2];
  int       eye_expected_first  [2];
  int       eye_expected_last   [2];
  int       eye_expected_chosen [2];
  int       sweeps_ended = 0;
  int       sweeps_started = 0;
  int       placements [2];
  logic [1:0] lane_done_last = 2'b00;

  function automatic string map_text_of(input bit [15:0] map);
    string text;
    text = "";
    for (int step = 0; step < 128 / TAP_STEP; step++) text = {text, map[step] ? "o" : "."};
    return text;
  endfunction

  function automatic string map_text(input int lane, input bit from_sweep);
    return map_text_of(from_sweep ? sweep_map[lane] : tap_clean[lane]);
  endfunction

  always @(posedge clk_sym)
    if (rst_sym_n) begin
      if (dut.logic_rx.train.state == SWEEP_START) begin
        sweep_quiet = 0;
        sweep_open  = 1;
        sweeps_started++;
        for (int lane = 0; lane < 2; lane++)
          if (!dut.logic_rx.train.lane_done[lane])
            tap_clean[lane] = '0;
      end
      if (source[0] == QUIET || source[1] == QUIET) sweep_quiet = 1;
      if (dut.logic_rx.train.state == EVALUATE)
        for (int lane = 0; lane < 2; lane++)
          if (!dut.logic_rx.train.lane_done[lane] && dut.logic_rx.train.clean[lane])
            tap_clean[lane][delay_tap(lane) / TAP_STEP] = 1;
      // The count moves last, because a task that waits for it can run
      // as soon as this block enters a scope of its own.
      if (dut.logic_rx.train.state == SWEEP_END && sweep_open) begin
        sweep_open = 0;
        for (int lane = 0; lane < 2; lane++)
          if (!dut.logic_rx.train.lane_done[lane]) sweep_map[lane] = tap_clean[lane];
        sweeps_ended++;
      end
      for (int lane = 0; lane < 2; lane++)
        if (dut.logic_rx.train.lane_done[lane] && !lane_done_last[lane]) begin
          int run, best, best_start;
          placements[lane]++;
          if (sweep_quiet) begin
            quiet_placements++;
            fail("lanes placed by a sweep in which the pads were held low");
          end
          run  = 0;
          best = 0;
          for (int step = 0; step < 128 / TAP_STEP; step++) begin
            run = tap_clean[lane][step] ? run + 1 : 0;
            if (run > best) begin
              best       = run;
              best_start = step - run + 1;
            end
          end
          eye_expected_valid[lane] = best > 0;
          if (best > 0) begin
            eye_expected_first[lane]  = best_start * TAP_STEP;
            eye_expected_last[lane]   = (best_start + best - 1) * TAP_STEP;
            eye_expected_chosen[lane] = best_start * TAP_STEP + ((best - 1) * TAP_STEP) / 2;
          end else begin
            fail($sformatf("lane %0d placed with no clean tap", lane));
          end
        end
      lane_done_last = dut.logic_rx.train.lane_done;
    end else begin
      eye_expected_valid[0] = 0;
      eye_expected_valid[1] = 0;
      lane_done_last = 2'b00;
    end

  task automatic check_eye(input string what);
    logic [31:0] word;
    for (int lane = 0; lane < 2; lane++) begin
      query(lane, 4, word);
      if (word[31] !== eye_expected_valid[lane] || word[30:23] !== 8'd0 || word[15] !== 1'b0 || word[7] !== 1'b0)
        fail($sformatf("%s: lane %0d eye word %h, expected valid %0d", what, lane, word, eye_expected_valid[lane]));
      else if (eye_expected_valid[lane] && (word[6:0] != eye_expected_first[lane]
               || word[14:8] != eye_expected_last[lane] || word[22:16] != eye_expected_chosen[lane]))
        fail($sformatf("%s: lane %0d eye %0d to %0d chosen %0d, the sweep gave %0d to %0d chosen %0d", what,
                       lane, word[6:0], word[14:8], word[22:16], eye_expected_first[lane],
                       eye_expected_last[lane], eye_expected_chosen[lane]));
      else if (eye_expected_valid[lane])
        note($sformatf("%s: lane %0d eye %0d to %0d, chosen %0d", what, lane, word[6:0], word[14:8], word[22:16]));
    end
  endtask

  // WORD WATCH
  // Words come every other cycle with consecutive indices and only while
  // framed. The K flags are not checked while the pads are held low under
  // a framed link, which decodes them until the loss.
  bit     pads_dropped = 0;
  int     last_word_index = -1;   // while framed
  int     final_word_index = -1;
  longint last_word_cycle;
  int     words_seen = 0;
  int     loss_count = 0;
  int     retrain_count = 0;
  longint framed_fall_cycle;
  bit     framed_last = 0;

  always @(negedge clk_sym) begin
    if (loss) loss_count++;
    if (rst_sym_n && dut.logic_rx.frame.retrain) retrain_count++;
    if (framed_last && !framed) framed_fall_cycle = sym_cycle;
    if (!framed) last_word_index = -1;
    framed_last = framed;
    if (word_valid) begin
      if (!framed) fail("word while not framed");
      if (last_word_index >= 0) begin
        if (word_index != 6'(last_word_index + 1))
          fail($sformatf("word index %0d after %0d", word_index, last_word_index));
        if (sym_cycle - last_word_cycle != 2)
          fail($sformatf("words %0d cycles apart", sym_cycle - last_word_cycle));
      end
      if (!pads_dropped && word_k !== {2{word_index == 6'd0}})
        fail($sformatf("word %0d with k %b", word_index, word_k));
      last_word_index  = word_index;
      final_word_index = word_index;
      last_word_cycle  = sym_cycle;
      words_seen++;
    end
  end

  // SEQUENCE TASKS
  task automatic wait_framed(input string what);
    real begin_time;
    begin_time = $realtime;
    while (!framed && $realtime - begin_time < FRAME_TIMEOUT) @(negedge clk_sym);
    if (!framed) begin
      fail($sformatf("%s: not framed after %0.0f us", what, FRAME_TIMEOUT / 1000.0));
      finish_run();
    end
    note($sformatf("framed (%s) after %0.1f us, taps %0d and %0d", what, ($realtime - begin_time) / 1000.0,
                   status[8:2], status[15:9]));
  endtask

  task automatic expect_words(input string what, input int cells);
    int earlier;
    earlier = words_seen;
    #(cells * CELL_NS);
    if (words_seen - earlier < 64 * (cells - 1))
      fail($sformatf("%s: %0d words in %0d cells", what, words_seen - earlier, cells));
  endtask

  task automatic expect_lock(input string what, input int lane);
    counts_t counts;
    read_counts(lane, counts);
    if (!counts.locked) fail($sformatf("%s: lane %0d not locked", what, lane));
  endtask

  task automatic finish_run();
    $display("words %0d, losses %0d, retrain pulses %0d, sweeps ended %0d, clears %0d and %0d, reference faults %0d",
             words_seen, loss_count, retrain_count, sweeps_ended, clears_seen[0], clears_seen[1], ref_faults);
    if (errors == 0) $display("RESULT: PASS tb_rx_diag");
    else             $display("RESULT: FAIL tb_rx_diag, %0d errors", errors);
    $finish;
  endtask

  task automatic release_sym();
    @(posedge clk_sym);
    #0.5 rst_sym_n = 1'b1;
  endtask

  // flips on a lane, spaced apart, starting about two cells from now
  task automatic add_flips(input int lane, input longint first, input int count, input int spacing);
    for (int i = 0; i < count; i++)
      if (lane == 0) flips0.push_back(first + i * spacing);
      else           flips1.push_back(first + i * spacing);
  endtask

  task automatic expect_count_change(input string what, input int lane, input counts_t earlier,
                                     input longint error_change, input longint loss_change);
    counts_t after;
    read_counts(lane, after);
    if (longint'(after.errors) - longint'(earlier.errors) != error_change)
      fail($sformatf("%s: lane %0d error count went from %0d to %0d, %0d bit errors sent", what, lane,
                     earlier.errors, after.errors, error_change - (break_count ? 1 : 0)));
    if (longint'(after.losses) - longint'(earlier.losses) != loss_change)
      fail($sformatf("%s: lane %0d lock losses went from %0d to %0d, expected %0d more", what, lane,
                     earlier.losses, after.losses, loss_change));
    if (!after.locked) fail($sformatf("%s: lane %0d not locked afterwards", what, lane));
  endtask

  // INPUT BACK IN A SWEEP
  // Both pads go low, so the link is lost and sweeps with no input. The
  // cells come back while the sweep measures tap 64. The trainer must not
  // place a lane from that sweep, whose taps below 64 saw nothing, and must
  // frame on a sweep that heard the input at every tap.
  task automatic input_return();
    real low_since;
    pads_dropped = 1;
    set_source(QUIET, 0, 0);
    #20000;
    if (framed) fail("input held low: still framed");
    pads_dropped = 0;
    low_since = $realtime;
    while (!(dut.logic_rx.train.state == MEASURE && dut.logic_rx.train.sweep_tap == 7'd64)) begin
      if ($realtime - low_since > FRAME_TIMEOUT) begin
        fail("input held low: no sweep reached tap 64");
        finish_run();
      end
      @(posedge clk_sym);
    end
    set_source(CELLS, 0, 0);
    note("cells back while the sweep measures tap 64");
    wait_framed("input back in a sweep");
    if (quiet_placements != 0) fail($sformatf("%0d placements from a sweep without input", quiet_placements));
    check_eye("input back in a sweep");
    for (int lane = 0; lane < 2; lane++)
      if (delay_tap(lane) != status[2 + 7 * lane +: 7])
        fail($sformatf("input back in a sweep: lane %0d DELAYF at tap %0d, trained %0d", lane, delay_tap(lane),
                       status[2 + 7 * lane +: 7]));
    expect_words("input back in a sweep", 4);
  endtask

  // CLEAN RUNS
  // The first sweep of a clean line must place both lanes, with no sweep
  // again, however many runs it saw. The settings of the run decide the
  // runs, and the switches name the lanes that must show them.
  task automatic count_runs(input bit [15:0] map, output int runs, output int widest, output int widest_count);
    int run;
    runs = 0;
    run  = 0;
    widest = 0;
    widest_count = 0;
    for (int step = 0; step < 128 / TAP_STEP; step++) begin
      run = map[step] ? run + 1 : 0;
      if (run == 1) runs++;
      if (step + 1 == 128 / TAP_STEP || !map[step + 1]) begin
        if (run > widest) begin
          widest = run;
          widest_count = 1;
        end else if (run > 0 && run == widest) begin
          widest_count++;
        end
      end
    end
  endtask

  task automatic clean_runs();
    int runs, widest, count;
    for (int lane = 0; lane < 2; lane++)
      note($sformatf("first sweep: lane %0d sweep %s, at the placement %s", lane, map_text(lane, 1), map_text(lane, 0)));
    if (sweeps_started != 1 || placements[0] != 1 || placements[1] != 1)
      fail($sformatf("clean line: %0d sweeps, lanes placed %0d and %0d times", sweeps_started, placements[0],
                     placements[1]));
    if (prefix_lane >= 0 && sweep_map[prefix_lane][0])
      fail($sformatf("clean line: lane %0d eye covers tap 0, no dirty prefix", prefix_lane));
    if (tie_lane >= 0) count_runs(tap_clean[tie_lane], runs, widest, count);
    if (tie_lane >= 0 && (runs < 2 || count < 2))
      fail($sformatf("clean line: lane %0d has no two widest runs", tie_lane));
  endtask

  // LINE ERRORS
  // A flipped wire bit in every eighth lane symbol of both lanes gives a
  // code violation at every tap. The flips fall in symbol 4 of each group
  // of eight, never on a comma, and start within 80 bits.
  task automatic line_errors(input bit on);
    flips0.delete();
    flips1.delete();
    pads_dropped = on;
    if (on)
      for (int lane = 0; lane < 2; lane++)
        add_flips(lane, (sent[lane] / 80 + 1) * 80 + 45, 6000, 80);
  endtask

  // The clean line's eye, from a retrain just before each case, since the
  // drift moves it by up to 12 taps over a millisecond.
  int reference_first  [2];
  int reference_last   [2];
  int reference_chosen [2];
  bit [15:0] reference_map [2];

  task automatic reference_eye(input string what);
    logic [31:0] word;
    #3.3 frame_loss_toggle = !frame_loss_toggle;
    while (framed) @(negedge clk_sym);
    wait_framed(what);
    check_eye(what);
    for (int lane = 0; lane < 2; lane++) begin
      query(lane, 4, word);
      reference_first[lane]  = word[6:0];
      reference_last[lane]   = word[14:8];
      reference_chosen[lane] = word[22:16];
      reference_map[lane]    = tap_clean[lane];
    end
  endtask

  // a tap strictly inside the clean runs of both lanes, or of lane 0
  function automatic int inner_tap();
    int low, high;
    low  = (reference_first[0] > reference_first[1] ? reference_first[0] : reference_first[1]) + TAP_STEP;
    high = (reference_last[0] < reference_last[1] ? reference_last[0] : reference_last[1]) - TAP_STEP;
    if (low > high) begin
      low  = reference_first[0] + TAP_STEP;
      high = reference_last[0] - TAP_STEP;
    end
    return ((low + high) / 2 / TAP_STEP) * TAP_STEP;
  endfunction

  task automatic wait_sweep_at(input int state_value, input int tap);
    real since;
    since = $realtime;
    while (!(sweep_open && dut.logic_rx.train.state == state_value && dut.logic_rx.train.sweep_tap == 7'(tap))) begin
      if ($realtime - since > FRAME_TIMEOUT) begin
        fail($sformatf("no sweep reached tap %0d", tap));
        finish_run();
      end
      @(posedge clk_sym);
    end
  endtask

  // The placed tap must lie within one TAP_STEP of the middle of a clean
  // run of the clean line, and that run must be within one TAP_STEP of the
  // widest. The drift can change which of two runs of about equal width is
  // the widest between the reference and the case.
  task automatic expect_centered(input string what);
    for (int lane = 0; lane < 2; lane++) begin
      int placed, step, first, last, widest, run;
      placed = status[2 + 7 * lane +: 7];
      widest = 0;
      run    = 0;
      for (step = 0; step < 128 / TAP_STEP; step++) begin
        run = reference_map[lane][step] ? run + 1 : 0;
        if (run > widest) widest = run;
      end
      first = -1;
      last  = -1;
      if (placed % TAP_STEP == 0 && reference_map[lane][placed / TAP_STEP]) begin
        first = placed / TAP_STEP;
        last  = first;
      end else if (placed % TAP_STEP != 0 && reference_map[lane][placed / TAP_STEP]
                   && placed / TAP_STEP + 1 < 128 / TAP_STEP && reference_map[lane][placed / TAP_STEP + 1]) begin
        first = placed / TAP_STEP;
        last  = first + 1;
      end
      if (first >= 0) begin
        while (first > 0 && reference_map[lane][first - 1]) first--;
        while (last + 1 < 128 / TAP_STEP && reference_map[lane][last + 1]) last++;
      end
      if (first < 0)
        fail($sformatf("%s: lane %0d placed at tap %0d, outside the clean line's runs %s", what, lane, placed,
                       map_text_of(reference_map[lane])));
      else if (last - first + 1 < widest - 1
               || 2 * placed > (first + last) * TAP_STEP + 2 * TAP_STEP
               || 2 * placed < (first + last) * TAP_STEP - 2 * TAP_STEP)
        fail($sformatf("%s: lane %0d placed at tap %0d, in the clean line's run %0d to %0d of %s", what, lane,
                       placed, first * TAP_STEP, last * TAP_STEP, map_text_of(reference_map[lane])));
      else
        note($sformatf("%s: lane %0d placed at tap %0d, in the clean line's run %0d to %0d", what, lane, placed,
                       first * TAP_STEP, last * TAP_STEP));
    end
  endtask

  // Each case must have shown the sweep a clean tap of the eye as dirty.
  task automatic expect_cut(input string what, input int tap);
    int cut;
    cut = 0;
    for (int lane = 0; lane < 2; lane++)
      if (tap > reference_first[lane] && tap < reference_last[lane] && !sweep_map[lane][tap / TAP_STEP]) cut++;
    if (cut == 0) fail($sformatf("%s: the sweep saw tap %0d of no lane's eye dirty", what, tap));
    note($sformatf("%s: sweep %s and %s", what, map_text(0, 1), map_text(1, 1)));
  endtask

  // ERRORS ENDING IN A SWEEP
  // The link is lost with the pads low. The cells come back with line
  // errors, which end after the sweep has measured the tap below the last
  // clean tap of the eye that ends lower. With below_top set they end below
  // a run at the top of the sweep that is narrower than the lane's widest,
  // so that the sweep sees no other run of that lane.
  task automatic errors_end_in_sweep(input bit below_top);
    int stop_tap, widest, runs, count;
    string what;
    what = below_top ? "line errors ending below the top run" : "line errors ending in a sweep";
    reference_eye("before line errors");
    stop_tap = reference_last[0] < reference_last[1] ? reference_last[0] : reference_last[1];
    if (below_top) begin
      stop_tap = -1;
      for (int lane = 1; lane >= 0; lane--) begin
        int top_start;
        count_runs(reference_map[lane], runs, widest, count);
        top_start = 128 / TAP_STEP - 1;
        while (top_start > 0 && reference_map[lane][top_start - 1]) top_start--;
        if (reference_map[lane][128 / TAP_STEP - 1] && 128 / TAP_STEP - top_start < widest && top_start > 1)
          stop_tap = top_start * TAP_STEP;
      end
      if (stop_tap < 0) begin
        fail($sformatf("%s: no lane has a narrow run at the top, %s and %s", what, map_text_of(reference_map[0]),
                       map_text_of(reference_map[1])));
        return;
      end
    end
    pads_dropped = 1;
    set_source(QUIET, 0, 0);
    #20000;
    if (framed) fail("input held low: still framed");
    line_errors(1);
    set_source(CELLS, 0, 0);
    wait_sweep_at(EVALUATE, stop_tap - TAP_STEP);
    line_errors(0);
    note($sformatf("line errors end while the sweep measures tap %0d", stop_tap));
    wait_framed(what);
    if (!below_top) expect_cut(what, stop_tap - TAP_STEP);
    else note($sformatf("%s: sweep %s and %s", what, map_text(0, 1), map_text(1, 1)));
    check_eye(what);
    expect_centered(what);
    expect_words(what, 4);
  endtask

  // BURST IN THE EYE
  // Line errors last for one tap of a sweep, inside both eyes.
  task automatic burst_in_eye();
    int burst_tap;
    string what;
    what = "a burst inside the eye";
    reference_eye("before a burst");
    burst_tap = inner_tap();
    #3.3 frame_loss_toggle = !frame_loss_toggle;
    wait_sweep_at(EVALUATE, burst_tap - TAP_STEP);
    line_errors(1);
    wait_sweep_at(EVALUATE, burst_tap);
    line_errors(0);
    note($sformatf("line errors while the sweep measures tap %0d", burst_tap));
    wait_framed(what);
    expect_cut(what, burst_tap);
    check_eye(what);
    expect_centered(what);
    expect_words(what, 4);
  endtask

  // ERRORS STARTING IN A SWEEP
  // Line errors start inside both eyes and end 60 us after the sweep, so
  // that a trainer that took the sweep would have placed the lanes.
  task automatic errors_start_in_sweep();
    int start_tap;
    int ended;
    string what;
    what = "line errors starting in a sweep";
    reference_eye("before line errors start");
    start_tap = inner_tap();
    #3.3 frame_loss_toggle = !frame_loss_toggle;
    wait_sweep_at(EVALUATE, start_tap - TAP_STEP);
    line_errors(1);
    ended = sweeps_ended;
    while (sweeps_ended == ended) @(posedge clk_sym);
    expect_cut(what, start_tap);
    #60000;
    line_errors(0);
    note($sformatf("line errors from tap %0d of a sweep to 60 us after it", start_tap));
    wait_framed(what);
    check_eye(what);
    expect_centered(what);
    expect_words(what, 4);
  endtask

  // TAP READ-BACK TESTS
  // Trained lanes in normal mode, then lane 1 held at its trained tap beside
  // lane 0 at a host tap, each through a clk_link reset, a clk_sym reset and
  // both at once as in a reference outage. No tap may move, and word 5 must
  // show the lines' taps from the first read on.
  task automatic tap_readback(input logic [1:0] clear_toggles);
    logic [6:0] tap [2];
    logic [6:0] host_tap;

    // TRAINED LANES, CLK_LINK RESET
    // The ring restarts and the link sweeps only some 200 ns after the
    // release, so the taps stay frozen for a read of word 5 after it.
    for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
    expect_taps("trained lanes", tap[0], tap[1]);
    tap_context = "trained lanes, clk_link reset";
    freeze_taps(1, 1);
    training_barred = 1;
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b0;
    #500;
    expect_taps("trained lanes in a clk_link reset", tap[0], tap[1]);
    training_barred = 0;
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
    #30;
    expect_taps("trained lanes after a clk_link reset", tap[0], tap[1]);
    freeze_taps(0, 0);
    wait_framed("after the clk_link reset");

    // TRAINED LANES, CLK_SYM RESET AND BOTH RESETS
    for (int both = 0; both < 2; both++) begin
      string what;
      what = both ? "both resets" : "a clk_sym reset";
      for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
      tap_context = {"trained lanes, ", what};
      freeze_taps(1, 1);
      training_barred = 1;
      at_sym();
      rst_sym_n = 1'b0;
      if (both) rst_link_n = 1'b0;
      lane_config_valid = 1'b0;
      #500;
      if (both) begin
        @(posedge clk_link);
        #0.5 rst_link_n = 1'b1;
      end
      release_sym();
      expect_taps({"trained lanes after ", what}, tap[0], tap[1]);
      #5000;
      expect_taps({"trained lanes before the first copy after ", what}, tap[0], tap[1]);
      freeze_taps(0, 0);
      training_barred = 0;
      at_sym();
      lane_config_valid = 1'b1;
      wait_framed({"after ", what});
    end

    // HELD LANE, CLK_LINK RESET
    // Hold is entered without a host tap, so that the framer's last cell is
    // not cut by a tap move, and lane 0 then takes its host tap. After the
    // reset lane 1 still has its tap, and lane 0 steps to a new host tap
    // without a load.
    for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
    host_tap = tap[0] >= 7'd64 ? tap[0] - 7'd40 : tap[0] + 7'd40;
    freeze_taps(1, 1);
    training_barred = 1;
    set_config(config_word(2, 0, 0, 0, 7'd0, 0, 7'd0, 0, clear_toggles));
    at_sym();
    rx_test = 1'b1;
    wait_cycles(300);
    freeze_taps(0, 1);
    set_config(config_word(2, 0, 0, 0, host_tap, 1, 7'd0, 0, clear_toggles));
    wait_cycles(300);
    expect_taps("hold", host_tap, tap[1]);
    tap_context = "held lane, clk_link reset";
    freeze_taps(1, 1);
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b0;
    #500;
    expect_taps("hold in a clk_link reset", host_tap, tap[1]);
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
    #2000;
    expect_taps("hold after a clk_link reset", host_tap, tap[1]);
    freeze_taps(0, 1);
    host_tap = host_tap + 7'd3;
    set_config(config_word(2, 0, 0, 0, host_tap, 1, 7'd0, 0, clear_toggles));
    wait_cycles(100);
    expect_taps("new host tap after a clk_link reset", host_tap, tap[1]);
    if (tap_lowest[0] != host_tap - 7'd3)
      fail($sformatf("lane 0 went down to tap %0d on its way from %0d to %0d", tap_lowest[0], host_tap - 7'd3,
                     host_tap));

    // HELD LANE, CLK_SYM RESET AND BOTH RESETS
    for (int both = 0; both < 2; both++) begin
      string what;
      what = both ? "both resets" : "a clk_sym reset";
      make_toggle_high(host_tap, config_word(2, 0, 0, 0, host_tap, 1, 7'd0, 0, clear_toggles));
      tap_context = {"held lane, ", what};
      freeze_taps(1, 1);
      at_sym();
      rst_sym_n = 1'b0;
      if (both) rst_link_n = 1'b0;
      lane_config_valid = 1'b0;
      rx_test = 1'b0;
      #500;
      if (both) begin
        @(posedge clk_link);
        #0.5 rst_link_n = 1'b1;
      end
      release_sym();
      expect_taps({"hold after ", what}, host_tap, tap[1]);
      wait_cycles(1000);
      expect_taps({"hold before the first copy after ", what}, host_tap, tap[1]);
      at_sym();
      lane_config_valid = 1'b1;
      at_sym();
      rx_test = 1'b1;
      wait_cycles(300);
      expect_taps({"hold after the first copy after ", what}, host_tap, tap[1]);
    end
    tap_context = "";
  endtask

  // TAP RELOAD TESTS
  // After a clk_link reset, alone or with clk_sym as in a reference outage,
  // a lane that trains again is loaded with LOADN by the first command of
  // its sweep, before any step, so that a line moved in the reset without a
  // count is counted right again. A lane whose training is suspended is
  // neither loaded nor moved off its host tap or kept tap, loopback echoes
  // again only once the lines have settled there, and the lane is loaded by
  // the first command of its next sweep.
  localparam real ECHO_SETTLE = 10.0 * SETTLE_CYCLES;   // ns from the last step to the echo
  localparam real ECHO_LATEST = 800.0;

  int loads_mark [2];
  int moves_mark [2];
  int stops_mark [2];

  task automatic hold_link(input real length);
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b0;
    #(length);
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
  endtask

  task automatic outage_begin();
    at_sym();
    rst_sym_n         = 1'b0;
    rst_link_n        = 1'b0;
    lane_config_valid = 1'b0;
    rx_test           = 1'b0;
  endtask

  task automatic outage_end();
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
    release_sym();
  endtask

  task automatic mark_loads();
    for (int lane = 0; lane < 2; lane++) loads_mark[lane] = loads_seen[lane];
  endtask

  task automatic mark_moves();
    for (int lane = 0; lane < 2; lane++) begin
      moves_mark[lane] = moves_seen[lane];
      stops_mark[lane] = stops_seen[lane];
    end
  endtask

  task automatic expect_no_load(input string what);
    for (int lane = 0; lane < 2; lane++)
      if (loads_seen[lane] != loads_mark[lane])
        fail($sformatf("%s: lane %0d loaded %0d times while suspended", what, lane,
                       loads_seen[lane] - loads_mark[lane]));
  endtask

  // one load per lane since mark_loads, with no step between mark_moves and
  // the load and no step down at tap 0 after it
  task automatic expect_reload(input string what);
    for (int lane = 0; lane < 2; lane++)
      if (loads_seen[lane] != loads_mark[lane] + 1)
        fail($sformatf("%s: lane %0d loaded %0d times, once expected", what, lane,
                       loads_seen[lane] - loads_mark[lane]));
      else if (moves_before_load[lane] != moves_mark[lane])
        fail($sformatf("%s: lane %0d stepped %0d times before its load", what, lane,
                       moves_before_load[lane] - moves_mark[lane]));
      else if (stops_seen[lane] != stops_mark[lane])
        fail($sformatf("%s: lane %0d stepped down at tap 0 %0d times after its load", what, lane,
                       stops_seen[lane] - stops_mark[lane]));
  endtask

  task automatic back_to_normal(input string what, input logic [1:0] clear_toggles);
    logic [6:0] tap [2];
    mark_loads();
    mark_moves();
    freeze_taps(0, 0);
    training_barred = 0;
    tap_context     = what;
    set_source(CELLS, 0, 0);
    set_config(config_word(0, 0, 0, 0, 7'd0, 0, 7'd0, 0, clear_toggles));
    at_sym();
    rx_test = 1'b0;
    wait_framed(what);
    expect_reload(what);
    for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
    expect_taps({what, ", trained"}, tap[0], tap[1]);
    expect_words(what, 4);
  endtask

  // Both taps are frozen and training is barred in the given test mode.
  // host_tap lies offset taps from lane 0's tap, towards the middle of the line.
  task automatic suspend_lanes(input string mode_name, input logic [6:0] offset, input int rx_mode,
                               input int pattern, input int invert, input int tx_mode,
                               input logic [1:0] clear_toggles, output logic [6:0] tap0,
                               output logic [6:0] tap1, output logic [6:0] host_tap);
    tap0     = status[2 +: 7];
    tap1     = status[9 +: 7];
    host_tap = tap0 >= 7'd64 ? tap0 - offset : tap0 + offset;
    tap_context = mode_name;
    freeze_taps(1, 1);
    training_barred = 1;
    set_config(config_word(rx_mode, pattern, invert, tx_mode, 7'd0, 0, 7'd0, 0, clear_toggles));
  endtask

  task automatic tap_reload(input logic [1:0] clear_toggles);
    logic [6:0] tap [2];
    logic [6:0] host_tap;
    counts_t    earlier;
    counts_t    later;
    real        wait_start;
    string      what;

    freeze_taps(0, 0);
    training_barred = 0;
    set_source(CELLS, 0, 0);
    set_config(config_word(0, 0, 0, 0, 7'd0, 0, 7'd0, 0, clear_toggles));
    at_sym();
    rx_test = 1'b0;
    wait_framed("before the tap reload tests");

    // NORMAL LANES
    // Both lines are moved in the reset without a count, by 5 taps up and 3
    // down, and must be counted right once the link has trained again.
    if (reload_parts[0])
      for (int both = 0; both < 2; both++) begin
        what = both ? "normal lanes, both resets" : "normal lanes, clk_link reset";
        tap_context = what;
        for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
        expect_taps({what, ", before"}, tap[0], tap[1]);
        mark_loads();
        if (both) begin
          outage_begin();
        end else begin
          @(posedge clk_link);
          #0.5 rst_link_n = 1'b0;
        end
        #200;
        upset_line(0, 5);
        upset_line(1, -3);
        #300;
        mark_moves();
        if (both) begin
          outage_end();
          #2000;
          at_sym();
          lane_config_valid = 1'b1;
        end else begin
          @(posedge clk_link);
          #0.5 rst_link_n = 1'b1;
        end
        wait_start = $realtime;
        wait_framed(what);
        expect_reload(what);
        if (both) note($sformatf("%s: lines loaded %0.1f ns after the first copy", what, last_load[0] - wait_start));
        else      note($sformatf("%s: lines loaded %0.1f ns after the release", what, last_load[0] - wait_start));
        for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
        expect_taps({what, ", trained"}, tap[0], tap[1]);
        expect_words(what, 4);
      end

    // HELD LANE, CLK_LINK RESET
    // Lane 0 at a host tap and lane 1 at its trained tap stay through the
    // reset, and a host tap written in the reset is reached by steps alone.
    if (reload_parts[1]) begin
      what = "held lane, clk_link reset";
      suspend_lanes("hold", 7'd24, 2, 0, 0, 0, clear_toggles, tap[0], tap[1], host_tap);
      at_sym();
      rx_test = 1'b1;
      wait_cycles(300);
      freeze_taps(0, 1);
      set_config(config_word(2, 0, 0, 0, host_tap, 1, 7'd0, 0, clear_toggles));
      wait_cycles(300);
      expect_taps("hold, before", host_tap, tap[1]);
      mark_loads();
      tap_context = what;
      freeze_taps(1, 1);
      hold_link(500.0);
      #2000;
      expect_taps({what, ", after"}, host_tap, tap[1]);
      freeze_taps(0, 1);
      @(posedge clk_link);
      #0.5 rst_link_n = 1'b0;
      set_config(config_word(2, 0, 0, 0, host_tap + 7'd6, 1, 7'd0, 0, clear_toggles));
      #500;
      @(posedge clk_link);
      #0.5 rst_link_n = 1'b1;
      #2000;
      expect_taps({what, ", new host tap written in the reset"}, host_tap + 7'd6, tap[1]);
      if (tap_lowest[0] != host_tap)
        fail($sformatf("%s: lane 0 went down to tap %0d on its way from %0d to %0d", what, tap_lowest[0],
                       host_tap, host_tap + 7'd6));
      expect_no_load(what);
      back_to_normal("held lanes back in normal mode", clear_toggles);
    end

    // PRBS CHECK, BOTH RESETS
    // Lane 0 at a host tap and lane 1 at its kept tap stay through a
    // reference outage and then a clk_link reset, and both checkers lock
    // again with no error.
    if (reload_parts[2]) begin
      what = "PRBS check, both resets";
      suspend_lanes("PRBS check", 7'd4, 1, 1, 1, 0, clear_toggles, tap[0], tap[1], host_tap);
      at_sym();
      rx_test = 1'b1;
      wait_start = $realtime;
      while (framed && $realtime - wait_start < 2000.0) @(negedge clk_sym);
      set_source(PRBS, 1, 1);
      #3000;
      freeze_taps(0, 1);
      set_config(config_word(1, 1, 1, 0, host_tap, 1, 7'd0, 0, clear_toggles));
      #3000;
      expect_taps("PRBS check, before", host_tap, tap[1]);
      expect_lock("PRBS check, before", 0);
      expect_lock("PRBS check, before", 1);
      mark_loads();
      tap_context = what;
      freeze_taps(1, 1);
      outage_begin();
      #500;
      outage_end();
      #5000;
      expect_taps({what, ", before the first copy"}, host_tap, tap[1]);
      at_sym();
      lane_config_valid = 1'b1;
      at_sym();
      rx_test = 1'b1;
      #3000;
      expect_taps({what, ", after the first copy"}, host_tap, tap[1]);
      for (int lane = 0; lane < 2; lane++) begin
        read_counts(lane, later);
        if (!later.locked || later.errors != 0 || later.losses != 0)
          fail($sformatf("%s: lane %0d locked %0d errors %0d losses %0d", what, lane, later.locked, later.errors,
                         later.losses));
      end
      what = "PRBS check, clk_link reset";
      tap_context = what;
      for (int lane = 0; lane < 2; lane++) begin
        read_counts(lane, earlier);
        hold_link(500.0);
        #3000;
        read_counts(lane, later);
        if (!later.locked || later.errors != earlier.errors || later.losses != earlier.losses + 1)
          fail($sformatf("%s: lane %0d locked %0d, errors %0d to %0d, losses %0d to %0d", what, lane,
                         later.locked, earlier.errors, later.errors, earlier.losses, later.losses));
      end
      expect_taps({what, ", after"}, host_tap, tap[1]);
      expect_no_load(what);
      back_to_normal("PRBS check lanes back in normal mode", clear_toggles);
    end

    // LOOPBACK
    // Through a clk_link reset the echo comes back with the ring bits. In a
    // reference outage the host sets lane 0 back to its trained tap, and the
    // echo waits for the copy, the move and its settling.
    if (reload_parts[3]) begin
      what = "loopback, clk_link reset";
      suspend_lanes("loopback", 7'd16, 0, 0, 0, 2, clear_toggles, tap[0], tap[1], host_tap);
      wait_cycles(300);
      freeze_taps(0, 1);
      set_config(config_word(0, 0, 0, 2, host_tap, 1, 7'd0, 0, clear_toggles));
      wait_cycles(300);
      expect_taps("loopback, before", host_tap, tap[1]);
      mark_loads();
      tap_context = what;
      freeze_taps(1, 1);
      hold_link(500.0);
      wait_start = $realtime;
      while (echo_start < 0.0 && $realtime - wait_start < 3000.0) @(negedge clk_sym);
      if (echo_start < 0.0 || ring_start < 0.0)
        fail($sformatf("%s: no echo 3 us after the release", what));
      else if (echo_start - ring_start > 30.0)
        fail($sformatf("%s: echo %0.1f ns after the ring bits with no tap to move", what, echo_start - ring_start));
      expect_taps({what, ", after"}, host_tap, tap[1]);

      what = "loopback, both resets";
      tap_context = what;
      freeze_taps(0, 1);
      outage_begin();
      lane_config = config_word(0, 0, 0, 2, tap[0], 1, 7'd0, 0, clear_toggles);
      #500;
      outage_end();
      #3000;
      if (echo_start >= 0.0) fail($sformatf("%s: echo before the first copy", what));
      if (delay_tap(0) != host_tap) fail($sformatf("%s: lane 0 at tap %0d before the first copy", what, delay_tap(0)));
      at_sym();
      lane_config_valid = 1'b1;
      wait_start = $realtime;
      while ((echo_start < 0.0 || delay_tap(0) != tap[0]) && $realtime - wait_start < 5000.0) @(negedge clk_sym);
      wait_cycles(100);
      if (echo_start < 0.0)
        fail($sformatf("%s: no echo 5 us after the first copy", what));
      else if (echo_start - last_move[0] < ECHO_SETTLE || echo_start - last_move[0] > ECHO_LATEST)
        fail($sformatf("%s: echo %0.1f ns after the last step of lane 0", what, echo_start - last_move[0]));
      else
        note($sformatf("%s: echo %0.1f ns after the last step of lane 0", what, echo_start - last_move[0]));
      expect_taps({what, ", after the move"}, tap[0], tap[1]);
      expect_no_load(what);
      back_to_normal("loopback lanes back in normal mode", clear_toggles);
    end
    tap_context = "";
  endtask

  // MAIN SEQUENCE
  initial begin
    string       vectors;
    logic [31:0] word;
    logic [6:0]  tap [2];
    logic [6:0]  host_tap;
    logic [1:0]  clear_toggles;
    counts_t     counts [2];
    counts_t     earlier;
    counts_t     later;
    longint      first_bit;
    int          last_before;
    longint      cycle_before;
    real         delay0, delay1;

    if (!$value$plusargs("edge_phase=%f", edge_phase)) edge_phase = 0.61;
    if (!$value$plusargs("sym_phase=%f", sym_phase))   sym_phase  = 3.37;
    if (!$value$plusargs("delay0=%f", delay0))         delay0     = 0.3;
    if (!$value$plusargs("delay1=%f", delay1))         delay1     = 1.1;
    pad_delay[0] = delay0;
    pad_delay[1] = delay1;
    if (!$value$plusargs("skew=%d", skew))             skew       = 2;
    if (!$value$plusargs("jitter=%f", jitter))         jitter     = 0.3;
    if (!$value$plusargs("drift=%f", drift))           drift      = 0.15;
    if (!$value$plusargs("seed=%d", seed))             seed       = 3;
    break_count  = $test$plusargs("break_count");
    stop_on_fail = $test$plusargs("stop_on_fail");
    no_reference = $test$plusargs("no_reference");
    taps_only    = $test$plusargs("taps_only");
    reload_only  = $test$plusargs("reload_only");
    return_only  = $test$plusargs("return_only");
    errors_only  = $test$plusargs("errors_only");
    runs_only    = $test$plusargs("runs_only");
    if (!$value$plusargs("prefix_lane=%d", prefix_lane)) prefix_lane = -1;
    if (!$value$plusargs("tie_lane=%d", tie_lane))       tie_lane    = -1;
    if (!$value$plusargs("reload_parts=%d", reload_parts)) reload_parts = 15;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors=DIR with the model's hex files");
      vectors = ".";
    end
    for (int a = 0; a < 1024; a++) model_encode[a] = 'x;
    $readmemh({vectors, "/enc8b10b.hex"}, model_encode);
    if (^model_encode[10'h3FF] === 1'bx || ^model_encode[10'h000] === 1'bx) begin
      fail("model encoder table missing or short");
      finish_run();
    end
    for (int lane = 0; lane < 2; lane++) begin
      source[lane]    = CELLS;
      sent[lane]      = 0;
      slip_at[lane]   = -1;
      slip_kind[lane] = 0;
      tap_frozen[lane] = 0;
      last_move[lane]  = -1000.0;
      clears_seen[lane] = 0;
    end
    clear_toggles = 2'b00;
    $display("settings: edge phase %0.3f, sym phase %0.3f, delays %0.3f %0.3f, skew %0d, jitter %0.3f, drift %0.3f",
             edge_phase, sym_phase, pad_delay[0], pad_delay[1], skew, jitter, drift);

    fork
      begin
        #(edge_phase);
        forever begin clk_edge = 1'b1; #2.0; clk_edge = 1'b0; #2.0; end
      end
      begin
        #(edge_phase);
        forever begin clk_link = 1'b1; #4.0; clk_link = 1'b0; #4.0; end
      end
      begin
        #(sym_phase);
        forever begin clk_sym = 1'b1; #5.0; clk_sym = 1'b0; #5.0; end
      end
      run_lane(0);
      run_lane(1);
    join_none

    // START WITHOUT A CONFIG COPY
    // The DELAYF model takes one step when MOVE leaves X at time zero, and
    // the tap controller loads tap 0 into both lines once the board reset
    // ends. From then on no sweep and no tap move until the first valid
    // copy arrives.
    training_barred = 1;
    #100;
    at_sym();
    rst_board_n = 1'b1;
    #100;
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
    #100;
    for (int lane = 0; lane < 2; lane++)
      if (delay_tap(lane) != 0) fail($sformatf("lane %0d DELAYF at tap %0d after the board reset", lane, delay_tap(lane)));
    freeze_taps(1, 1);
    release_sym();
    #30000;
    query(0, 5, word);
    if (word[31] !== 1'b0 || word[13] !== 1'b1)
      fail($sformatf("before the first copy: word 5 is %h", word));
    if (training_seen) fail("training before the first config copy");
    freeze_taps(0, 0);
    training_barred = 0;
    at_sym();
    lane_config_valid = 1'b1;
    wait_cycles(20);
    if (!status[1]) fail("no sweep 20 cycles after the first config copy");
    wait_framed("start");
    check_eye("first sweep");
    for (int lane = 0; lane < 2; lane++) begin
      tap[lane] = status[2 + 7 * lane +: 7];
      query(lane, 5, word);
      if (word !== {1'b1, 17'd0, 1'b0, 2'd0, 2'd0, 1'b1, 1'b0, tap[lane]})
        fail($sformatf("normal mode: lane %0d word 5 is %h", lane, word));
      if (delay_tap(lane) != tap[lane])
        fail($sformatf("lane %0d DELAYF at tap %0d, trained %0d", lane, delay_tap(lane), tap[lane]));
    end
    expect_words("start", 4);
    if (taps_only) begin
      tap_readback(clear_toggles);
      finish_run();
    end
    if (reload_only) begin
      tap_reload(clear_toggles);
      finish_run();
    end
    if (return_only) begin
      input_return();
      finish_run();
    end
    if (runs_only) begin
      clean_runs();
      finish_run();
    end
    if (errors_only) begin
      errors_end_in_sweep(0);
      errors_end_in_sweep(1);
      burst_in_eye();
      errors_start_in_sweep();
      finish_run();
    end

    // RECEIVE TEST ENTRY WHILE FRAMED
    // The framer finishes its cell, then goes idle with no loss and no
    // retrain, and no tap moves from here on.
    freeze_taps(1, 1);
    training_barred = 1;
    set_config(config_word(1, 0, 0, 0, 0, 0, 0, 0, clear_toggles));
    wait_cycles(37 + $urandom(seed) % 90);
    if (!framed) fail("framing dropped on the mode request alone");
    at_sym();
    rx_test     = 1'b1;
    last_before = last_word_index;
    cycle_before = sym_cycle;
    begin
      int losses, retrains;
      losses   = loss_count;
      retrains = retrain_count;
      while (framed && sym_cycle - cycle_before < 200) @(negedge clk_sym);
      @(negedge clk_sym);
      if (framed) begin
        fail("still framed 200 cycles after rx_test");
      end else begin
        note($sformatf("rx_test came after word %0d, framed fell %0d cycles later after word %0d",
                       last_before, framed_fall_cycle - cycle_before, final_word_index));
        if (final_word_index != 63) fail($sformatf("cell cut after word %0d", final_word_index));
        if (framed_fall_cycle - last_word_cycle > 3)
          fail($sformatf("framed fell %0d cycles after the last word", framed_fall_cycle - last_word_cycle));
      end
      wait_cycles(500);
      if (loss_count != losses) fail("loss pulse on entering the test mode");
      if (retrain_count != retrains) fail("retrain pulse on entering the test mode");
      if (framed) fail("framed again while in the test mode");
    end

    // PRBS-7
    insert_echo = 2'b10;
    set_source(PRBS, 0, 0);
    #3000;
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, later);
      if (!later.locked || later.errors != 0 || later.losses != 0)
        fail($sformatf("PRBS-7: lane %0d locked %0d, errors %0d, losses %0d", lane, later.locked,
                       later.errors, later.losses));
    end

    // FIVE BITS A CYCLE
    // Word 0 captures, so counts read from words 1 and 2 after a wait are
    // those of the capture cycle.
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] word1, word2;
      longint      first_capture;
      query(lane, 0, word);
      first_capture = capture_cycle[lane];
      wait_cycles(300);
      query(lane, 1, word1);
      query(lane, 2, word2);
      wait_cycles(700);
      read_counts(lane, later);
      if (later.compared - {word2[15:0], word1} != 5 * (capture_cycle[lane] - first_capture))
        fail($sformatf("lane %0d compared %0d bits in %0d cycles", lane,
                       later.compared - {word2[15:0], word1}, capture_cycle[lane] - first_capture));
    end

    // BIT ERRORS
    // Single flips and a run of five flipped bits on lane 0, single flips on
    // lane 1. One wrong bit is one error.
    for (int lane = 0; lane < 2; lane++) read_counts(lane, counts[lane]);
    first_bit = bit_after(0, $realtime + 1000.0);
    add_flips(0, first_bit, 4, 150);
    add_flips(0, first_bit + 700, 5, 1);
    add_flips(1, bit_after(1, $realtime + 1000.0) + 33, 3, 170);
    #4000;
    expect_count_change("bit errors", 0, counts[0], 9 + break_count, 0);
    expect_count_change("bit errors", 1, counts[1], 3, 0);

    // LOSS WINDOWS
    // A single flip maps wire bits to checker cycles. Seven errored cycles at
    // the end of a window and one at the start of the next lose nothing,
    // eight in one window lose the lock once, and every errored cycle is
    // counted.
    begin
      longint calibration_bit, calibration_cycle, window_start, base;
      calibration_bit = bit_after(0, $realtime + 1000.0);
      ref_error_cycle[0] = -1;
      add_flips(0, calibration_bit, 1, 1);
      #2000;
      if (ref_error_cycle[0] < 0) begin
        fail("calibration flip not seen");
      end else begin
        calibration_cycle = ref_error_cycle[0];
        read_counts(0, counts[0]);
        window_start = ref_lock_cycle[0] + 1;
        base = sym_cycle + 200;
        window_start = window_start + ((base - window_start + 31) / 32) * 32;
        for (int c = 25; c < 32; c++) add_flips(0, calibration_bit + 5 * (window_start + c - calibration_cycle), 1, 1);
        add_flips(0, calibration_bit + 5 * (window_start + 32 - calibration_cycle), 1, 1);
        #3000;
        expect_count_change("7 + 1 errored cycles", 0, counts[0], 8, 0);

        read_counts(0, counts[0]);
        window_start = ref_lock_cycle[0] + 1;
        base = sym_cycle + 200;
        window_start = window_start + ((base - window_start + 31) / 32) * 32;
        for (int c = 10; c < 18; c++) add_flips(0, calibration_bit + 5 * (window_start + c - calibration_cycle), 1, 1);
        #3000;
        expect_count_change("8 errored cycles", 0, counts[0], 8, 1);
      end
    end

    // SLIPS
    // A dropped bit on lane 1 and a repeated bit on lane 0 each cost one
    // lock, and the count is clean again afterwards.
    for (int lane = 0; lane < 2; lane++) read_counts(lane, counts[lane]);
    slip_kind[1] = DROP;
    slip_at[1]   = bit_after(1, $realtime + 1000.0);
    slip_kind[0] = REPEAT;
    slip_at[0]   = bit_after(0, $realtime + 1500.0);
    #4000;
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, later);
      earlier = counts[lane];
      if (later.losses != earlier.losses + 1 || !later.locked)
        fail($sformatf("slip on lane %0d: lock losses %0d to %0d, locked %0d", lane, earlier.losses,
                       later.losses, later.locked));
    end
    for (int lane = 0; lane < 2; lane++) begin
      longint first_capture;
      read_counts(lane, earlier);
      first_capture = capture_cycle[lane];
      wait_cycles(1500);
      read_counts(lane, later);
      if (later.errors != earlier.errors || later.losses != earlier.losses || !later.locked
          || later.compared - earlier.compared != 5 * (capture_cycle[lane] - first_capture))
        fail($sformatf("after the slip lane %0d counted %0d errors, %0d losses, %0d bits in %0d cycles", lane,
                       later.errors - earlier.errors, later.losses - earlier.losses,
                       later.compared - earlier.compared, capture_cycle[lane] - first_capture));
    end

    // CLEAR AFTER A TAP MOVE
    // One write moves lane 0 to its host tap and clears lane 0. Lane 1 has a
    // new host tap without override and keeps its tap and its counts.
    read_counts(0, earlier);
    if (earlier.errors == 0 || earlier.losses == 0) fail("lane 0 has no counts to clear");
    read_counts(1, counts[1]);
    host_tap = tap[0] + 7'(TAP_STEP);
    freeze_taps(0, 1);
    clear_toggles[0] = !clear_toggles[0];
    set_config(config_word(1, 0, 0, 0, host_tap, 1, tap[1] + 7'd16, 0, clear_toggles));
    cycle_before = sym_cycle;
    while (clears_seen[0] == 0 && sym_cycle - cycle_before < 3000) @(negedge clk_sym);
    if (clears_seen[0] != 1) fail($sformatf("%0d clears of lane 0 applied, expected 1", clears_seen[0]));
    if (dut.pairs[0].delay.tap != host_tap)
      fail($sformatf("lane 0 cleared at tap %0d before reaching host tap %0d", dut.pairs[0].delay.tap, host_tap));
    note($sformatf("lane 0 cleared %0d cycles after the write, %0.1f ns after its last tap step",
                   clear_cycle[0] - cycle_before, $realtime - last_move[0]));
    #2000;
    read_counts(0, later);
    if (later.errors != 0 || later.losses != 0 || later.clear_echo != clear_toggles[0] || !later.locked
        || later.compared > 5 * (capture_cycle[0] - clear_cycle[0]) || later.compared == 0)
      fail($sformatf("lane 0 after its clear: errors %0d losses %0d echo %0d locked %0d compared %0d in %0d cycles",
                     later.errors, later.losses, later.clear_echo, later.locked, later.compared,
                     capture_cycle[0] - clear_cycle[0]));
    read_counts(1, later);
    earlier = counts[1];
    if (later.errors < earlier.errors || later.losses != earlier.losses || later.clear_echo != clear_toggles[1])
      fail($sformatf("lane 1 changed by the clear of lane 0: errors %0d to %0d, losses %0d to %0d",
                     earlier.errors, later.errors, earlier.losses, later.losses));
    query(0, 5, word);
    if (word[6:0] != host_tap || !word[8] || word[10:9] != 2'd1 || !word[13] || !word[31])
      fail($sformatf("lane 0 word 5 after the host tap move: %h", word));
    if (clears_seen[1] != 0) fail("lane 1 cleared");

    // HOLD
    // The checker stops and keeps its counts, lane 0 follows its host tap
    // back and lane 1 stays, then moves only once its override is set.
    set_config(config_word(2, 0, 0, 0, tap[0], 1, tap[1] + 7'd16, 0, clear_toggles));
    wait_cycles(2);
    read_counts(0, earlier);
    wait_cycles(1000);
    read_counts(0, later);
    if (later.compared != earlier.compared || later.errors != earlier.errors || later.locked)
      fail($sformatf("hold: compared %0d to %0d, locked %0d", earlier.compared, later.compared, later.locked));
    if (dut.pairs[0].delay.tap != tap[0]) fail($sformatf("hold: lane 0 at tap %0d, host tap %0d",
                                                         dut.pairs[0].delay.tap, tap[0]));
    query(1, 5, word);
    if (word[6:0] != tap[1] || word[10:9] != 2'd2 || !word[13])
      fail($sformatf("hold: lane 1 word 5 is %h", word));
    if (status[15:9] != tap[1])
      fail($sformatf("hold: lane 1 tap last commanded %0d in the status, tap %0d kept", status[15:9], tap[1]));
    freeze_taps(1, 0);
    set_config(config_word(2, 0, 0, 0, tap[0], 1, tap[1] - 7'd8, 1, clear_toggles));
    wait_cycles(300);
    if (dut.pairs[1].delay.tap != tap[1] - 7'd8) fail($sformatf("hold: lane 1 at tap %0d, host tap %0d",
                                                               dut.pairs[1].delay.tap, tap[1] - 7'd8));
    set_config(config_word(2, 0, 0, 0, tap[0], 1, tap[1], 1, clear_toggles));
    wait_cycles(300);
    freeze_taps(1, 1);

    // PATTERNS AND POLARITIES
    // A change of pattern or polarity restarts the search without a lock
    // loss, and each setting locks on its own sequence.
    for (int setting = 1; setting < 4; setting++) begin
      bit pattern, invert;
      string name;
      pattern = setting >= 2;
      invert  = setting != 2;
      name    = $sformatf("PRBS-%0d%s", pattern ? 31 : 7, invert ? " inverted" : "");
      insert_echo = 2'(setting);
      for (int lane = 0; lane < 2; lane++) read_counts(lane, counts[lane]);
      set_config(config_word(1, pattern, invert, 0, tap[0], 1, tap[1], 1, clear_toggles));
      set_source(PRBS, pattern, invert);
      #3000;
      for (int lane = 0; lane < 2; lane++) begin
        read_counts(lane, later);
        earlier = counts[lane];
        if (!later.locked || later.losses != earlier.losses || later.errors != earlier.errors)
          fail($sformatf("%s: lane %0d locked %0d, lock losses %0d to %0d, errors %0d to %0d", name, lane,
                         later.locked, earlier.losses, later.losses, earlier.errors, later.errors));
        counts[lane] = later;
      end
      add_flips(0, bit_after(0, $realtime + 1000.0), 3, 211);
      add_flips(1, bit_after(1, $realtime + 1000.0), 3, 97);
      #3000;
      expect_count_change(name, 0, counts[0], 3, 0);
      expect_count_change(name, 1, counts[1], 3, 0);
    end

    // WRONG POLARITY
    set_config(config_word(1, 1, 0, 0, tap[0], 1, tap[1], 1, clear_toggles));
    wait_cycles(3000);
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, earlier);
      wait_cycles(500);
      read_counts(lane, later);
      if (later.locked || later.compared != earlier.compared)
        fail($sformatf("lane %0d locked on the inverted sequence", lane));
    end

    // SATURATION
    // Counts set close to the top stop at all ones.
    set_config(config_word(1, 1, 1, 0, tap[0], 1, tap[1], 1, clear_toggles));
    #2000;
    expect_lock("before saturation", 0);
    at_sym();
    force dut.logic_rx.checkers[0].prbs.error_count   = 32'hFFFF_FFF0;
    force dut.logic_rx.checkers[0].prbs.compared_bits = 48'hFFFF_FFFF_FF00;
    force dut.logic_rx.checkers[0].prbs.lock_losses   = 16'hFFFE;
    ref_errors[0]   = 64'hFFFF_FFF0;
    ref_compared[0] = 64'hFFFF_FFFF_FF00;
    ref_losses[0]   = 64'hFFFE;
    #1;
    release dut.logic_rx.checkers[0].prbs.error_count;
    release dut.logic_rx.checkers[0].prbs.compared_bits;
    release dut.logic_rx.checkers[0].prbs.lock_losses;
    first_bit = bit_after(0, $realtime + 1000.0);
    for (int burst = 0; burst < 4; burst++) add_flips(0, first_bit + 300 * burst, 5, 1);
    slip_kind[0] = DROP;
    slip_at[0]   = first_bit + 3000;
    #12000;
    slip_at[0]   = bit_after(0, $realtime + 1000.0);
    #5000;
    read_counts(0, later);
    if (later.errors != 32'hFFFF_FFFF || later.compared != 48'hFFFF_FFFF_FFFF || later.losses != 16'hFFFF)
      fail($sformatf("saturation: errors %h compared %h losses %h", later.errors, later.compared, later.losses));
    clear_toggles[0] = !clear_toggles[0];
    set_config(config_word(1, 1, 1, 0, tap[0], 1, tap[1], 1, clear_toggles));
    #2000;
    read_counts(0, later);
    if (later.errors != 0 || later.losses != 0 || later.compared >= 5 * (capture_cycle[0] - clear_cycle[0] + 1))
      fail($sformatf("clear after saturation: errors %0d losses %0d compared %0d", later.errors, later.losses,
                     later.compared));

    // RING STOP
    // A clk_link reset stops the ring, which costs each locked lane one
    // lock. Without override no tap command follows the reset.
    set_config(config_word(1, 1, 1, 0, tap[0], 0, tap[1], 0, clear_toggles));
    wait_cycles(10);
    for (int lane = 0; lane < 2; lane++) read_counts(lane, counts[lane]);
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b0;
    #500;
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
    #3000;
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, later);
      earlier = counts[lane];
      if (!later.locked || later.losses != earlier.losses + 1 || later.errors != earlier.errors)
        fail($sformatf("clk_link reset: lane %0d locked %0d, lock losses %0d to %0d, errors %0d to %0d", lane,
                       later.locked, earlier.losses, later.losses, earlier.errors, later.errors));
    end

    // DEAD LINE
    // A line stuck at zero fits the PRBS recurrence but must not lock.
    set_config(config_word(1, 0, 0, 0, tap[0], 0, tap[1], 0, clear_toggles));
    set_source(QUIET, 0, 0);
    wait_cycles(3000);
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, earlier);
      wait_cycles(500);
      read_counts(lane, later);
      if (later.locked || later.compared != earlier.compared)
        fail($sformatf("lane %0d locked on a line stuck at zero", lane));
    end
    set_source(PRBS, 0, 0);
    #3000;
    expect_lock("after the dead line", 0);
    expect_lock("after the dead line", 1);

    // CLK_SYM RESET IN THE TEST MODE
    // Counts, lock and eye report go with the reset. Until the first copy
    // after it nothing sweeps and no tap moves, and the mode is still in
    // force afterwards.
    at_sym();
    rst_sym_n = 1'b0;
    lane_config_valid = 1'b0;
    rx_test = 1'b0;
    #500;
    release_sym();
    #20000;
    query(0, 5, word);
    if (word[31] !== 1'b0 || !word[13]) fail($sformatf("after the clk_sym reset: word 5 is %h", word));
    check_eye("after the clk_sym reset");
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, later);
      if ({later.errors, later.compared, later.losses, later.locked, later.clear_echo} !== '0)
        fail($sformatf("lane %0d counts after the clk_sym reset: %h", lane, later));
    end
    at_sym();
    lane_config_valid = 1'b1;
    at_sym();
    rx_test = 1'b1;
    #3000;
    for (int lane = 0; lane < 2; lane++) begin
      read_counts(lane, later);
      if (!later.locked || later.errors != 0 || later.losses != 0)
        fail($sformatf("lane %0d after the clk_sym reset: locked %0d errors %0d losses %0d", lane, later.locked,
                       later.errors, later.losses));
      if (later.clear_echo != clear_toggles[lane]) fail($sformatf("lane %0d clear echo lost its reference", lane));
    end
    if (clears_seen[0] + clears_seen[1] != 2) fail("a clear was replayed after the clk_sym reset");

    // RETURN TO NORMAL
    // Leaving the test mode while not framed starts a sweep.
    freeze_taps(0, 0);
    training_barred = 0;
    training_seen   = 0;
    set_source(CELLS, 0, 0);
    set_config(config_word(0, 0, 0, 0, tap[0], 0, tap[1], 0, clear_toggles));
    at_sym();
    rx_test = 1'b0;
    wait_framed("after the test mode");
    if (!training_seen) fail("no sweep after the test mode");
    check_eye("second sweep");
    for (int lane = 0; lane < 2; lane++) tap[lane] = status[2 + 7 * lane +: 7];
    expect_words("after the test mode", 4);

    // LOOPBACK
    // Loopback holds the taps. Entering and leaving it while framed changes
    // nothing. A loss in loopback brings no sweep until loopback ends.
    begin
      int losses;
      freeze_taps(1, 1);
      training_barred = 1;
      set_config(config_word(0, 0, 0, 2, 0, 0, 0, 0, clear_toggles));
      expect_words("loopback", 4);
      query(0, 5, word);
      if (word[12:11] != 2'd2 || !word[13] || word[10:9] != 2'd0) fail($sformatf("loopback: word 5 is %h", word));
      set_config(config_word(0, 0, 0, 0, 0, 0, 0, 0, clear_toggles));
      expect_words("after loopback", 4);
      if (!framed) fail("loopback dropped framing");

      set_config(config_word(0, 0, 0, 2, 0, 0, 0, 0, clear_toggles));
      wait_cycles(100);
      losses = loss_count;
      #3.3 frame_loss_toggle = !frame_loss_toggle;
      #30000;
      if (loss_count != losses + 1 || framed) fail("no single loss in loopback");
      freeze_taps(0, 0);
      training_barred = 0;
      training_seen   = 0;
      set_config(config_word(0, 0, 0, 0, 0, 0, 0, 0, clear_toggles));
      wait_framed("after loopback with a loss");
      if (!training_seen) fail("no sweep after loopback with a loss");
      check_eye("third sweep");
    end

    // CLK_SYM RESET IN NORMAL MODE
    freeze_taps(1, 1);
    training_barred = 1;
    at_sym();
    rst_sym_n = 1'b0;
    lane_config_valid = 1'b0;
    #500;
    release_sym();
    #20000;
    if (framed) fail("framed before the first copy after the clk_sym reset");
    freeze_taps(0, 0);
    training_barred = 0;
    training_seen   = 0;
    at_sym();
    lane_config_valid = 1'b1;
    wait_framed("after the clk_sym reset");
    if (!training_seen) fail("no sweep after the clk_sym reset");
    check_eye("fourth sweep");
    expect_words("after the clk_sym reset", 4);

    input_return();
    errors_end_in_sweep(0);
    errors_end_in_sweep(1);
    burst_in_eye();
    errors_start_in_sweep();
    tap_readback(clear_toggles);
    tap_reload(clear_toggles);

    finish_run();
  end

endmodule
