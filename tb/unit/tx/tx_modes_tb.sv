// Drives link_tx through every transmit mode and checks each cell window bit by bit at the pads.
`timescale 1ns / 1ps
module tx_modes_tb;

  localparam int CELL_LINES  = 233;
  localparam int MAX_CELLS   = 128;
  localparam int MAX_SENT    = 256;
  localparam int MAX_EDGES   = 65536;
  localparam int MAX_SAMPLES = 131072;
  localparam int CELL_BITS   = 640;       // line bits of one lane in one slot
  localparam int PRBS_BITS   = 8 * CELL_BITS;
  localparam int MAX_INSERTS = 64;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_PRBS   = 1;
  localparam int MODE_LOOP   = 2;
  localparam int MODE_QUIET  = 3;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL: %s (at %0.3f ns)", message, $realtime);
  endtask

  // FILES
  string       vector_dir;
  string       cell_dir;
  logic [35:0] cells [0:CELL_LINES*MAX_CELLS-1];
  logic [31:0] cell_count_file [0:0];
  logic [11:0] decode_table [0:2047];
  int          cell_count;
  int          plant = 0;                 // 1 stray insert, 2 wrong PRBS-31 lane 1 reference

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir) || !$value$plusargs("cells=%s", cell_dir)) begin
      $display("FAIL: needs +vectors=DIR and +cells=DIR");
      $finish;
    end
    void'($value$plusargs("plant=%d", plant));
    $readmemh({cell_dir, "/cell_count.hex"}, cell_count_file);
    cell_count = int'(cell_count_file[0]);
    if (cell_count < 40 || cell_count > MAX_CELLS) begin
      $display("FAIL: %0d cells in %s", cell_count, cell_dir);
      $finish;
    end
    $readmemh({cell_dir, "/cells.hex"}, cells, 0, cell_count * CELL_LINES - 1);
    $readmemh({vector_dir, "/dec8b10b.hex"}, decode_table);
    build_references();
    make_plan();
  end

  // REFERENCE SEQUENCES
  // Built from the recurrence out[n] = out[n-N] ^ out[n-M], with s[k] taken
  // as the bit k steps before the first one.
  bit prbs_ref [2][2][PRBS_BITS];         // [pattern][lane][bit], not inverted
  bit history [PRBS_BITS + 31];

  task automatic build_references();
    int length;
    int tap;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 2; l++) begin
        length = p ? 31 : 7;
        tap    = p ? 28 : 6;
        for (int k = 1; k <= length; k++)
          history[length - k] = (l == 0) ? 1'b1 : (k == 1);
        if (plant == 2 && p == 1 && l == 1) history[length - 2] = 1'b1;
        for (int n = 0; n < PRBS_BITS; n++) begin
          history[length + n] = history[n] ^ history[length + n - tap];
          prbs_ref[p][l][n]   = history[length + n];
        end
      end
  endtask

  // CLOCKS
  logic       clk_sym, clk_dec;
  logic [1:0] lock;
  logic [1:0] eclk_stop = 2'b11;
  logic [1:0] clkdiv_rst = 2'b11;
  logic [1:0] clk_edge;
  logic [1:0] clk_link;

  tx_clocks clocks (
    .eclk_stop (eclk_stop), .clkdiv_rst (clkdiv_rst), .clk_sym (clk_sym), .clk_dec (clk_dec),
    .lock (lock), .clk_edge (clk_edge), .clk_link (clk_link)
  );

  // DEVICES UNDER TEST
  logic        rst_sym_n = 1'b0;
  logic [1:0]  rst_link_n = 2'b00;
  logic        tx_start = 1'b0;
  logic [7:0]  hdr_epoch = '0;
  logic [11:0] hdr_slot = '0;
  logic [3:0]  hdr_type = '0;
  logic [11:0] hdr_source = '0;
  logic [7:0]  payload = '0;
  logic        fill = 1'b0;
  logic [31:0] lane_config = '0;
  logic        lane_config_valid = 1'b0;
  logic [1:0]  tx_mode = 2'd3;
  logic [9:0]  loop_bits = '0;
  logic        loop_valid = 1'b0;
  logic [1:0]  insert_echo [2];
  logic [1:0]  pad [2];

  link_tx dut_right (
    .clk_edge (clk_edge[0]), .clk_link (clk_link[0]), .clk_sym (clk_sym),
    .rst_link_n (rst_link_n[0]), .rst_sym_n (rst_sym_n), .tx_start (tx_start),
    .hdr_epoch (hdr_epoch), .hdr_slot (hdr_slot), .hdr_type (hdr_type),
    .hdr_source (hdr_source), .payload (payload), .fill (fill),
    .lane_config (lane_config), .lane_config_valid (lane_config_valid), .tx_mode (tx_mode),
    .loop_bits (loop_bits), .loop_valid (loop_valid), .insert_echo (insert_echo[0]),
    .tx_pad (pad[0])
  );

  link_tx dut_left (
    .clk_edge (clk_edge[1]), .clk_link (clk_link[1]), .clk_sym (clk_sym),
    .rst_link_n (rst_link_n[1]), .rst_sym_n (rst_sym_n), .tx_start (tx_start),
    .hdr_epoch (hdr_epoch), .hdr_slot (hdr_slot), .hdr_type (hdr_type),
    .hdr_source (hdr_source), .payload (payload), .fill (fill),
    .lane_config (lane_config), .lane_config_valid (lane_config_valid), .tx_mode (tx_mode),
    .loop_bits (loop_bits), .loop_valid (loop_valid), .insert_echo (insert_echo[1]),
    .tx_pad (pad[1])
  );

  logic [1:0] write_run;
  assign write_run = {dut_left.core.gearbox.write_run, dut_right.core.gearbox.write_run};

  // SYM EDGES
  // Every input is changed on a falling edge and taken at the rising edge
  // numbered edge_count + 1.
  int edge_count = 0;
  always @(posedge clk_sym) edge_count++;

  // LOOPBACK SOURCE
  logic [9:0] loop_record [MAX_EDGES];    // bits the rising edge took, zero while !loop_valid
  bit         loop_on = 1'b0;

  always @(negedge clk_sym) begin
    loop_bits  = 10'($urandom);
    loop_valid = loop_on;
    if (edge_count + 1 < MAX_EDGES) loop_record[edge_count + 1] = loop_valid ? loop_bits : 10'd0;
  end

  // SLOT PLAN
  // One entry per slot, numbered over the whole bench.
  int plan_mode [MAX_SENT];
  int plan_fill [MAX_SENT];               // fill cycle, -1 for none

  // actions inside a slot
  localparam int ACT_VALID        = 0;
  localparam int ACT_PATTERN      = 1;
  localparam int ACT_INVERT       = 2;
  localparam int ACT_INSERT       = 3;
  localparam int ACT_LOOP_VALID   = 4;
  localparam int ACT_SYM_RESET    = 5;
  localparam int ACT_LINK_RESET   = 6;
  localparam int ACT_FORCE_QUIET  = 7;
  localparam int ACT_STRAY_INSERT = 8;    // an insert the checks are not told of

  int action_slot [$];
  int action_cycle [$];
  int action_kind [$];
  int action_value [$];

  task automatic at(input int slot, input int cycle, input int kind, input int value);
    action_slot.push_back(slot);
    action_cycle.push_back(cycle);
    action_kind.push_back(kind);
    action_value.push_back(value);
  endtask

  // SENT SLOTS
  realtime sent_time [MAX_SENT];          // rising edge that took tx_start
  int      sent_edge [MAX_SENT];
  int      sent_cell [MAX_SENT];
  int      sent_fill [MAX_SENT];          // first filled symbol, 128 for none
  int      sent_mode [MAX_SENT];          // tx_mode at tx_start
  bit      sent_valid [MAX_SENT];         // local config copy valid at tx_start
  bit      sent_pattern [MAX_SENT];
  bit      sent_invert [MAX_SENT];
  bit      sent_ring [MAX_SENT][2];
  int      sent_count = 0;

  // insert events, by the rising edge that took the new toggle
  int      insert_edge [MAX_INSERTS];
  int      insert_lanes [MAX_INSERTS];
  int      insert_count = 0;

  function automatic logic [8:0] expected_symbol(input int sent, input int k);
    if (k >= sent_fill[sent]) return 9'h1FE;
    return cells[sent_cell[sent] * CELL_LINES + 105 + k][8:0];
  endfunction

  // DRIVER
  // tx_start pulses every 128 cycles from a sym reset, as from the core. The
  // core gives quiet while the config copy is not valid; with
  // core_forces_quiet cleared the bench gives the planned mode instead.
  bit driver_on = 1'b0;
  bit driver_done = 1'b0;
  bit core_forces_quiet = 1'b1;
  bit sym_reset_now = 1'b0;
  int last_slot = 0;

  task automatic release_link(input int s);
    if (s == 0) @(posedge clk_link[0]);
    else        @(posedge clk_link[1]);
    #0.1;
    rst_link_n[s] = 1'b1;
  endtask

  task automatic release_sym();
    @(posedge clk_sym);
    #0.1;
    rst_sym_n = 1'b1;
  endtask

  task automatic apply_action(input int index);
    int value;
    value = action_value[index];
    case (action_kind[index])
      ACT_VALID:        lane_config_valid = value[0];
      ACT_PATTERN:      lane_config[6] = value[0];
      ACT_INVERT:       lane_config[7] = value[0];
      ACT_LOOP_VALID:   loop_on = value[0];
      ACT_FORCE_QUIET:  core_forces_quiet = value[0];
      ACT_INSERT, ACT_STRAY_INSERT: begin
        lane_config[27:26] = lane_config[27:26] ^ 2'(value);
        if (action_kind[index] == ACT_INSERT && insert_count < MAX_INSERTS) begin
          insert_edge[insert_count]  = edge_count + 1;
          insert_lanes[insert_count] = value;
          insert_count++;
        end
      end
      ACT_SYM_RESET: begin
        rst_sym_n         = 1'b0;
        lane_config_valid = 1'b0;
        sym_reset_now     = 1'b1;
      end
      ACT_LINK_RESET: begin
        rst_link_n[value] = 1'b0;
        fork
          begin
            automatic int side = value;
            #300;
            release_link(side);
          end
        join_none
      end
      default: ;
    endcase
  endtask

  task automatic send_slot();
    int          slot;
    int          index;
    logic [35:0] fields;
    slot   = sent_count;
    index  = slot % cell_count;
    fields = cells[index * CELL_LINES];
    for (int c = 0; c < 128; c++) begin
      @(negedge clk_sym);
      tx_start   = c == 0;
      hdr_epoch  = c == 0 ? fields[35:28] : 8'($urandom);
      hdr_slot   = c == 0 ? fields[27:16] : 12'($urandom);
      hdr_type   = c == 0 ? fields[15:12] : 4'($urandom);
      hdr_source = c == 0 ? fields[11:0]  : 12'($urandom);
      payload    = (c >= 8 && c < 112) ? cells[index * CELL_LINES + c - 7][7:0] : 8'($urandom);
      fill       = plan_fill[slot] >= 0 && c >= plan_fill[slot];
      // the config fields other than the transmitter's carry junk
      lane_config[5:0]   = 6'($urandom);
      lane_config[25:8]  = 18'($urandom);
      lane_config[31:28] = 4'($urandom);
      if (c == 0) begin
        tx_mode = (core_forces_quiet && !lane_config_valid) ? 2'(MODE_QUIET) : 2'(plan_mode[slot]);
        sent_edge[slot]    = edge_count + 1;
        sent_cell[slot]    = index;
        sent_fill[slot]    = plan_fill[slot] >= 0 ? plan_fill[slot] : 128;
        sent_mode[slot]    = int'(tx_mode);
        sent_valid[slot]   = lane_config_valid;
        sent_pattern[slot] = lane_config[6];
        sent_invert[slot]  = lane_config[7];
        sent_ring[slot][0] = write_run[0];
        sent_ring[slot][1] = write_run[1];
      end
      for (int a = 0; a < action_slot.size(); a++)
        if (action_slot[a] == slot && action_cycle[a] == c) apply_action(a);
      @(posedge clk_sym);
      if (c == 0) begin
        sent_time[slot] = $realtime;
        sent_count++;
      end
      if (sym_reset_now) break;
    end
  endtask

  initial begin : driver
    wait (driver_on);
    forever begin
      repeat (23) @(posedge clk_sym);
      while (!sym_reset_now && sent_count <= last_slot) send_slot();
      @(negedge clk_sym);
      tx_start = 1'b0;
      fill     = 1'b0;
      if (!sym_reset_now) break;
      #400;
      release_sym();
      sym_reset_now = 1'b0;
    end
    driver_done = 1'b1;
  end

  // LINE CAPTURE
  // Both pads of each side are sampled 1 ns after every clk_edge edge, one
  // line bit per sample. A bit's own time is the edge before its sample.
  logic [1:0] line_bits [2][MAX_SAMPLES];
  realtime    line_time [2][MAX_SAMPLES];
  int         sample_count [2];

  for (genvar s = 0; s < 2; s++) begin : capture
    initial sample_count[s] = 0;
    always @(clk_edge[s]) begin
      #1;
      if ($isunknown(pad[s])) fail($sformatf("side %0d pads unknown: %b", s, pad[s]));
      if (sample_count[s] < MAX_SAMPLES) begin
        line_bits[s][sample_count[s]] = pad[s];
        line_time[s][sample_count[s]] = $realtime;
        sample_count[s]++;
      end
    end
  end

  // RESET EVENTS
  localparam int MAX_RESETS = 16;

  logic [1:0] side_reset_n;
  realtime    reset_low [2][MAX_RESETS];  // the first one is time 0
  realtime    reset_high [2][MAX_RESETS];
  int         reset_lows [2];
  int         reset_highs [2];

  assign side_reset_n = {rst_sym_n & rst_link_n[1], rst_sym_n & rst_link_n[0]};

  for (genvar s = 0; s < 2; s++) begin : reset_watch
    initial begin
      reset_low[s][0] = 0.0;
      reset_lows[s]   = 1;
      reset_highs[s]  = 0;
    end
    always @(negedge side_reset_n[s])
      if (reset_lows[s] == reset_highs[s] && reset_lows[s] < MAX_RESETS) begin
        reset_low[s][reset_lows[s]] = $realtime;
        reset_lows[s]++;
      end
    always @(posedge side_reset_n[s])
      if (reset_highs[s] < reset_lows[s]) begin
        reset_high[s][reset_highs[s]] = $realtime;
        reset_highs[s]++;
      end
  end

  // INSERT ECHO
  // The echo is 0 from a sym reset until the first valid copy, and then
  // follows the toggles within three cycles.
  int   stable_cycles = 0;
  int   valid_cycles = 0;
  int   echo_checks = 0;
  logic [1:0] last_toggles = '0;

  always @(negedge clk_sym) begin
    stable_cycles = (lane_config[27:26] == last_toggles) ? stable_cycles + 1 : 0;
    last_toggles  = lane_config[27:26];
    valid_cycles  = (rst_sym_n && lane_config_valid) ? valid_cycles + 1 : 0;
    for (int s = 0; s < 2; s++) begin
      if (rst_sym_n && valid_cycles == 0 && insert_echo[s] !== 2'b00)
        fail($sformatf("side %0d insert echo %b before the first valid copy", s, insert_echo[s]));
      if (valid_cycles > 3 && stable_cycles > 3) begin
        echo_checks++;
        if (insert_echo[s] !== lane_config[27:26])
          fail($sformatf("side %0d insert echo %b, toggles %b", s, insert_echo[s], lane_config[27:26]));
      end
    end
  end

  // LINE ANALYSIS
  // After each release of a side's resets, the first slot whose mode is not
  // quiet fixes the line position of its first bit, and every later slot
  // starts 640 bits after the one before. Every bit of every slot window
  // is then checked: normal slots are decoded as whole cells, PRBS slots
  // compared with the reference sequence, loopback slots with the bits
  // given to loop_bits, quiet slots must be low. The line must be low from
  // 20 ns into a reset up to the first bit of that first slot.
  int      applied_mode [2][MAX_SENT];
  int      anchor_first [2][MAX_SENT];    // sample of the first bit of a segment's first slot
  int      window_start [2][MAX_SENT];    // first sample, -1 if not checked
  int      loop_latency = -1;             // rising edges from loop_bits to the ring write
  int      windows [2][4];
  int      prbs_from_seed [2][2][2];      // [side][pattern][invert]
  int      zero_samples [2];
  realtime latency_min [2];
  realtime latency_max [2];

  int      flip_side [$];
  int      flip_lane [$];
  int      flip_slot [$];
  int      flip_offset [$];
  bit      flip_claimed [$];

  function automatic logic [9:0] code_at(input int s, input int n, input int l);
    logic [9:0] code;
    for (int b = 0; b < 10; b++) code[b] = line_bits[s][n + b][l];
    return code;
  endfunction

  function automatic bit prbs_bit(input int j, input int run_start, input int l, input int i);
    return prbs_ref[sent_pattern[j]][l][(j - run_start) * CELL_BITS + i] ^ sent_invert[j];
  endfunction

  function automatic bit loop_bit(input int j, input int latency, input int l, input int i);
    int edge_index;
    edge_index = sent_edge[j] + 4 + i / 5 - latency;
    if (edge_index < 0 || edge_index >= MAX_EDGES) return 1'b0;
    return loop_record[edge_index][5 * l + i % 5];
  endfunction

  // the first START_BITS of both lanes, for the position of the first slot;
  // PRBS-31 begins with up to 30 zeros from either seed
  localparam int START_BITS = 160;

  function automatic bit start_matches(input int s, input int j, input int n);
    logic [9:0] code;
    bit         same;
    same = 1'b1;
    case (applied_mode[s][j])
      MODE_NORMAL:
        for (int l = 0; l < 2; l++) begin
          code = code_at(s, n, l);
          if (code != 10'h17C && code != 10'h283) same = 1'b0;
        end
      MODE_PRBS:
        for (int i = 0; i < START_BITS; i++)
          for (int l = 0; l < 2; l++)
            if (line_bits[s][n + i][l] != prbs_bit(j, j, l, i)) same = 1'b0;
      MODE_LOOP:
        for (int i = 0; i < START_BITS; i++)
          for (int l = 0; l < 2; l++)
            if (line_bits[s][n + i][l] != loop_bit(j, loop_latency, l, i)) same = 1'b0;
      default: same = 1'b0;
    endcase
    return same;
  endfunction

  function automatic int sample_at(input int s, input realtime t);
    int low, high, middle;
    low = 0;
    high = sample_count[s];
    while (low < high) begin
      middle = (low + high) / 2;
      if (line_time[s][middle] < t) low = middle + 1;
      else                          high = middle;
    end
    return low;
  endfunction

  task automatic check_zero(input int s, input realtime from, input realtime to, input string what);
    int bad;
    bad = 0;
    for (int n = sample_at(s, from); n < sample_count[s] && line_time[s][n] < to; n++) begin
      zero_samples[s]++;
      if (line_bits[s][n] != 2'b00) begin
        bad++;
        if (bad == 1) fail($sformatf("side %0d line %b at %0.3f ns %s", s, line_bits[s][n], line_time[s][n], what));
      end
    end
  endtask

  task automatic note_flip(input int s, input int l, input int j, input int i);
    flip_side.push_back(s);
    flip_lane.push_back(l);
    flip_slot.push_back(j);
    flip_offset.push_back(i);
    flip_claimed.push_back(1'b0);
  endtask

  // a normal slot; rd holds each lane's disparity after the previous cell,
  // or -1 when the previous slot was not a cell
  int rd [2];

  task automatic check_cell(input int s, input int j, input int n);
    logic [9:0]  code;
    logic [11:0] entry;
    int          bad;
    bad = 0;
    for (int l = 0; l < 2; l++) begin
      code = code_at(s, n, l);
      if (rd[l] < 0) rd[l] = (code == 10'h283) ? 1 : 0;
      for (int g = 0; g < 64; g++) begin
        code  = code_at(s, n + 10 * g, l);
        entry = decode_table[{rd[l][0], code}];
        rd[l] = int'(entry[9]);
        if (entry[11:10] != 2'b00 || entry[8:0] != expected_symbol(j, 2 * g + l)) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("side %0d slot %0d symbol %0d: code %03x gives %03x%s, expected %03x", s, j,
                           2 * g + l, code, entry[8:0], entry[11:10] != 2'b00 ? " with a code error" : "",
                           expected_symbol(j, 2 * g + l)));
        end
      end
    end
  endtask

  task automatic find_loop_latency(input int s, input int j, input int n);
    int best, best_bad, bad;
    best = -1;
    best_bad = 1000;
    for (int latency = 0; latency <= 8; latency++) begin
      bad = 0;
      for (int i = 0; i < CELL_BITS; i++)
        for (int l = 0; l < 2; l++)
          if (line_bits[s][n + i][l] != loop_bit(j, latency, l, i)) bad++;
      if (bad < best_bad) begin
        best = latency;
        best_bad = bad;
      end
    end
    if (best_bad > 2) fail($sformatf("side %0d slot %0d matches loop_bits at no latency", s, j));
    else              loop_latency = best;
  endtask

  task automatic check_segment(input int s, input realtime release_time, input realtime end_time);
    int      first;
    int      anchor;
    int      positions;
    int      n;
    int      run_start;
    int      previous;
    realtime latency;

    // slots of the segment
    first = -1;
    for (int j = 0; j < sent_count; j++) begin
      if (sent_time[j] <= release_time || sent_time[j] >= end_time) continue;
      applied_mode[s][j] = (sent_valid[j] && sent_ring[j][s]) ? sent_mode[j] : MODE_QUIET;
      if (first < 0) first = j;
    end
    if (first < 0) return;

    anchor = -1;
    for (int j = first; j < sent_count && sent_time[j] < end_time; j++)
      if (applied_mode[s][j] != MODE_QUIET) begin
        anchor = j;
        break;
      end
    if (anchor < 0) begin
      fail($sformatf("side %0d sends nothing after the release at %0.3f ns", s, release_time));
      return;
    end

    // position of the first slot that is not quiet
    positions = 0;
    n = -1;
    for (int m = sample_at(s, sent_time[anchor]); m < sample_count[s] - START_BITS; m++) begin
      latency = line_time[s][m] - 1.0 - sent_time[anchor];
      if (latency < dut_right.LATENCY_MIN_NS - 0.01) continue;
      if (latency > dut_right.LATENCY_MAX_NS + 0.01) break;
      if (start_matches(s, anchor, m)) begin
        positions++;
        n = m;
      end
    end
    if (positions != 1) begin
      fail($sformatf("side %0d slot %0d (mode %0d) starts at %0d line positions inside the latency window",
                     s, anchor, applied_mode[s][anchor], positions));
      return;
    end
    anchor_first[s][anchor] = n;
    latency = line_time[s][n] - 1.0 - sent_time[anchor];
    if (latency < latency_min[s]) latency_min[s] = latency;
    if (latency > latency_max[s]) latency_max[s] = latency;
    check_zero(s, release_time, line_time[s][n], "before the first slot after a reset");

    // every slot from there, until a window would reach the next reset
    previous  = MODE_QUIET;
    run_start = anchor;
    rd[0] = -1;
    rd[1] = -1;
    for (int j = anchor; j < sent_count; j++) begin
      n = anchor_first[s][anchor] + CELL_BITS * (j - anchor);
      if (n + CELL_BITS + 10 >= sample_count[s]) break;
      if (line_time[s][n + CELL_BITS - 1] >= end_time) break;
      window_start[s][j] = n;
      windows[s][applied_mode[s][j]]++;
      case (applied_mode[s][j])
        MODE_NORMAL: check_cell(s, j, n);
        MODE_PRBS: begin
          if (previous != MODE_PRBS || sent_pattern[j] != sent_pattern[j - 1]) begin
            run_start = j;
            prbs_from_seed[s][sent_pattern[j]][sent_invert[j]]++;
          end
          for (int i = 0; i < CELL_BITS; i++)
            for (int l = 0; l < 2; l++)
              if (line_bits[s][n + i][l] != prbs_bit(j, run_start, l, i)) note_flip(s, l, j, i);
        end
        MODE_LOOP: begin
          if (loop_latency < 0) find_loop_latency(s, j, n);
          if (loop_latency >= 0)
            for (int i = 0; i < CELL_BITS; i++)
              for (int l = 0; l < 2; l++)
                if (line_bits[s][n + i][l] != loop_bit(j, loop_latency, l, i)) note_flip(s, l, j, i);
        end
        default:
          check_zero(s, line_time[s][n] - 0.5, line_time[s][n + CELL_BITS - 1] + 0.5,
                     $sformatf("in quiet slot %0d", j));
      endcase
      if (applied_mode[s][j] != MODE_NORMAL) begin
        rd[0] = -1;
        rd[1] = -1;
      end
      previous = applied_mode[s][j];
    end
  endtask

  // INSERTIONS
  // An insert taken at rising edge e flips one bit of the chunk written to
  // the ring at edge e + 1 to e + 3, and only bit 0 of the chunk. Chunk k of
  // slot j is written at sent_edge[j] + 4 + k. An insert into normal or quiet
  // slots must leave no trace, which their own checks cover.
  int inserts_seen [2];
  int inserts_dropped [2];

  function automatic int slot_of_chunk(input int s, input int write_edge);
    int slot;
    slot = -1;
    for (int j = 0; j < sent_count; j++)
      if (write_edge >= sent_edge[j] + 4 && write_edge < sent_edge[j] + 4 + 128 && window_start[s][j] >= 0)
        slot = j;
    return slot;
  endfunction

  task automatic check_inserts(input int s);
    int  j;
    int  found;
    int  where;
    bit  test_mode;
    bit  checked;
    for (int e = 0; e < insert_count; e++) begin
      // mode of the chunks that may take it
      test_mode = 1'b1;
      checked   = 1'b1;
      for (int w = insert_edge[e] + 1; w <= insert_edge[e] + 3; w++) begin
        j = slot_of_chunk(s, w);
        if (j < 0) checked = 1'b0;
        else if (applied_mode[s][j] != MODE_PRBS && applied_mode[s][j] != MODE_LOOP) test_mode = 1'b0;
      end
      if (!checked) continue;
      for (int l = 0; l < 2; l++) begin
        if (!insert_lanes[e][l]) continue;
        found = 0;
        where = -1;
        for (int f = 0; f < flip_side.size(); f++) begin
          if (flip_side[f] != s || flip_lane[f] != l || flip_claimed[f]) continue;
          if (flip_offset[f] % 5 != 0) continue;
          if (sent_edge[flip_slot[f]] + 4 + flip_offset[f] / 5 < insert_edge[e] + 1) continue;
          if (sent_edge[flip_slot[f]] + 4 + flip_offset[f] / 5 > insert_edge[e] + 3) continue;
          found++;
          where = sent_edge[flip_slot[f]] + 4 + flip_offset[f] / 5 - insert_edge[e];
          flip_claimed[f] = 1'b1;
        end
        if (test_mode && found != 1)
          fail($sformatf("side %0d insert on lane %0d at edge %0d flipped %0d bits", s, l, insert_edge[e], found));
        if (test_mode) begin
          inserts_seen[s]++;
          if (s == 0 && inserts_seen[s] == 1)
            $display("insert taken at edge e reaches the ring at edge e + %0d", where);
        end else begin
          inserts_dropped[s]++;
        end
      end
    end
    for (int f = 0; f < flip_side.size(); f++)
      if (flip_side[f] == s && !flip_claimed[f])
        fail($sformatf("side %0d slot %0d (mode %0d) lane %0d bit %0d differs from the expected line", s,
                       flip_slot[f], applied_mode[s][flip_slot[f]], flip_lane[f], flip_offset[f]));
  endtask

  // SEQUENCE
  // Config changes and inserts land mid-slot, so every tx_start sees a
  // settled copy.
  task automatic make_plan();
    for (int j = 0; j < MAX_SENT; j++) begin
      plan_mode[j] = MODE_NORMAL;
      plan_fill[j] = -1;
    end

    // first run: the core gives quiet until the copy is valid
    for (int j = 0; j <= 4; j++) plan_mode[j] = MODE_QUIET;
    at(1, 40, ACT_INSERT, 1);
    at(2, 70, ACT_INSERT, 3);
    at(3, 64, ACT_VALID, 1);
    at(6, 50, ACT_INSERT, 1);             // dropped in a cell
    plan_fill[7] = 60;
    for (int j = 8; j <= 9; j++) plan_mode[j] = MODE_PRBS;
    at(8, 30, ACT_INSERT, 1);
    at(9, 100, ACT_INSERT, 2);
    at(10, 64, ACT_INVERT, 1);
    for (int j = 11; j <= 12; j++) plan_mode[j] = MODE_PRBS;
    at(11, 77, ACT_INSERT, 3);
    at(13, 64, ACT_PATTERN, 1);
    at(13, 64, ACT_INVERT, 0);
    for (int j = 14; j <= 18; j++) plan_mode[j] = MODE_PRBS;
    at(15, 64, ACT_INVERT, 1);            // polarity changes at the next slot
    at(16, 64, ACT_PATTERN, 0);           // pattern changes restart from the seed
    at(17, 64, ACT_PATTERN, 1);
    if (plant == 1) at(15, 90, ACT_STRAY_INSERT, 1);
    for (int j = 19; j <= 20; j++) plan_mode[j] = MODE_LOOP;
    at(19, 40, ACT_LOOP_VALID, 1);
    at(20, 20, ACT_INSERT, 2);
    at(20, 110, ACT_LOOP_VALID, 0);
    at(20, 116, ACT_LOOP_VALID, 1);
    at(21, 64, ACT_INSERT, 2);            // dropped in a cell
    plan_mode[23] = MODE_LOOP;
    at(23, 50, ACT_INSERT, 1);
    plan_mode[24] = MODE_QUIET;
    at(24, 64, ACT_INSERT, 1);            // dropped in quiet
    at(26, 64, ACT_PATTERN, 0);
    at(26, 64, ACT_INVERT, 0);
    plan_mode[27] = MODE_PRBS;
    at(28, 64, ACT_PATTERN, 1);
    at(29, 64, ACT_SYM_RESET, 0);

    // second run: PRBS is asked for before the copy is valid
    at(29, 64, ACT_FORCE_QUIET, 0);
    for (int j = 30; j <= 33; j++) plan_mode[j] = MODE_PRBS;
    at(30, 50, ACT_INSERT, 1);
    at(31, 64, ACT_VALID, 1);
    for (int j = 35; j <= 37; j++) plan_mode[j] = MODE_PRBS;
    at(36, 30, ACT_LINK_RESET, 0);
    at(37, 80, ACT_INSERT, 3);
    plan_mode[38] = MODE_LOOP;
    at(38, 70, ACT_INSERT, 2);
    plan_mode[39] = MODE_QUIET;
    last_slot = 40;
  endtask

  initial begin : scenario
    for (int s = 0; s < 2; s++) begin
      latency_min[s] = 1.0e9;
      latency_max[s] = 0.0;
      zero_samples[s] = 0;
      inserts_seen[s] = 0;
      inserts_dropped[s] = 0;
      for (int m = 0; m < 4; m++) windows[s][m] = 0;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 2; i++) begin
          prbs_from_seed[s][p][i] = 0;
        end
      for (int j = 0; j < MAX_SENT; j++) window_start[s][j] = -1;
    end
    wait (lock == 2'b11);
    #100;
    clkdiv_rst = 2'b00;
    #50;
    eclk_stop = 2'b00;
    #50;
    fork
      release_link(0);
      release_link(1);
    join
    #100;
    release_sym();
    driver_on = 1'b1;
    wait (driver_done);
    #3000;
    finish_checks();
  end

  initial begin
    #200000;
    fail("timeout");
    finish_checks();
  end

  // FINAL CHECKS
  task automatic finish_checks();
    realtime end_time;
    for (int s = 0; s < 2; s++) begin
      // line low from 20 ns into every reset to its release
      for (int r = 0; r < reset_highs[s]; r++)
        check_zero(s, reset_low[s][r] + 20.0, reset_high[s][r], "inside a reset");
      for (int r = 0; r < reset_highs[s]; r++) begin
        end_time = (r + 1 < reset_lows[s]) ? reset_low[s][r + 1] : $realtime;
        check_segment(s, reset_high[s][r], end_time);
      end
      check_inserts(s);
    end

    // each kind of window must have been checked on both sides
    for (int s = 0; s < 2; s++) begin
      $display("side %0d: %0d normal, %0d PRBS, %0d loopback, %0d quiet slots checked, %0d low samples, first bit %0.3f to %0.3f ns after tx_start, %0d inserts seen, %0d dropped",
               s, windows[s][MODE_NORMAL], windows[s][MODE_PRBS], windows[s][MODE_LOOP], windows[s][MODE_QUIET],
               zero_samples[s], latency_min[s], latency_max[s], inserts_seen[s], inserts_dropped[s]);
      if (windows[s][MODE_NORMAL] < 10) fail($sformatf("side %0d only %0d normal slots checked", s, windows[s][MODE_NORMAL]));
      if (windows[s][MODE_LOOP] < 4) fail($sformatf("side %0d only %0d loopback slots checked", s, windows[s][MODE_LOOP]));
      if (windows[s][MODE_QUIET] < 2) fail($sformatf("side %0d only %0d quiet slots checked", s, windows[s][MODE_QUIET]));
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 2; i++)
          if (prbs_from_seed[s][p][i] < 1)
            fail($sformatf("side %0d PRBS-%0d with invert %0d never checked from the seed", s, p ? 31 : 7, i));
      if (inserts_seen[s] < 8) fail($sformatf("side %0d only %0d inserts seen", s, inserts_seen[s]));
      if (inserts_dropped[s] < 3) fail($sformatf("side %0d only %0d inserts dropped", s, inserts_dropped[s]));
      if (zero_samples[s] < 2000) fail($sformatf("side %0d only %0d low samples checked", s, zero_samples[s]));
    end
    if (echo_checks < 1000) fail($sformatf("only %0d insert echo checks", echo_checks));
    $display("loop_bits reach the ring %0d rising edges after they are taken", loop_latency);
    if (dut_right.core.gearbox.ring_errors != 0 || dut_left.core.gearbox.ring_errors != 0)
      fail("ring distance errors");
    if (errors == 0) $display("PASS: transmit modes, %0d slots sent", sent_count);
    else             $display("FAIL: transmit modes, %0d errors", errors);
    $finish;
  endtask

endmodule
