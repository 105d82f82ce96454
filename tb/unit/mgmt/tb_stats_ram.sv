// Checks the collision model of the statistics RAM.
`timescale 1ns / 1ps

module tb_stats_ram;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        en_a  = 1'b0;
  logic        we_a  = 1'b0;
  logic [4:0]  addr_a = '0;
  logic [15:0] din_a  = '0;
  logic [15:0] dout_a;
  logic        en_b  = 1'b0;
  logic [4:0]  addr_b = '0;
  logic [15:0] dout_b;
  int          errors = 0;

  mgmt_stats_ram #(.ADDR_BITS(5), .COLLISION_WINDOW(20.0)) dut (
    .clk_a  (clk_a),
    .en_a   (en_a),
    .we_a   (we_a),
    .addr_a (addr_a),
    .din_a  (din_a),
    .dout_a (dout_a),
    .clk_b  (clk_b),
    .en_b   (en_b),
    .addr_b (addr_b),
    .dout_b (dout_b)
  );

  task automatic write_a(input logic [4:0] address, input logic [15:0] value);
    en_a = 1'b1; we_a = 1'b1; addr_a = address; din_a = value;
    #1 clk_a = 1'b1; #1 clk_a = 1'b0;
    en_a = 1'b0; we_a = 1'b0;
  endtask

  task automatic read_b(input logic [4:0] address);
    en_b = 1'b1; addr_b = address;
    #1 clk_b = 1'b1; #1 clk_b = 1'b0;
    en_b = 1'b0;
  endtask

  task automatic expect_b(input logic [15:0] value, input string what);
    if (dout_b !== value) begin
      errors++;
      $display("FAIL %s: port B read %h, expected %h", what, dout_b, value);
    end else begin
      $display("ok   %s: %h", what, dout_b);
    end
  endtask

  initial begin
    // SEPARATE ADDRESSES AND TIMES
    write_a(5'd3, 16'h1234);
    #50 read_b(5'd3);
    expect_b(16'h1234, "read long after the write");
    write_a(5'd4, 16'h5555);
    read_b(5'd3);
    expect_b(16'h1234, "read of another address next to a write");

    // SAME ADDRESS WITHIN THE WINDOW
    #50 write_a(5'd3, 16'hBEEF);
    #5 read_b(5'd3);
    expect_b(16'hxxxx, "read 7 ns after a write to the same address");

    #50 read_b(5'd7);
    expect_b(16'h0000, "later read of a clean address");
    #10 write_a(5'd7, 16'hCAFE);
    expect_b(16'hxxxx, "read 10 ns before a write to the same address");

    // BOTH EDGES IN ONE TIME STEP
    #50;
    en_a = 1'b1; we_a = 1'b1; addr_a = 5'd9; din_a = 16'h0009;
    en_b = 1'b1; addr_b = 5'd9;
    #1 clk_a = 1'b1; clk_b = 1'b1;
    #1 clk_a = 1'b0; clk_b = 1'b0;
    en_a = 1'b0; we_a = 1'b0; en_b = 1'b0;
    expect_b(16'hxxxx, "read and write on one edge");

    #50 read_b(5'd9);
    expect_b(16'h0009, "read well after the collision");

    if (dut.collisions != 3) begin
      errors++;
      $display("FAIL collision count %0d, expected 3", dut.collisions);
    end

    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
