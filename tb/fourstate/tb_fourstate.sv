// Whole chip in four-state simulation from power-up, failing on any X or Z on a control pin after reset.
`timescale 1ns / 1ps
module tb_fourstate;

  parameter int  SLOT_BITS     = 12;
  parameter int  TRAIN_SYMBOLS = 32;
  parameter int  TAP_STEP      = 8;
  parameter int  LOCK_HOLD     = 64;
  parameter int  CELLS         = 160;       // stimulus cells per link
  parameter real DEADLINE_NS   = 190000.0;  // every checkpoint reached by then
  parameter real TAIL_NS       = 10000.0;   // run on after the last checkpoint

  localparam real UI_NS          = 2.0;
  localparam real STREAM_START   = 100.0;
  localparam real BOARD_RESET_NS = 1000.0;
  localparam real JITTER_NS      = 0.3;
  localparam real SCLK_HALF_NS   = 167.0;
  localparam real CS_GAP_NS      = 250.0;
  localparam int  MAX_FAIL_LINES = 20;
  localparam logic [31:0] ID_VALUE = 32'h4354_444D;

  // CLOCKS AND BOARD RESET
  logic ref_clk     = 1'b0;
  logic mgmt_clk    = 1'b0;
  logic board_rst_n = 1'b0;

  initial begin
    #3.0;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // 25 MHz, 25 ppm slow against the reference
  initial begin
    #7.0;
    forever begin
      #20.0 mgmt_clk = 1'b1;
      #20.001 mgmt_clk = 1'b0;
    end
  end

  initial #(BOARD_RESET_NS) board_rst_n = 1'b1;

  // DEVICE
  logic [15:0] rx_pad = '0;
  wire  [15:0] tx_pad;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  wire         alarm_n;
  wire         ref_alarm_n;
  wire         link_alarm_n;

  // The board pulls the QSPI lines up, so an undriven line reads 1 and an X
  // at the pin means a driver put out X or two drivers fought.
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);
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

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAIL_LINES) $display("FAIL: %.3f ns %s", $realtime, message);
  endfunction

  // INPUT PAIRS
  // Links differ by up to 1.4 slots and lanes by up to two symbols. Every edge
  // moves by a uniform jitter, without which training finds no closed taps.
  function automatic real pair_delay(input int pair);
    real link_delay;
    case (pair / 2)
      0: link_delay = 0.0;
      1: link_delay = 1790.0;
      2: link_delay = 415.0;
      3: link_delay = 1203.0;
      4: link_delay = 81.0;
      5: link_delay = 917.0;
      6: link_delay = 1580.0;
      default: link_delay = 263.0;
    endcase
    return link_delay + ((pair % 2) ? 20.0 * ((pair / 2) % 4 - 1) + 0.37 : 0.0);
  endfunction

  for (genvar pair = 0; pair < 16; pair++) begin : g_input
    logic [9:0] codes [CELLS * 64];

    initial begin
      real         when;
      logic [31:0] noise;
      $readmemh($sformatf("stim_%02d.hex", pair), codes);
      noise = 32'h2545_F491 * (pair + 1);
      for (int bit_index = 0; bit_index < CELLS * 640; bit_index++) begin
        noise = noise * 32'd1664525 + 32'd1013904223;
        when = STREAM_START + bit_index * UI_NS + pair_delay(pair) + JITTER_NS * (noise[31:16] / 32768.0 - 1.0);
        if (when < $realtime) fail($sformatf("pair %0d: bit %0d scheduled in the past", pair, bit_index));
        #(when - $realtime);
        rx_pad[pair] = codes[bit_index / 10][bit_index % 10];
      end
    end
  end

  // END OF RESET
  // The board reset reaches the clk_mgmt outputs through two two-flop
  // synchronizers in series, so rst_mgmt_n rises on the fourth clk_mgmt edge
  // after board_rst_n. Checking starts at that edge and runs to the end.
  bit      checking = 1'b0;
  realtime reset_end;

  initial begin
    @(posedge board_rst_n);
    repeat (3) @(posedge mgmt_clk);
    #0.001;
    if (dut.rst_mgmt_n !== 1'b0)
      fail($sformatf("rst_mgmt_n is %b one edge before the end of reset", dut.rst_mgmt_n));
    @(posedge mgmt_clk);
    reset_end = $realtime;
    #0.001;
    if (dut.rst_mgmt_n !== 1'b1) fail($sformatf("rst_mgmt_n is %b at the end of reset", dut.rst_mgmt_n));
    checking = 1'b1;
    check_pins();
    $display("reset ends at %.3f ns", reset_end);
  end

  // FOUR-STATE CHECK
  // Reduction XOR, because Icarus 13 reports every concatenation as unknown
  // to $isunknown.
  function automatic bit unknown(input logic [39:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void check_pins();
    if (unknown(tx_pad))       fail($sformatf("tx_pad is %b", tx_pad));
    if (unknown(alarm_n))      fail($sformatf("alarm_n is %b", alarm_n));
    if (unknown(ref_alarm_n))  fail($sformatf("ref_alarm_n is %b", ref_alarm_n));
    if (unknown(link_alarm_n)) fail($sformatf("link_alarm_n is %b", link_alarm_n));
    if (unknown(qspi_io))      fail($sformatf("qspi_io pins are %b", qspi_io));
    if (unknown(dut.qspi_io_oe)) fail($sformatf("qspi_io output enable is %b", dut.qspi_io_oe));
    for (int line = 0; line < 4; line++)
      if (dut.qspi_io_oe[line] === 1'b1 && unknown(dut.qspi_io_out[line]))
        fail($sformatf("qspi_io[%0d] driven with %b", line, dut.qspi_io_out[line]));
  endfunction

  // Each change is judged 1 ps later, so X that lives for a delta cycle
  // inside one time step is not counted.
  realtime settle;

  always @(tx_pad or alarm_n or ref_alarm_n or link_alarm_n or qspi_io or dut.qspi_io_oe or dut.qspi_io_out)
    settle <= #0.001 $realtime;

  always @(settle)
    if (checking) check_pins();

  // CHECKPOINTS
  realtime locked_at      = -1.0;
  realtime running_at     = -1.0;
  realtime framed_at      = -1.0;
  realtime acquired_at    = -1.0;
  int      pad_edges [16];
  bit      host_done      = 1'b0;
  bit      driven_seen    = 1'b0;

  initial begin
    wait (dut.pll_lock === 2'b11);
    locked_at = $realtime;
    $display("both PLLs locked at %.3f ns", locked_at);
  end

  initial begin
    wait (dut.rst_link_n === 2'b11 && dut.rst_sym_n === 1'b1 && dut.rst_dec_n === 1'b1);
    running_at = $realtime;
    for (int pair = 0; pair < 16; pair++) pad_edges[pair] = 0;
    $display("link, clk_sym and clk_dec domains out of reset at %.3f ns", running_at);
  end

  initial begin
    wait (dut.rx_framed === 8'hFF);
    framed_at = $realtime;
    $display("every link trained and framed at %.3f ns", framed_at);
  end

  initial begin
    wait (dut.timer_acquired === 1'b1);
    acquired_at = $realtime;
    $display("slot timer acquired at %.3f ns", acquired_at);
  end

  for (genvar pair = 0; pair < 16; pair++) begin : g_output
    always @(tx_pad[pair])
      if (running_at >= 0.0) pad_edges[pair]++;
  end

  always @(posedge mgmt_clk)
    if (dut.qspi_io_oe === 4'hF) driven_seen = 1'b1;

  // QSPI HOST
  task automatic clock_out(input logic [3:0] nibble);
    host_io = nibble;
    #(SCLK_HALF_NS) qspi_sclk = 1'b1;
    #(SCLK_HALF_NS) qspi_sclk = 1'b0;
  endtask

  task automatic register_read(input logic [23:0] address, output logic [31:0] read_data,
                               output logic [7:0] status);
    logic [39:0] response;
    for (int attempt = 0; attempt < 16; attempt++) begin
      qspi_cs_n = 1'b0;
      host_oe = 1'b1;
      clock_out(4'h0);
      clock_out(4'hB);
      for (int nibble = 5; nibble >= 0; nibble--) clock_out(address[4 * nibble +: 4]);
      host_oe = 1'b0;
      repeat (8) clock_out(4'h0);
      for (int nibble = 9; nibble >= 0; nibble--) begin
        #(SCLK_HALF_NS) qspi_sclk = 1'b1;
        response[4 * nibble +: 4] = qspi_io;
        #(SCLK_HALF_NS) qspi_sclk = 1'b0;
      end
      #(SCLK_HALF_NS) qspi_cs_n = 1'b1;
      #(CS_GAP_NS);
      {read_data, status} = response;
      if (status[7] === 1'b1) return;
    end
    fail($sformatf("read of %06x never ready", address));
  endtask

  initial begin
    logic [31:0] read_data;
    logic [7:0]  status;
    wait (framed_at >= 0.0 && acquired_at >= 0.0);
    register_read(24'h000000, read_data, status);
    $display("host: %.3f ns ID reads %08x status %02x", $realtime, read_data, status);
    if (read_data !== ID_VALUE || status !== 8'h80)
      fail($sformatf("ID read gave %08x status %02x, %08x status 80 expected", read_data, status, ID_VALUE));
    register_read(24'h000002, read_data, status);
    $display("host: %.3f ns STATUS reads %08x status %02x", $realtime, read_data, status);
    if (unknown({read_data, status})) fail("STATUS read returned unknown bits");
    host_done = 1'b1;
  end

  // END OF RUN
  initial begin
    int quiet_pairs;
    fork
      wait (host_done);
      #(DEADLINE_NS);
    join_any
    #(TAIL_NS);
    if (locked_at < 0.0)   fail("the PLLs never locked");
    if (running_at < 0.0)  fail("the fabric domains never left reset");
    if (framed_at < 0.0)   fail($sformatf("links never all framed (%b)", dut.rx_framed));
    if (acquired_at < 0.0) fail("the slot timer was never acquired");
    if (!host_done)        fail("host reads did not finish");
    if (!driven_seen)      fail("the chip never drove qspi_io");
    quiet_pairs = 0;
    for (int pair = 0; pair < 16; pair++)
      if (running_at < 0.0 || pad_edges[pair] == 0) quiet_pairs++;
    if (quiet_pairs != 0) fail($sformatf("%0d output pairs never toggled after the restart", quiet_pairs));
    $display("pins checked from %.3f ns to %.3f ns", reset_end, $realtime);
    if (failures == 0) $display("PASS: no X or Z on a control pin after reset");
    else $display("FAIL: %0d failures", failures);
    $finish;
  end

endmodule
