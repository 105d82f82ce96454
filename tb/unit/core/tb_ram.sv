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

    if (errors == 0 && checks == 8) $display("PASS ram");
    else $display("FAIL ram with %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
