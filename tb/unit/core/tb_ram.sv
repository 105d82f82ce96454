`timescale 1ns/1ps
// Checks the block RAM model, including X on a collision between ports.
module tb_ram;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        en_a  = 1'b0;
  logic        we_a  = 1'b0;
  logic [9:0]  addr_a = '0;
  logic [15:0] wdata_a = '0;
  logic [15:0] rdata_a;
  logic        en_b  = 1'b0;
  logic [10:0] addr_b = '0;
  logic [7:0]  rdata_b;
  int          errors = 0;
  int          checks = 0;

  core_ram #(.A_WIDTH(16), .A_ADDR(10), .B_WIDTH(8)) dut (.*);

  // calendar shape: port A clears when idle, port B through the output register
  logic        cal_en_a = 1'b0;
  logic        cal_we_a = 1'b0;
  logic [9:0]  cal_addr_a = '0;
  logic [17:0] cal_wdata_a = '0;
  logic [17:0] cal_rdata_a;
  logic        cal_en_b = 1'b0;
  logic [9:0]  cal_addr_b = '0;
  logic [17:0] cal_rdata_b;

  core_ram #(.A_WIDTH(18), .A_ADDR(10), .B_WIDTH(18), .A_CLEAR(1'b1), .B_OUTREG(1'b1)) cal (
    .clk_a (clk_a), .en_a (cal_en_a), .we_a (cal_we_a), .addr_a (cal_addr_a),
    .wdata_a (cal_wdata_a), .rdata_a (cal_rdata_a),
    .clk_b (clk_b), .en_b (cal_en_b), .addr_b (cal_addr_b), .rdata_b (cal_rdata_b)
  );

  task automatic edge_a();
    #1 clk_a = 1'b1;
    #1 clk_a = 1'b0;
  endtask

  task automatic edge_b();
    #1 clk_b = 1'b1;
    #1 clk_b = 1'b0;
  endtask

  task automatic expect_word(input logic [17:0] got, input logic [17:0] want, input string what);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: reads %05h, want %05h", what, got, want);
    end
  endtask

  task automatic pulse_a(input logic [9:0] addr, input logic [15:0] data);
    en_a = 1'b1; we_a = 1'b1; addr_a = addr; wdata_a = data;
    #1 clk_a = 1'b1;
    #1 clk_a = 1'b0;
    en_a = 1'b0; we_a = 1'b0;
  endtask

  task automatic pulse_b(input logic [10:0] addr);
    en_b = 1'b1; addr_b = addr;
    #1 clk_b = 1'b1;
    #1 clk_b = 1'b0;
    en_b = 1'b0;
  endtask

  task automatic expect_b(input logic [7:0] want, input string what);
    checks++;
    if (rdata_b !== want) begin
      errors++;
      $display("ERROR %s: port B reads %02h, want %02h", what, rdata_b, want);
    end
  endtask

  initial begin
    // ordinary writes and reads, both bytes of a word
    pulse_a(10'd5, 16'hA55A);
    #30;
    pulse_b({10'd5, 1'b0});
    expect_b(8'h5A, "low byte");
    pulse_b({10'd5, 1'b1});
    expect_b(8'hA5, "high byte");

    // read 3 ns after a write to the same word
    #30;
    pulse_a(10'd7, 16'h1234);
    #1;
    pulse_b({10'd7, 1'b1});
    expect_b(8'hxx, "read just after a write");

    // write 3 ns after a read of the same word
    #30;
    pulse_b({10'd7, 1'b0});
    expect_b(8'h34, "read before the write");
    #1;
    pulse_a(10'd7, 16'h5678);
    expect_b(8'hxx, "write just after a read");

    // same edge on both ports
    #30;
    en_a = 1'b1; we_a = 1'b1; addr_a = 10'd9; wdata_a = 16'hBEEF;
    en_b = 1'b1; addr_b = {10'd9, 1'b0};
    #1 begin clk_a = 1'b1; clk_b = 1'b1; end
    #1 begin clk_a = 1'b0; clk_b = 1'b0; end
    en_a = 1'b0; we_a = 1'b0; en_b = 1'b0;
    expect_b(8'hxx, "same edge");

    // different words never collide, and time clears a collision
    #30;
    pulse_a(10'd11, 16'h0102);
    #1;
    pulse_b({10'd12, 1'b0});
    expect_b(8'h00, "neighbouring word");
    #30;
    pulse_b({10'd11, 1'b1});
    expect_b(8'h01, "long after the write");

    // port A of the calendar shape: data after the read edge, zero after an idle edge
    #30;
    cal_en_a = 1'b1; cal_we_a = 1'b1; cal_addr_a = 10'd40; cal_wdata_a = 18'h2A5C3;
    edge_a();
    cal_we_a = 1'b0;
    edge_a();
    expect_word(cal_rdata_a, 18'h2A5C3, "port A read");
    cal_en_a = 1'b0;
    edge_a();
    expect_word(cal_rdata_a, 18'h0, "port A after an idle edge");

    // port B of the calendar shape: data one edge after the read
    #30;
    cal_en_b = 1'b1; cal_addr_b = 10'd40;
    edge_b();
    cal_en_b = 1'b0;
    expect_word(cal_rdata_b, 18'hxxxxx, "port B before its output register");
    edge_b();
    expect_word(cal_rdata_b, 18'h2A5C3, "port B output register");

    // a collision shows through the output register
    #30;
    cal_en_a = 1'b1; cal_we_a = 1'b1; cal_addr_a = 10'd40; cal_wdata_a = 18'h11111;
    cal_en_b = 1'b1; cal_addr_b = 10'd40;
    #1 begin clk_a = 1'b1; clk_b = 1'b1; end
    #1 begin clk_a = 1'b0; clk_b = 1'b0; end
    cal_en_a = 1'b0; cal_we_a = 1'b0; cal_en_b = 1'b0;
    edge_b();
    expect_word(cal_rdata_b, 18'hxxxxx, "collision through the output register");

    if (errors == 0 && checks == 13) $display("PASS ram");
    else $display("FAIL ram with %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
