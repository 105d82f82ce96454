// Synthesized netlist of the chip behind the ports and parameters of the RTL top.
module fabric_top #(
  parameter int SLOT_BITS     = 12,
  parameter int READ_DELAY    = 245,
  parameter int TRAIN_SYMBOLS = 1024,
  parameter int TAP_STEP      = 1,
  parameter int LOCK_HOLD     = 32768
) (
  input  logic        ref_clk,
  input  logic        mgmt_clk,
  input  logic        board_rst_n,
  input  logic [15:0] rx_pad,
  output logic [15:0] tx_pad,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        alarm_n,
  output logic        ref_alarm_n,
  output logic        link_alarm_n
);

  // The netlist was built for one parameter set, which the runner passes in
  // as macros. A testbench that asks for another one stops at time 0.
  if (SLOT_BITS != `NETLIST_SLOT_BITS || READ_DELAY != `NETLIST_READ_DELAY
      || TRAIN_SYMBOLS != `NETLIST_TRAIN_SYMBOLS || TAP_STEP != `NETLIST_TAP_STEP
      || LOCK_HOLD != `NETLIST_LOCK_HOLD) begin : g_mismatch
    initial begin
      $display("FAIL: netlist synthesized for other parameters than the testbench asks for");
      $finish;
    end
  end

  // TESTBENCH PROBES
  // The top-level testbench looks into RTL scopes that the flat netlist does
  // not have. Stand-ins keep it elaborating: the resets never rise, the lock
  // hold never starts, no bus request is seen and a forced receive test mode
  // never takes effect, so a scenario that aims an access at a release or
  // forces a short test mode fails. A calendar preload or upset writes only
  // the stand-in RAMs, and the end of the run reports it.
  logic [1:0] rst_link_n = '0;
  logic       rst_sym_n  = 1'b0;
  logic       rst_dec_n  = 1'b0;
  logic       rst_mgmt_n = 1'b0;
  logic       clk_sym      = 1'b0;
  logic       sym_in_reset = 1'b1;
  logic       core_req     = 1'b0;
  logic [7:0] rx_test_request = '0;
  logic [7:0] rx_test   = '0;
  logic [7:0] rx_loss   = '0;
  logic [7:0] rx_framed = '0;

  if (1) begin : management
    logic bus_req = 1'b0;
    if (1) begin : u_reset_ctrl
      logic fault = 1'b1;
    end
  end

  // The DELAYF lines of the netlist are not reachable by these names, so the
  // stand-in taps never move and an eye given to a line is reported unused.
  for (genvar link = 0; link < 8; link++) begin : g_link
    if (1) begin : receiver
      for (genvar lane = 0; lane < 2; lane++) begin : pairs
        if (1) begin : delay
          logic [6:0] tap       = 7'd0;
          logic       eye_on    = 1'b0;
          logic [6:0] eye_first = 7'd0;
          logic [6:0] eye_last  = 7'd0;
          real        eye_origin_ns = 0.0;
          real        eye_period_ns = 256.0;
          final if (eye_on)
            $display("FAIL: eye model on input pair %0d, which the netlist cannot take", 2 * link + lane);
        end
      end
    end
  end

  localparam logic [17:0] UNLOADED = 18'h3FFFF;  // no preload word has this value

  if (1) begin : core
    if (1) begin : u_calendar
      for (genvar page = 0; page < 2; page++) begin : g_page
        for (genvar out = 0; out < 8; out++) begin : g_output
          for (genvar block = 0; block < 4; block++) begin : g_block
            if (1) begin : u_ram
              if (1) begin : g_behavioural
                logic [17:0] mem [1024];
                initial for (int word = 0; word < 1024; word++) mem[word] = UNLOADED;
                final if (mem[0] != UNLOADED)
                  $display("FAIL: calendar preload into page %0d output %0d, which the netlist cannot take", page, out);
              end
            end
          end
        end
      end
    end
  end

  fabric_top_netlist netlist (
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

endmodule
