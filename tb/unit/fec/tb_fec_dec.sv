`timescale 1ns / 1ps

module tb_fec_dec #(
  parameter int MAX_RECORDS = 4096
);

  localparam int RECORD_LINES = 129;

  localparam int NORMAL    = 0;
  localparam int TRUNCATE  = 1;
  localparam int JUMP      = 2;
  localparam int STALL     = 3;
  localparam int HEADLESS  = 4;
  localparam int FRAGMENT  = 5;
  localparam int RESET_DEC = 6;
  localparam int RESET_SYM = 7;

  localparam int EVENT_DROP = -1;

  // CLOCKS
  // Rising edges of clk_dec fall on every other clk_sym rising edge.
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;

  initial forever #5 clk_sym = ~clk_sym;

  initial begin
    #5;
    forever begin
      clk_dec = 1'b1;
      #10;
      clk_dec = 1'b0;
      #10;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_sym_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic        dec_phase;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = '0;
  logic [1:0]  in_k = '0;
  logic [1:0]  in_viol = '0;
  logic [5:0]  in_index = '0;
  logic        cell_start;
  logic        cell_fec_ok;
  logic        cell_hdr_ok;
  logic [3:0]  cell_nerr;
  logic [39:0] cell_hdr;
  logic        cell_comma_miss;
  logic [6:0]  cell_viol;
  logic        cell_drop;
  logic        out_valid;
  logic [5:0]  out_index;
  logic [15:0] out_data;
  logic [15:0] out_error;
  logic        frame_loss_toggle;

  dec_phase u_phase (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .phase     (dec_phase)
  );

  fec_dec dut (.*);

  // VECTORS
  logic [63:0] records [MAX_RECORDS * RECORD_LINES];
  logic [31:0] counts [1];
  int          record_count;
  int          corrupt_record = -1;
  int          first_record = 0;

  function automatic logic [63:0] line(input int record, input int offset);
    return records[record * RECORD_LINES + offset];
  endfunction

  // SCOREBOARD
  int errors = 0;
  int cells_seen = 0;
  int drops_seen = 0;
  int toggles_seen = 0;
  int resets_done = 0;
  int events [$];          // record number of each expected cell, or EVENT_DROP
  int word_captures [$];   // clk_dec cycle of each captured word 63
  int drop_detects [$];    // clk_dec cycle of each detected drop
  int cycle = 0;
  logic expected_toggle = 1'b0;
  logic last_toggle = 1'b0;
  logic previous_bad = 1'b0;
  int   current = -1;      // record being read out
  int   out_word = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic flush_expected();
    events.delete();
    word_captures.delete();
    drop_detects.delete();
    previous_bad = 1'b0;
    current = -1;
  endtask

  task automatic comma_rule(input logic bad);
    if (bad && previous_bad) begin
      expected_toggle = !expected_toggle;
      previous_bad = 1'b0;
    end else begin
      previous_bad = bad;
    end
  endtask

  // Outputs are sampled in the middle of each clk_dec cycle.
  always @(negedge clk_dec) begin
    cycle++;
    if (!rst_dec_n) begin
      if (out_valid || cell_start || cell_drop) fail("output during clk_dec reset");
      current = -1;
      out_word = 0;
    end else begin
      if (frame_loss_toggle !== last_toggle) toggles_seen++;
      last_toggle = frame_loss_toggle;
      if (frame_loss_toggle !== expected_toggle) begin
        fail($sformatf("frame_loss_toggle %b, expected %b", frame_loss_toggle, expected_toggle));
        expected_toggle = frame_loss_toggle;
      end

      if (dut.last_word) word_captures.push_back(cycle);
      if (dut.drop_now) drop_detects.push_back(cycle);

      if (cell_drop) begin
        drops_seen++;
        if (events.size() == 0 || events[0] != EVENT_DROP) fail("unexpected cell_drop");
        else void'(events.pop_front());
        if (drop_detects.size() == 0) fail("cell_drop without a detected drop");
        else if (cycle - drop_detects.pop_front() != dut.LATENCY)
          fail("cell_drop latency differs from LATENCY");
        comma_rule(1'b1);
      end

      if (cell_start) begin
        logic [63:0] summary;
        cells_seen++;
        if (!out_valid || out_index != 6'd0) fail("cell_start without word 0");
        if (current >= 0) fail("cell_start inside a cell");
        if (word_captures.size() == 0) fail("cell_start without a captured cell");
        else if (cycle - word_captures.pop_front() != dut.LATENCY)
          fail($sformatf("cell_start latency differs from LATENCY %0d", dut.LATENCY));
        if (events.size() == 0 || events[0] == EVENT_DROP) begin
          fail("unexpected cell_start");
          current = -1;
        end else begin
          current = events.pop_front();
          summary = line(current, 128);
          if (current == corrupt_record) summary[0] = !summary[0];
          if ({cell_fec_ok, cell_hdr_ok, cell_nerr, cell_comma_miss, cell_viol, cell_hdr}
              !== summary[53:0])
            fail($sformatf("record %0d summary ok %b hdr_ok %b nerr %0d comma %b viol %0d hdr %h, expected %h",
                           current, cell_fec_ok, cell_hdr_ok, cell_nerr, cell_comma_miss,
                           cell_viol, cell_hdr, summary[53:0]));
          comma_rule(summary[47] && !summary[53]);
        end
        out_word = 0;
      end

      if (out_valid) begin
        if (cell_start || out_word > 0) begin
          if (out_index != 6'(out_word)) fail($sformatf("out_index %0d, expected %0d", out_index, out_word));
          if (current >= 0) begin
            logic [63:0] expected;
            logic [63:0] raw;
            expected = line(current, 65 + out_word);
            raw      = line(current, 2 + out_word);
            if (out_data !== expected[15:0] || out_error !== (raw[15:0] ^ expected[15:0]))
              fail($sformatf("record %0d word %0d data %h error %h, expected %h %h",
                             current, out_word, out_data, out_error, expected[15:0],
                             raw[15:0] ^ expected[15:0]));
          end
          out_word++;
          if (out_word == 63) begin
            out_word = 0;
            current = -1;
          end
        end else begin
          fail("out_valid outside a cell");
        end
      end else if (out_word != 0) begin
        fail("gap inside a cell");
        out_word = 0;
        current = -1;
      end
    end
  end

  // DRIVER
  // Inputs change 1 ns after the clk_sym edge, as they would from a register.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_sym);
      #1 in_valid = 1'b0;
    end
  endtask

  task automatic send(input int record, input int index);
    logic [63:0] word;
    word = line(record, 1 + index);
    @(posedge clk_sym);
    #1;
    in_valid = 1'b1;
    in_data  = word[15:0];
    in_k     = word[17:16];
    in_viol  = word[19:18];
    in_index = 6'(index);
    @(posedge clk_sym);
    #1 in_valid = 1'b0;
  endtask

  // A stalled cell must be dropped by the decoder's own timeout, before the
  // next cell could show the break.
  task automatic wait_for_timeout();
    int waited;
    waited = 0;
    while (events.size() != 0 && waited < 2 * (dut.LATENCY + 20)) begin
      idle(1);
      waited++;
    end
    if (events.size() != 0) fail("stalled cell not dropped by the timeout");
  endtask

  task automatic release_dec();
    @(posedge clk_dec);
    #1 rst_dec_n = 1'b1;
  endtask

  task automatic drive(input int record);
    logic [63:0] control;
    int kind, at, pause_at, pause, lead;
    control  = line(record, 0);
    kind     = int'(control[3:0]);
    at       = int'(control[9:4]);
    pause_at = int'(control[15:10]);
    pause    = int'(control[23:16]);
    lead     = int'(control[31:24]);
    idle(lead);
    case (kind)
      NORMAL: begin
        for (int index = 0; index < 64; index++) begin
          if (index == 63) events.push_back(record);
          send(record, index);
          if (index == pause_at) idle(pause);
        end
      end
      TRUNCATE: begin
        for (int index = 0; index < at; index++) send(record, index);
        events.push_back(EVENT_DROP);
      end
      JUMP: begin
        for (int index = 0; index < 64; index++) begin
          if (index == at + 1 || (at == 63 && index == 63)) events.push_back(EVENT_DROP);
          if (index != at) send(record, index);
        end
        if (at == 63) idle(40);
      end
      STALL: begin
        for (int index = 0; index < at; index++) send(record, index);
        events.push_back(EVENT_DROP);
        wait_for_timeout();
      end
      HEADLESS: begin
        events.push_back(EVENT_DROP);
        for (int index = at; index < 64; index++) send(record, index);
      end
      FRAGMENT: begin
        for (int index = at; index < 64; index++) send(record, index);
      end
      RESET_DEC: begin
        for (int index = 0; index < 64; index++) begin
          if (index == at) begin
            #2 rst_dec_n = 1'b0;
            flush_expected();
            resets_done++;
            fork
              begin
                repeat (12) @(posedge clk_dec);
                release_dec();
              end
            join_none
          end
          send(record, index);
        end
      end
      RESET_SYM: begin
        for (int index = 0; index < at; index++) send(record, index);
        if (at > 0) events.push_back(EVENT_DROP);
        // let the previous word reach clk_dec first
        idle(4);
        #2 rst_sym_n = 1'b0;
        resets_done++;
        idle(10);
        rst_sym_n = 1'b1;
        if (at > 0) wait_for_timeout();
        else idle(40);
      end
      default: fail($sformatf("record %0d has unknown kind %0d", record, kind));
    endcase
  endtask

  // GF(2^8) INVERSE
  task automatic check_inverse();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      inverse = gf_tower_pkg::gf_inv(8'(x));
      if (x == 0 ? inverse != 8'h00 : gf_pkg::gf_mul(8'(x), inverse) != 8'h01)
        fail($sformatf("gf_inv(%02h) = %02h", x, inverse));
    end
  endtask

  // WAVES
  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, tb_fec_dec);
      $dumpvars(1, dut);
    end
  end

  // MAIN
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "build/fec/vectors";
    void'($value$plusargs("corrupt=%d", corrupt_record));
    void'($value$plusargs("first=%d", first_record));
    counts[0] = '0;
    $readmemh({path, "/counts.hex"}, counts);
    record_count = int'(counts[0]);
    if (record_count == 0 || record_count > MAX_RECORDS) begin
      $display("ERROR: no usable vectors in %s", path);
      $fatal(1);
    end
    $readmemh({path, "/cells.hex"}, records, 0, record_count * RECORD_LINES - 1);

    fork
      begin
        #(record_count * 2000 + 100000);
        $display("ERROR: timeout");
        $fatal(1);
      end
    join_none

    check_inverse();

    repeat (4) @(posedge clk_sym);
    #1 rst_sym_n = 1'b1;
    repeat (3) @(posedge clk_dec);
    #1 rst_dec_n = 1'b1;
    idle(9);

    for (int record = first_record; record < record_count; record++) drive(record);
    idle(600);

    if (events.size() != 0) fail($sformatf("%0d expected events never came out", events.size()));
    if (word_captures.size() != 0 || drop_detects.size() != 0) fail("captured cells left over");
    $display("%0d records, %0d cells checked, %0d drops, %0d comma-rule events, %0d resets",
             record_count, cells_seen, drops_seen, toggles_seen, resets_done);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL with %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
