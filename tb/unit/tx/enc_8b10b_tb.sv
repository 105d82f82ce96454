// Checks enc_8b10b against the model's encode table for every byte, K and disparity.
`timescale 1ns / 1ps
module enc_8b10b_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       enable = 1'b0;
  logic [7:0] data = '0;
  logic       k = 1'b0;
  logic [9:0] code;
  logic [17:0] form;

  logic [10:0] table_entry [0:1023];
  string       vector_dir;
  int          errors = 0;
  int          checked = 0;
  int          bad_entry = -1;            // index of a table entry to corrupt

  enc_8b10b_form form_table (
    .data (data),
    .k    (k),
    .form (form)
  );

  enc_8b10b dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable),
    .form   (form),
    .code   (code)
  );

  always #5 clk = ~clk;

  task automatic step(input logic [7:0] value, input logic is_k);
    data   = value;
    k      = is_k;
    enable = 1'b1;
    @(posedge clk);
    #1;
    enable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    void'($value$plusargs("bad_entry=%d", bad_entry));
    $readmemh({vector_dir, "/enc8b10b.hex"}, table_entry);
    if (bad_entry >= 0) table_entry[bad_entry] = table_entry[bad_entry] ^ 11'h001;

    for (int address = 0; address < 1024; address++) begin
      logic       is_k;
      logic       rd_pos;
      logic [9:0] expected;
      is_k   = address[9];
      rd_pos = address[8];
      if (is_k && table_entry[address] == 11'h000) continue;

      // fresh encoder at negative disparity, K28.5 takes it positive
      rst_n = 1'b0;
      #1;
      rst_n = 1'b1;
      if (rd_pos) step(8'hBC, 1'b1);
      if (dut.rd_positive !== rd_pos) begin
        errors++;
        $display("FAIL: could not set disparity for address %03x", address[9:0]);
      end

      data = address[7:0];
      k    = is_k;
      #1;
      expected = table_entry[address][9:0];
      if (code !== expected) begin
        errors++;
        if (errors < 10) $display("FAIL: address %03x code %03x expected %03x", address[9:0], code, expected);
      end
      step(address[7:0], is_k);
      if (dut.rd_positive !== table_entry[address][10]) begin
        errors++;
        if (errors < 10) $display("FAIL: address %03x disparity %b expected %b", address[9:0],
                                  dut.rd_positive, table_entry[address][10]);
      end
      checked++;
    end

    if (checked != 512 + 2 * 12) begin
      errors++;
      $display("FAIL: %0d table entries checked, 536 expected", checked);
    end
    if (errors == 0) $display("PASS: enc_8b10b, %0d code groups", checked);
    else             $display("FAIL: enc_8b10b, %0d errors", errors);
    $finish;
  end

endmodule
