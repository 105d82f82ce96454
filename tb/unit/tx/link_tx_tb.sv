// Drives link_tx at full rate on both sides' clocks and checks every symbol at the pads.
`timescale 1ns / 1ps
module link_tx_tb;

  localparam int CELL_LINES = 233;
  localparam int MAX_CELLS  = 128;
  localparam int MAX_SENT   = 256;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL: %s (at %0.3f ns)", message, $realtime);
  endtask

  // FILES
  string       vector_dir;
  string       cell_dir;
  logic [35:0] cells [0:CELL_LINES*MAX_CELLS-1];
  logic [31:0] cell_count_file [0:0];
  logic [11:0] decode_table [0:2047];
  int          cell_count;
  int          bad_symbol = -1;           // corrupt one expected symbol of cell 8
  int          odd_start = -1;            // start this cell one cycle late

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir) || !$value$plusargs("cells=%s", cell_dir)) begin
      $display("FAIL: needs +vectors=DIR and +cells=DIR");
      $finish;
    end
    void'($value$plusargs("bad_symbol=%d", bad_symbol));
    void'($value$plusargs("odd_start=%d", odd_start));
    $readmemh({cell_dir, "/cell_count.hex"}, cell_count_file);
    cell_count = int'(cell_count_file[0]);
    if (cell_count < 40 || cell_count > MAX_CELLS) begin
      $display("FAIL: %0d cells in %s", cell_count, cell_dir);
      $finish;
    end
    $readmemh({cell_dir, "/cells.hex"}, cells, 0, cell_count * CELL_LINES - 1);
    $readmemh({vector_dir, "/dec8b10b.hex"}, decode_table);
    if (bad_symbol >= 0) cells[8 * CELL_LINES + 105 + bad_symbol] ^= 36'h001;
  end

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
  // Side 0 runs on the right clocks, side 1 on the left ones. Both take the
  // same cells from one clk_sym driver, in normal mode with a valid config.
  logic        rst_sym_n = 1'b0;
  logic [1:0]  rst_link_n = 2'b00;
  logic        tx_start = 1'b0;
  logic [7:0]  hdr_epoch = '0;
  logic [11:0] hdr_slot = '0;
  logic [3:0]  hdr_type = '0;
  logic [11:0] hdr_source = '0;
  logic [7:0]  payload = '0;
  logic        fill = 1'b0;
  logic [1:0]  pad [2];
  logic [1:0]  insert_echo [2];

  link_tx dut_right (
    .clk_edge (clk_edge[0]), .clk_link (clk_link[0]), .clk_sym (clk_sym),
    .rst_link_n (rst_link_n[0]), .rst_sym_n (rst_sym_n), .tx_start (tx_start),
    .hdr_epoch (hdr_epoch), .hdr_slot (hdr_slot), .hdr_type (hdr_type),
    .hdr_source (hdr_source), .payload (payload), .fill (fill),
    .lane_config (32'h0), .lane_config_valid (1'b1), .tx_mode (2'd0), .loop_bits (10'h0),
    .loop_valid (1'b0), .insert_echo (insert_echo[0]), .tx_pad (pad[0])
  );

  link_tx dut_left (
    .clk_edge (clk_edge[1]), .clk_link (clk_link[1]), .clk_sym (clk_sym),
    .rst_link_n (rst_link_n[1]), .rst_sym_n (rst_sym_n), .tx_start (tx_start),
    .hdr_epoch (hdr_epoch), .hdr_slot (hdr_slot), .hdr_type (hdr_type),
    .hdr_source (hdr_source), .payload (payload), .fill (fill),
    .lane_config (32'h0), .lane_config_valid (1'b1), .tx_mode (2'd0), .loop_bits (10'h0),
    .loop_valid (1'b0), .insert_echo (insert_echo[1]), .tx_pad (pad[1])
  );

  // the ring state of both sides, for the checks
  logic [1:0] write_run;
  logic [1:0] read_run;
  assign write_run = {dut_left.core.gearbox.write_run, dut_right.core.gearbox.write_run};
  assign read_run  = {dut_left.core.gearbox.read_run,  dut_right.core.gearbox.read_run};

  // SENT CELLS
  realtime sent_time [MAX_SENT];          // clk_sym edge that took tx_start
  int      sent_cell [MAX_SENT];          // index into the cell file
  int      sent_fill [MAX_SENT];          // first filled symbol, 128 for none
  bit      sent_ring [MAX_SENT][2];       // ring of each side was running
  int      sent_count = 0;
  int      fill_at [MAX_CELLS];           // planned fill cycle of a cell, or -1
  int      fill_length [MAX_CELLS];

  function automatic logic [8:0] expected_symbol(input int sent, input int k);
    if (k >= sent_fill[sent]) return 9'h1FE;
    return cells[sent_cell[sent] * CELL_LINES + 105 + k][8:0];
  endfunction

  // DRIVER
  // One cell every 128 clk_sym cycles, with junk on the header and payload
  // inputs outside the cycles where they are valid. Inputs change on the
  // falling edge to keep clear of simulator ordering at the rising edge.
  bit driver_on = 1'b0;
  bit driver_done = 1'b0;                 // stop after the cell in progress
  int next_cell = 0;

  task automatic send_cell();
    int          index;
    logic [35:0] fields;
    int          fill_cycle;
    index      = next_cell;
    fields     = cells[index * CELL_LINES];
    fill_cycle = 128;
    for (int c = 0; c < 128; c++) begin
      @(negedge clk_sym);
      tx_start   = c == 0;
      hdr_epoch  = c == 0 ? fields[35:28] : 8'($urandom);
      hdr_slot   = c == 0 ? fields[27:16] : 12'($urandom);
      hdr_type   = c == 0 ? fields[15:12] : 4'($urandom);
      hdr_source = c == 0 ? fields[11:0]  : 12'($urandom);
      payload    = (c >= 8 && c < 112) ? cells[index * CELL_LINES + c - 7][7:0] : 8'($urandom);
      fill       = fill_at[index] >= 0 && c >= fill_at[index] && c < fill_at[index] + fill_length[index];
      if (fill_at[index] >= 0 && c == fill_at[index]) fill_cycle = c;
      @(posedge clk_sym);
      if (c == 0) begin
        sent_time[sent_count] = $realtime;
        sent_cell[sent_count] = index;
        sent_ring[sent_count][0] = write_run[0];
        sent_ring[sent_count][1] = write_run[1];
        sent_fill[sent_count] = 128;
        sent_count++;
        next_cell = (next_cell + 1) % cell_count;
      end
      sent_fill[sent_count - 1] = fill_cycle;
      if (!driver_on) break;
    end
  endtask

  initial begin : driver
    for (int i = 0; i < MAX_CELLS; i++) begin
      fill_at[i]     = -1;
      fill_length[i] = 0;
    end
    // fills: mid-payload for one cycle, inside the parity for three, and
    // from the first cycle, which leaves no cell at all
    fill_at[10] = 50;  fill_length[10] = 1;
    fill_at[12] = 115; fill_length[12] = 3;
    fill_at[14] = 0;   fill_length[14] = 1;
    fill_at[15] = 127; fill_length[15] = 1;
    forever begin
      wait (driver_on);
      repeat (23) @(posedge clk_sym);
      while (driver_on && !driver_done) begin
        if (sent_count == odd_start) @(posedge clk_sym);
        send_cell();
      end
      @(negedge clk_sym);
      tx_start = 1'b0;
      fill     = 1'b0;
      if (driver_done) break;
    end
  end

  // RESET EVENTS
  // reset_low[s] is when side s last saw either of its resets asserted,
  // reset_high[s] when both were last released.
  realtime reset_low [2];
  realtime reset_high [2];
  logic [1:0] side_reset_n;
  assign side_reset_n = {rst_sym_n & rst_link_n[1], rst_sym_n & rst_link_n[0]};

  for (genvar s = 0; s < 2; s++) begin : reset_watch
    initial begin
      reset_low[s]  = 0.0;
      reset_high[s] = -1.0;
    end
    always @(negedge side_reset_n[s]) reset_low[s] = $realtime;
    always @(posedge side_reset_n[s]) reset_high[s] = $realtime;

    // both pointers stop on a reset of either domain
    always @(negedge side_reset_n[s]) begin
      #1;
      if (write_run[s] !== 1'b0 || read_run[s] !== 1'b0)
        fail($sformatf("side %0d ring still running 1 ns into a reset", s));
    end
  end

  // PAD RECEIVERS
  // Each side's pads are sampled 1 ns after every clk_edge edge, in the
  // middle of the bit. The lanes lock on a K28.5 seen on both at once, and
  // after that every code group is decoded and every cell compared.
  bit      received [MAX_SENT][2];
  realtime latency_min [2];
  realtime latency_max [2];
  int      cells_checked [2];
  int      partial_cells [2];
  int      quiet_samples [2];

  for (genvar s = 0; s < 2; s++) begin : receiver
    logic [9:0] shift0, shift1;
    bit         locked;
    int         bit_count;
    int         zero_run;
    logic       rd0, rd1;
    bit         in_cell;
    int         word;
    realtime    cell_time;
    logic [8:0] symbol [128];

    initial begin
      shift0 = '0; shift1 = '0; locked = 1'b0; bit_count = 0; zero_run = 0;
      in_cell = 1'b0; word = 0;
      latency_min[s] = 1.0e9; latency_max[s] = 0.0;
      cells_checked[s] = 0; partial_cells[s] = 0; quiet_samples[s] = 0;
    end

    function automatic bit near_reset();
      return !side_reset_n[s] || $realtime - reset_low[s] < 60.0;
    endfunction

    task automatic compare_cell();
      int      match;
      realtime latency;
      match = -1;
      for (int j = sent_count - 1; j >= 0 && match < 0; j--) begin
        latency = cell_time - sent_time[j];
        if (latency >= dut_right.LATENCY_MIN_NS - 0.01 && latency <= dut_right.LATENCY_MAX_NS + 0.01)
          match = j;
      end
      if (match < 0) begin
        fail($sformatf("side %0d cell at %0.3f ns has no tx_start %0d to %0d ns before it", s,
                       cell_time, dut_right.LATENCY_MIN_NS, dut_right.LATENCY_MAX_NS));
        return;
      end
      latency = cell_time - sent_time[match];
      if (latency < latency_min[s]) latency_min[s] = latency;
      if (latency > latency_max[s]) latency_max[s] = latency;
      for (int k = 0; k < 128; k++)
        if (symbol[k] !== expected_symbol(match, k))
          fail($sformatf("side %0d cell %0d symbol %0d is %03x, expected %03x", s,
                         sent_cell[match], k, symbol[k], expected_symbol(match, k)));
      received[match][s] = 1'b1;
      cells_checked[s]++;
    endtask

    task automatic take_group(input logic [9:0] code0, input logic [9:0] code1, input realtime first_bit);
      logic [11:0] entry0, entry1;
      logic [8:0]  symbol0, symbol1;
      entry0 = decode_table[{rd0, code0}];
      entry1 = decode_table[{rd1, code1}];
      rd0 = entry0[9];
      rd1 = entry1[9];
      symbol0 = entry0[8:0];
      symbol1 = entry1[8:0];
      if (entry0[11:10] != 2'b00 || entry1[11:10] != 2'b00) begin
        if (!near_reset())
          fail($sformatf("side %0d code violation or disparity error, groups %03x %03x", s, code0, code1));
        return;
      end
      if (in_cell) begin
        symbol[2 * word]     = symbol0;
        symbol[2 * word + 1] = symbol1;
        word++;
        if (word == 64) begin
          in_cell = 1'b0;
          compare_cell();
        end
      end else if (symbol0 == 9'h1BC && symbol1 == 9'h1BC) begin
        in_cell   = 1'b1;
        cell_time = first_bit;
        symbol[0] = symbol0;
        symbol[1] = symbol1;
        word      = 1;
      end else if (symbol0 != 9'h1FE || symbol1 != 9'h1FE) begin
        fail($sformatf("side %0d symbols %03x %03x outside a cell", s, symbol0, symbol1));
      end
    endtask

    always @(clk_edge[s]) begin
      #1;
      shift0 = {pad[s][0], shift0[9:1]};
      shift1 = {pad[s][1], shift1[9:1]};
      zero_run = (pad[s] == 2'b00) ? zero_run + 1 : 0;
      if ($isunknown(pad[s])) fail($sformatf("side %0d pads unknown: %b", s, pad[s]));

      // quiet while either domain is in reset, after 20 ns to flush the ODDRX2F
      if (!side_reset_n[s] && $realtime - reset_low[s] > 20.0) begin
        quiet_samples[s]++;
        if (pad[s] !== 2'b00) fail($sformatf("side %0d pads %b while in reset", s, pad[s]));
      end

      if (locked && zero_run >= 20) begin
        locked = 1'b0;
        if (!near_reset()) fail($sformatf("side %0d pads went quiet outside a reset", s));
        if (in_cell) partial_cells[s]++;
        in_cell = 1'b0;
      end

      if (!locked) begin
        // the first comma after a quiet spell must have negative disparity
        if (shift0 == 10'h17C && shift1 == 10'h17C) begin
          locked    = 1'b1;
          bit_count = 0;
          rd0       = 1'b0;
          rd1       = 1'b0;
          in_cell   = 1'b0;
          take_group(shift0, shift1, $realtime - 1.0 - 18.0);
        end else if (shift0 == 10'h17C || shift1 == 10'h17C || shift0 == 10'h283 || shift1 == 10'h283) begin
          fail($sformatf("side %0d comma on one lane only, or with positive disparity: %03x %03x",
                         s, shift0, shift1));
        end
      end else begin
        bit_count++;
        if (bit_count == 10) begin
          bit_count = 0;
          take_group(shift0, shift1, $realtime - 1.0 - 18.0);
        end
      end
    end
  end

  // SEQUENCE
  // Releases come just after a rising edge, as from a reset synchronizer.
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

  task automatic wait_cells(input int count);
    int target;
    target = sent_count + count;
    wait (sent_count >= target);
  endtask

  initial begin : scenario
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

    // back to back cells, with the fills planned above
    wait_cells(20);

    // right link reset alone, mid-cell
    #(64 * 10 + 3.3);
    rst_link_n[0] = 1'b0;
    #300;
    release_link(0);
    wait_cells(6);

    // sym reset alone, mid-cell; the driver stops with it
    #(40 * 10 + 7.1);
    rst_sym_n = 1'b0;
    driver_on = 1'b0;
    #400;
    release_sym();
    driver_on = 1'b1;
    wait_cells(6);

    // left link reset alone, mid-cell
    #(90 * 10 + 1.7);
    rst_link_n[1] = 1'b0;
    #250;
    release_link(1);
    wait_cells(5);

    // a reset pulse of one clk_link cycle on the left
    #(17 * 10 + 0.9);
    rst_link_n[1] = 1'b0;
    release_link(1);
    wait_cells(5);

    // overlapping resets on the right: link, then sym, link released first
    #(100 * 10 + 4.4);
    rst_link_n[0] = 1'b0;
    #100;
    rst_sym_n = 1'b0;
    driver_on = 1'b0;
    #100;
    release_link(0);
    #200;
    release_sym();
    driver_on = 1'b1;
    wait_cells(8);

    driver_done = 1'b1;
    #3000;
    finish_checks();
  end

  initial begin
    #400000;
    fail("timeout");
    finish_checks();
  end

  // FINAL CHECKS
  // A cell must arrive when its side's ring was running at its tx_start and
  // no reset touched that side from then until it left the pads.
  task automatic finish_checks();
    int must;
    int missing;
    for (int s = 0; s < 2; s++) begin
      must = 0;
      missing = 0;
      for (int j = 0; j < sent_count; j++) begin
        if (!sent_ring[j][s] || sent_fill[j] == 0) continue;
        if (has_reset_between(s, sent_time[j] - 10.0, sent_time[j] + 1500.0)) continue;
        must++;
        if (!received[j][s]) begin
          missing++;
          fail($sformatf("side %0d cell %0d sent at %0.3f ns never arrived", s, sent_cell[j], sent_time[j]));
        end
      end
      if (must < 40) fail($sformatf("side %0d only %0d cells had to arrive", s, must));
      if (quiet_samples[s] < 100) fail($sformatf("side %0d only %0d samples in reset", s, quiet_samples[s]));
      $display("side %0d: %0d cells checked, %0d had to arrive, %0d partial at resets, latency %0.3f to %0.3f ns",
               s, cells_checked[s], must, partial_cells[s], latency_min[s], latency_max[s]);
    end
    if (dut_right.core.gearbox.ring_errors != 0 || dut_left.core.gearbox.ring_errors != 0)
      fail($sformatf("ring distance errors: right %0d, left %0d",
                     dut_right.core.gearbox.ring_errors, dut_left.core.gearbox.ring_errors));
    if (dut_right.core.gearbox.ring_reads < 5000 || dut_left.core.gearbox.ring_reads < 5000)
      fail("ring distance check ran too few times");
    $display("ring reads checked: right %0d, ages %0.3f to %0.3f ns; left %0d, ages %0.3f to %0.3f ns",
             dut_right.core.gearbox.ring_reads, dut_right.core.gearbox.age_low, dut_right.core.gearbox.age_high,
             dut_left.core.gearbox.ring_reads, dut_left.core.gearbox.age_low, dut_left.core.gearbox.age_high);
    if (dut_right.LATENCY * 10 < dut_right.LATENCY_MAX_NS)
      fail("LATENCY is less than the latest first bit");
    $display("LATENCY %0d clk_sym cycles, window %0d to %0d ns, left PLL input delay %0.3f ns",
             dut_right.LATENCY, dut_right.LATENCY_MIN_NS, dut_right.LATENCY_MAX_NS, clocks.left_delay);
    if (errors == 0) $display("PASS: link_tx, %0d cells sent", sent_count);
    else             $display("FAIL: link_tx, %0d errors", errors);
    $finish;
  endtask

  // resets other than the last one are kept in a list
  realtime reset_log [$];
  int      reset_side [$];
  for (genvar s = 0; s < 2; s++) begin : reset_log_side
    always @(negedge side_reset_n[s]) begin
      reset_log.push_back($realtime);
      reset_side.push_back(s);
    end
    always @(posedge side_reset_n[s]) begin
      reset_log.push_back($realtime);
      reset_side.push_back(s);
    end
  end

  function automatic bit has_reset_between(input int s, input realtime from, input realtime to);
    for (int i = 0; i < reset_log.size(); i++)
      if (reset_side[i] == s && reset_log[i] > from && reset_log[i] < to) return 1'b1;
    return 1'b0;
  endfunction

endmodule
