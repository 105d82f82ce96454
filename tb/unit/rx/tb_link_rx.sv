`timescale 1ns / 1ps
module tb_link_rx #(
  parameter int  TRAIN_SYMBOLS = 32,
  parameter int  TAP_STEP      = 8,
  parameter real FRAME_TIMEOUT = 400000.0   // ns allowed for training and framing
);
  import tb_8b10b_pkg::*;

  localparam int  RING_DEPTH    = 4;
  localparam real CELL_NS       = 1280.0;

  // SETTINGS
  real edge_phase;      // ns, clk_edge and clk_link against time zero
  real sym_phase;       // ns, clk_sym against time zero
  real pad_delay [2];   // ns per pair
  int  skew;            // lane symbols, positive when lane 1 is later
  real jitter;          // ns, peak, uniform
  real drift;           // ns, peak of a slow triangle
  real drift_period;    // ns, long against a training sweep as in the product
  int  seed;
  real soak;            // ns of extra traffic at the end
  bit  break_ring;      // test switch: slip the read pointer once
  bit  break_expect;    // test switch: expect a wrong byte
  bit  break_bound;     // test switch: 35 violations in the in-bound run
  bit  break_line;      // test switch: expect one tap more in the delay line check

  // CLOCKS AND RESETS
  logic clk_edge = 1'b0;
  logic clk_link = 1'b0;
  logic clk_sym  = 1'b0;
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
  logic        lane_config_valid;
  logic [9:0]  loop_bits;
  logic        loop_valid;
  logic [31:0] query_data;

  // The snapshot copy lands some cycles after every clk_sym reset, with all
  // modes normal.
  int config_wait;

  always @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)            config_wait <= 0;
    else if (config_wait < 40) config_wait <= config_wait + 1;

  assign lane_config_valid = config_wait == 40;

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
    .lane_config       (32'd0),
    .lane_config_valid (lane_config_valid),
    .rx_test           (1'b0),
    .insert_echo       (2'b00),
    .loop_bits         (loop_bits),
    .loop_valid        (loop_valid),
    .query_take        (1'b0),
    .query_select      (4'd0),
    .query_data        (query_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("%t FAIL: %s", $realtime, message);
  endtask

  // CELL CONTENT
  // Symbols 2 to 5 carry the cell number, the rest a hash of cell and symbol.
  function automatic logic [7:0] cell_symbol(input int cell_number, input int symbol);
    int mixed;
    if (symbol < 2) return 8'hBC;
    if (symbol < 6) return 8'(cell_number >> (8 * (symbol - 2)));
    mixed = cell_number * 1103515245 + symbol * 40503 + 12345;
    return 8'(mixed >> 11) ^ 8'(symbol);
  endfunction

  // ERROR INJECTION
  localparam int FLIP     = 0;   // xor with the argument
  localparam int GARBAGE  = 1;   // random code group
  localparam int VIOLATE  = 2;   // violation with the ones count of the original

  int inject_count = 0;
  int inject_lane [256];
  int inject_cell [256];
  int inject_pos  [256];
  int inject_mode [256];
  int inject_arg  [256];

  task automatic add_injection(input int lane, input int cell_number, input int pos, input int mode, input int arg);
    inject_lane[inject_count] = lane;
    inject_cell[inject_count] = cell_number;
    inject_pos[inject_count]  = pos;
    inject_mode[inject_count] = mode;
    inject_arg[inject_count]  = arg;
    inject_count++;
  endtask

  function automatic bit injected(input int lane, input int cell_number, input int pos);
    for (int i = 0; i < inject_count; i++)
      if (inject_lane[i] == lane && inject_cell[i] == cell_number && inject_pos[i] == pos) return 1;
    return 0;
  endfunction

  function automatic bit lane_touched(input int lane, input int cell_number);
    for (int i = 0; i < inject_count; i++)
      if (inject_lane[i] == lane && (inject_cell[i] == cell_number || inject_cell[i] == cell_number - 1)) return 1;
    return 0;
  endfunction

  function automatic logic [9:0] violation_like(input logic [9:0] original);
    case (count_ones(original))
      6:       return 10'b0000111111;
      4:       return 10'b1111000000;
      default: return 10'b0000011111;
    endcase
  endfunction

  // ENCODER TABLE FROM THE REFERENCE MODEL
  logic [10:0] model_encode [1024];   // {k, rd, byte} to {rd after, code}

  function automatic logic [10:0] encode_model(input logic [7:0] value, input logic k, input logic rd);
    return model_encode[{k, rd, value}];
  endfunction

  // SERIALIZER
  real start_time = 100.0;   // bit 0 of cell 0 leaves here, before pad delay
  bit  tx_static  = 0;

  function automatic real lane_delay(input int lane);
    real extra;
    extra = 0.0;
    if (lane == 1 && skew > 0) extra = 20.0 * skew;
    if (lane == 0 && skew < 0) extra = -20.0 * skew;
    return pad_delay[lane] + extra;
  endfunction

  function automatic real drift_at(input real t, input int lane);
    real x;
    x = (t + lane * drift_period / 3.0) / drift_period;
    x = x - $floor(x);
    return drift * (4.0 * (x < 0.5 ? x : 1.0 - x) - 1.0);
  endfunction

  task automatic run_lane(input int lane);
    logic        rd;
    logic [10:0] encoded;
    logic [9:0]  code;
    int          bit_number;
    int          noise;
    int          lane_seed;
    real         target;
    rd         = 1'b0;
    bit_number = 0;
    lane_seed  = seed + 17 * lane;
    forever begin
      int symbol_number, cell_number, pos;
      symbol_number = bit_number / 10;
      cell_number   = symbol_number / 64;
      pos           = symbol_number % 64;
      encoded = encode_model(cell_symbol(cell_number, 2 * pos + lane), pos == 0, rd);
      rd      = encoded[10];
      code    = encoded[9:0];
      for (int i = 0; i < inject_count; i++)
        if (inject_lane[i] == lane && inject_cell[i] == cell_number && inject_pos[i] == pos)
          case (inject_mode[i])
            FLIP:    code = code ^ 10'(inject_arg[i]);
            GARBAGE: code = 10'($random(lane_seed));
            default: code = violation_like(code);
          endcase
      for (int b = 0; b < 10; b++) begin
        noise  = $random(lane_seed) % 1000;
        target = start_time + 2.0 * bit_number + lane_delay(lane)
               + drift_at($realtime, lane) + jitter * noise / 1000.0;
        if (target > $realtime) #(target - $realtime);
        rx_pad[lane] = tx_static ? 1'b0 : code[b];
        bit_number++;
      end
    end
  endtask

  function automatic int tx_cell();
    return int'($floor(($realtime - start_time - lane_delay(0)) / CELL_NS));
  endfunction

  // WORD CHECKER
  logic [15:0] cell_words  [64];
  logic [1:0]  cell_k      [64];
  logic [1:0]  cell_viol   [64];
  bit          have_word   = 0;
  int          last_index;
  longint      sym_cycle   = 0;
  longint      last_word_cycle;
  int          expect_cell = -1;
  int          cells_checked = 0;
  int          loss_count  = 0;
  int          framed_drops = 0;
  bit          framed_seen = 0;
  bit          training_seen = 0;
  real         latency_min = 1.0e9;
  real         latency_max = 0.0;
  real         framed_fall_time;
  real         word0_time;

  task automatic check_cell();
    int         cell_number;
    logic [7:0] expected;
    real        latency;
    cell_number = {cell_words[2], cell_words[1]};
    if (expect_cell >= 0 && cell_number != expect_cell) begin
      if (injected(0, expect_cell, 1) || injected(1, expect_cell, 1) ||
          injected(0, expect_cell, 2) || injected(1, expect_cell, 2))
        cell_number = expect_cell;
      else
        fail($sformatf("cell number %0d, expected %0d", cell_number, expect_cell));
    end
    for (int w = 0; w < 64; w++)
      for (int lane = 0; lane < 2; lane++) begin
        if (injected(lane, cell_number, w)) continue;
        expected = cell_symbol(cell_number, 2 * w + lane);
        if (break_expect && cells_checked == 5 && w == 9 && lane == 1) expected = ~expected;
        if (cell_words[w][8 * lane +: 8] != expected || cell_k[w][lane] != (w == 0))
          fail($sformatf("cell %0d word %0d lane %0d: %02h k %0d, sent %02h k %0d", cell_number, w, lane,
                         cell_words[w][8 * lane +: 8], cell_k[w][lane], expected, w == 0));
        if (cell_viol[w][lane] && !lane_touched(lane, cell_number))
          fail($sformatf("cell %0d word %0d lane %0d flagged without an injected error", cell_number, w, lane));
      end
    // latency from the later comma at its pad to word 0 at the output
    latency = word0_time - (start_time + cell_number * CELL_NS
                            + (lane_delay(0) > lane_delay(1) ? lane_delay(0) : lane_delay(1)));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    cells_checked++;
    expect_cell = cell_number + 1;
  endtask

  // control outputs must never be unknown once clk_sym has left reset
  always @(negedge clk_sym)
    if (rst_sym_n && ^{framed, loss, word_valid, status} === 1'bx)
      fail($sformatf("unknown control output: framed %b loss %b word_valid %b status %b",
                     framed, loss, word_valid, status));

  always @(negedge clk_sym) begin
    sym_cycle++;
    if (status[1]) training_seen = 1;
    if (loss) loss_count++;
    if (framed) framed_seen = 1;
    if (framed_seen && !framed) begin
      framed_seen = 0;
      framed_drops++;
      framed_fall_time = $realtime;
      have_word   = 0;
      expect_cell = -1;
    end
    if (word_valid) begin
      if (!framed) fail("word while not framed");
      if (!rst_link_n || !rst_sym_n) fail("word during reset");
      if (have_word) begin
        if (word_index != 6'(last_index + 1)) fail($sformatf("index %0d after %0d", word_index, last_index));
        if (sym_cycle - last_word_cycle != 2) fail($sformatf("words %0d cycles apart", sym_cycle - last_word_cycle));
      end else if (word_index != 0) begin
        fail($sformatf("first word has index %0d", word_index));
      end
      have_word       = 1;
      last_index      = word_index;
      last_word_cycle = sym_cycle;
      cell_words[word_index] = word_data;
      cell_k[word_index]     = word_k;
      cell_viol[word_index]  = word_viol;
      if (word_index == 0) word0_time = $realtime;
      if (word_index == 63) check_cell();
    end
  end

  // RING CHECK
  // Every read must take exactly the entry written for it in the same ring
  // start, at an age inside the designed distance of 20 ns x RING_DEPTH
  // plus or minus 10 ns, and no write may replace an entry before it is read.
  localparam real AGE_LOW  = 20.0 * RING_DEPTH - 10.0 - 0.01;
  localparam real AGE_HIGH = 20.0 * RING_DEPTH + 10.0 + 0.01;

  int  write_epoch = 0;
  int  write_seq   = 0;
  bit  writer_idle = 1;
  int  read_epoch  = -1;
  int  read_seq    = 0;
  bit  reader_idle = 1;
  int  slot_epoch [RING_DEPTH];
  int  slot_seq   [RING_DEPTH];
  real slot_time  [RING_DEPTH];
  bit  slot_read  [RING_DEPTH];
  int  ring_reads = 0;
  int  resets_applied = 0;
  real age_min = 1.0e9;
  real age_max = 0.0;

  initial
    for (int s = 0; s < RING_DEPTH; s++) begin
      slot_epoch[s] = -1;
      slot_read[s]  = 1;
    end

  // strobes are sampled half a cycle before the edge that acts on them
  always @(negedge clk_link) begin
    int slot;
    if (!dut.logic_rx.gearbox.write_running) writer_idle = 1;
    if (dut.logic_rx.gearbox.write_strobe) begin
      if (writer_idle) begin
        write_epoch++;
        write_seq   = 0;
        writer_idle = 0;
      end
      slot = dut.logic_rx.gearbox.write_pointer;
      if (!reader_idle && read_epoch == write_epoch && !slot_read[slot] && slot_epoch[slot] == write_epoch)
        fail($sformatf("ring write %0d replaces unread entry %0d", write_seq, slot_seq[slot]));
      if (reader_idle && write_seq >= RING_DEPTH)
        fail($sformatf("ring write %0d wraps checked_before the read starts", write_seq));
      slot_epoch[slot] = write_epoch;
      slot_seq[slot]   = write_seq;
      slot_time[slot]  = $realtime + 4.0;
      slot_read[slot]  = 0;
      write_seq++;
    end
  end

  always @(negedge clk_sym) begin
    int  slot;
    real age;
    if (!dut.logic_rx.gearbox.read_running) reader_idle = 1;
    if (dut.logic_rx.gearbox.read_strobe) begin
      if (reader_idle) begin
        read_epoch  = write_epoch;
        read_seq    = 0;
        reader_idle = 0;
      end
      slot = dut.logic_rx.gearbox.read_pointer;
      age  = $realtime + 5.0 - slot_time[slot];
      if (slot_epoch[slot] != read_epoch || slot_seq[slot] != read_seq)
        fail($sformatf("ring read %0d of epoch %0d finds entry %0d of epoch %0d",
                       read_seq, read_epoch, slot_seq[slot], slot_epoch[slot]));
      else if (age < AGE_LOW || age > AGE_HIGH)
        fail($sformatf("ring read %0d at age %0.3f ns", read_seq, age));
      if (age < age_min) age_min = age;
      if (age > age_max) age_max = age;
      slot_read[slot] = 1;
      read_seq++;
      ring_reads++;
    end
  end

  // DELAY LINE CHECK
  // Every edge out of a DELAYF must be an input edge moved by exactly the
  // tap delay in force when it arrived, at every tap of the sweep. An edge
  // overtaken after the tap went down leaves no change, so older entries
  // that have come due are dropped without a match.
  int line_edges  = 0;
  int line_faults = 0;

  for (genvar lane = 0; lane < 2; lane++) begin : line_check
    real  due   [$];
    logic level [$];

    always @(rx_pad[lane]) begin
      due.push_back($realtime + (dut.pairs[lane].delay.tap + break_line) * dut.pairs[lane].delay.TAP_PS / 1000.0);
      level.push_back(rx_pad[lane]);
    end

    always @(dut.pairs[lane].delay.Z) begin
      bit matched;
      matched = 0;
      while (due.size() > 0 && !matched && due[0] < $realtime + 0.0005) begin
        matched = due[0] > $realtime - 0.0005 && level[0] === dut.pairs[lane].delay.Z;
        void'(due.pop_front());
        void'(level.pop_front());
      end
      if ($realtime > 100.0) begin
        line_edges++;
        if (!matched) begin
          line_faults++;
          if (line_faults <= 5)
            fail($sformatf("delay line %0d output edge at tap %0d matches no input edge", lane,
                           dut.pairs[lane].delay.tap));
        end
      end
    end
  end

  // SEQUENCE TASKS
  task automatic wait_framed(input string what);
    real begin_time;
    begin_time = $realtime;
    while (!framed && $realtime - begin_time < FRAME_TIMEOUT) @(negedge clk_sym);
    if (!framed) begin
      fail($sformatf("%s: not framed after %0.0f us", what, FRAME_TIMEOUT / 1000.0));
      $display("RESULT: FAIL tb_link_rx, %0d errors", errors);
      $finish;
    end
    $display("%t framed (%s) after %0.1f us, taps %0d and %0d", $realtime, what,
             ($realtime - begin_time) / 1000.0, status[8:2], status[15:9]);
  endtask

  task automatic wait_cells(input int count);
    #(count * CELL_NS);
  endtask

  // checks that traffic flows cleanly for a number of cells
  task automatic expect_traffic(input string what, input int count);
    int checked_before;
    checked_before = cells_checked;
    wait_cells(count + 1);
    if (cells_checked - checked_before < count - 1)
      fail($sformatf("%s: %0d cells checked, expected %0d", what, cells_checked - checked_before, count - 1));
  endtask

  task automatic release_link();
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b1;
  endtask

  task automatic release_sym();
    @(posedge clk_sym);
    #0.5 rst_sym_n = 1'b1;
  endtask

  task automatic finish_run();
    if (ring_reads == 0) fail("no ring reads seen");
    if (line_edges == 0) fail("no delay line edges seen");
    if (write_epoch != resets_applied + 1 || read_epoch != write_epoch)
      fail($sformatf("%0d resets gave %0d write and %0d read starts of the ring", resets_applied,
                     write_epoch, read_epoch));
    $display("cells checked %0d, losses %0d, framing drops %0d, ring starts %0d, ring reads %0d at age %0.2f to %0.2f ns",
             cells_checked, loss_count, framed_drops, write_epoch, ring_reads, age_min, age_max);
    $display("delay line edges %0d, %0d of them not moved by the tap delay", line_edges, line_faults);
    if (errors == 0) $display("RESULT: PASS tb_link_rx");
    else             $display("RESULT: FAIL tb_link_rx, %0d errors", errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    int  cell_number;
    int  losses, drops;
    real t0;
    logic [1:0] slipped;
    real delay0, delay1;
    string vectors;

    if (!$value$plusargs("edge_phase=%f", edge_phase))     edge_phase   = 0.0;
    if (!$value$plusargs("sym_phase=%f", sym_phase))       sym_phase    = 0.0;
    if (!$value$plusargs("delay0=%f", delay0))             delay0       = 0.3;
    if (!$value$plusargs("delay1=%f", delay1))             delay1       = 1.1;
    pad_delay[0] = delay0;
    pad_delay[1] = delay1;
    if (!$value$plusargs("skew=%d", skew))                 skew         = 4;
    if (!$value$plusargs("jitter=%f", jitter))             jitter       = 0.3;
    if (!$value$plusargs("drift=%f", drift))               drift        = 0.15;
    if (!$value$plusargs("drift_period=%f", drift_period)) drift_period = 1000000.0;
    if (!$value$plusargs("seed=%d", seed))                 seed         = 1;
    if (!$value$plusargs("soak=%f", soak))                 soak         = 0.0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors=DIR with the model's hex files");
      vectors = ".";
    end
    for (int a = 0; a < 1024; a++) model_encode[a] = 'x;
    $readmemh({vectors, "/enc8b10b.hex"}, model_encode);
    if (^model_encode[10'h3FF] === 1'bx || ^model_encode[10'h000] === 1'bx) begin
      fail("model encoder table missing or short");
      $display("RESULT: FAIL tb_link_rx, %0d errors", errors);
      $finish;
    end
    break_ring   = $test$plusargs("break_ring");
    break_expect = $test$plusargs("break_expect");
    break_bound  = $test$plusargs("break_bound");
    break_line   = $test$plusargs("break_line");
    $display("settings: edge phase %0.3f, sym phase %0.3f, delays %0.3f %0.3f, skew %0d, jitter %0.3f, drift %0.3f over %0.0f us",
             edge_phase, sym_phase, pad_delay[0], pad_delay[1], skew, jitter, drift, drift_period / 1000.0);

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

    // START
    #100;
    @(posedge clk_sym);
    #0.5 rst_board_n = 1'b1;
    #100;
    release_link();
    #37;
    release_sym();
    wait_framed("start");
    if (!training_seen) fail("status never showed training");
    expect_traffic("start", 12);

    // test switch: slip the read pointer once while framed
    if (break_ring) begin
      @(negedge clk_sym);
      slipped = dut.logic_rx.gearbox.read_pointer + 1'b1;
      force dut.logic_rx.gearbox.read_pointer = slipped;
      @(negedge clk_sym);
      release dut.logic_rx.gearbox.read_pointer;
      wait_cells(4);
    end
    if (break_ring || break_expect || break_line) finish_run();

    // IN-BOUND ERRORS
    // An 8-symbol burst over a cell end, comma and cell start on lane 0,
    // single-bit hits on two consecutive lane 1 commas, and 34 violations
    // inside one 64-symbol window. None may drop framing.
    losses = loss_count;
    drops  = framed_drops;
    cell_number   = tx_cell() + 3;
    for (int p = 61; p < 64; p++) add_injection(0, cell_number, p, GARBAGE, 0);
    for (int p = 0; p < 5; p++)   add_injection(0, cell_number + 1, p, GARBAGE, 0);
    add_injection(1, cell_number + 3, 0, FLIP, 10'h010);
    add_injection(1, cell_number + 4, 0, FLIP, 10'h200);
    for (int p = 10; p < (break_bound ? 45 : 44); p++) add_injection(0, cell_number + 6, p, VIOLATE, 0);
    expect_traffic("in-bound errors", 12);
    if (loss_count != losses || framed_drops != drops)
      fail("in-bound errors dropped the link");
    if (break_bound) finish_run();

    // VIOLATION THRESHOLD
    losses = loss_count;
    cell_number   = tx_cell() + 3;
    for (int p = 20; p < 55; p++) add_injection(1, cell_number, p, VIOLATE, 0);
    wait_cells(5);
    if (loss_count != losses + 1) fail("35 violations in 64 symbols did not drop the link");
    wait_framed("after 35 violations");
    expect_traffic("after 35 violations", 6);

    // COMMA RULE FROM THE DECODER
    losses = loss_count;
    #3.3 frame_loss_toggle = !frame_loss_toggle;
    #100;
    if (loss_count != losses + 1 || framed) fail("frame_loss_toggle did not drop the link");
    wait_framed("after comma rule");
    expect_traffic("after comma rule", 6);

    // STATIC INPUT
    losses = loss_count;
    drops  = framed_drops;
    t0     = start_time + (tx_cell() + 2) * CELL_NS + 500.0 + lane_delay(0);
    #(t0 - $realtime);
    tx_static = 1;
    #(2000.0);
    if (framed_drops != drops + 1) begin
      fail("static input did not drop framing");
    end else begin
      $display("%t static input dropped framing %0.1f ns after it started, word latency %0.1f to %0.1f ns",
               $realtime, framed_fall_time - t0, latency_min, latency_max);
      if (framed_fall_time - t0 > 700.0 + latency_max)
        fail($sformatf("static input took %0.1f ns to drop framing", framed_fall_time - t0));
    end
    if (loss_count != losses + 1) fail("static input gave no single loss pulse");
    #(3000.0);
    tx_static = 0;
    wait_framed("after static input");
    expect_traffic("after static input", 6);

    // CLK_LINK RESET ALONE
    losses = loss_count;
    #(0.37 * CELL_NS);
    rst_link_n = 1'b0;
    resets_applied++;
    #(500.0);
    if (loss_count != losses + 1 || framed) fail("clk_link reset did not drop the link once");
    release_link();
    wait_framed("after clk_link reset");
    expect_traffic("after clk_link reset", 6);

    // CLK_SYM RESET ALONE
    #(0.61 * CELL_NS);
    rst_sym_n = 1'b0;
    resets_applied++;
    #(500.0);
    if (framed) fail("framed during clk_sym reset");
    release_sym();
    wait_framed("after clk_sym reset");
    expect_traffic("after clk_sym reset", 6);

    // ONE-CYCLE RESETS
    // A reset as short as one cycle on either side must still stop both
    // ring pointers and restart them at the designed distance.
    losses = loss_count;
    @(posedge clk_link);
    #0.5 rst_link_n = 1'b0;
    resets_applied++;
    release_link();
    #(200.0);
    if (loss_count != losses + 1 || framed) fail("one-cycle clk_link reset did not drop the link once");
    wait_framed("after one-cycle clk_link reset");
    expect_traffic("after one-cycle clk_link reset", 4);

    drops = framed_drops;
    @(posedge clk_sym);
    #0.5 rst_sym_n = 1'b0;
    resets_applied++;
    release_sym();
    #(200.0);
    if (framed_drops != drops + 1 || framed) fail("one-cycle clk_sym reset did not drop framing");
    wait_framed("after one-cycle clk_sym reset");
    expect_traffic("after one-cycle clk_sym reset", 4);

    // SOAK
    // The pad phase keeps drifting and nothing retrains while framed.
    if (soak > 0.0) begin
      losses = loss_count;
      expect_traffic("soak", int'(soak / CELL_NS));
      if (loss_count != losses) fail("link lost during the soak");
    end

    finish_run();
  end

endmodule
