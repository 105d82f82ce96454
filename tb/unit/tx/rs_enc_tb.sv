// Checks rs_enc parity against the codewords of the model's RS cases.
`timescale 1ns / 1ps
module rs_enc_tb;

  localparam int CASE_LINES = 253;
  localparam int MAX_CASES  = 400;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       load = 1'b0;
  logic       first = 1'b0;
  logic       shift = 1'b0;
  logic [7:0] data = '0;
  logic [7:0] parity;

  logic [7:0]  cases [0:CASE_LINES*MAX_CASES-1];
  logic [31:0] counts [0:2];
  string       vector_dir;
  int          errors = 0;
  int          codewords = 0;
  int          bad_case = -1;             // corrupt one expected parity byte

  rs_enc dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (load),
    .first  (first),
    .data   (data),
    .shift  (shift),
    .parity (parity)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("bad_case=%d", bad_case));
    $readmemh({vector_dir, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[0] > MAX_CASES) begin
      $display("FAIL: %0d RS cases", counts[0]);
      $finish;
    end
    $readmemh({vector_dir, "/rs_cases.hex"}, cases, 0, int'(counts[0]) * CASE_LINES - 1);

    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    @(negedge clk);

    // Only corrected cases hold a codeword in their expected bytes. The
    // codewords are fed back to back, so each one also checks the restart.
    for (int c = 0; c < int'(counts[0]); c++) begin
      int base;
      base = c * CASE_LINES + 126;
      if (!cases[base + 126][4]) continue;
      if (c == bad_case) cases[base + 120] = cases[base + 120] ^ 8'h01;
      for (int i = 0; i < 110; i++) begin
        load  = 1'b1;
        first = i == 0;
        data  = cases[base + i];
        @(negedge clk);
      end
      load  = 1'b0;
      first = 1'b0;
      for (int i = 110; i < 126; i++) begin
        if (parity !== cases[base + i]) begin
          errors++;
          if (errors < 10) $display("FAIL: case %0d parity byte %0d is %02x, expected %02x",
                                    c, i - 110, parity, cases[base + i]);
        end
        shift = 1'b1;
        @(negedge clk);
      end
      shift = 1'b0;
      codewords++;
    end

    if (codewords < 50) begin
      errors++;
      $display("FAIL: only %0d codewords in the cases", codewords);
    end
    if (errors == 0) $display("PASS: rs_enc, %0d codewords", codewords);
    else             $display("FAIL: rs_enc, %0d errors", errors);
    $finish;
  end

endmodule
