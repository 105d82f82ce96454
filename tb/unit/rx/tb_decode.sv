`timescale 1ns / 1ps
module tb_decode;
  import tb_8b10b_pkg::*;

  logic [9:0] code;
  logic       rd_in;
  logic [7:0] data;
  logic       k;
  logic       valid_neg, valid_pos;
  logic       heavy, light;
  logic       code_error;
  logic       disparity_error;
  logic       rd_out;

  logic clk = 1'b0;

  rx_decode_8b10b decoder (
    .clk       (clk),
    .code      (code),
    .data      (data),
    .k         (k),
    .valid_neg (valid_neg),
    .valid_pos (valid_pos),
    .heavy     (heavy),
    .light     (light)
  );

  rx_disparity disparity (
    .rd_in           (rd_in),
    .valid_neg       (valid_neg),
    .valid_pos       (valid_pos),
    .heavy           (heavy),
    .light           (light),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .rd_out          (rd_out)
  );

  int errors = 0;
  bit break_table;

  // symbol s is data byte s for s < 256 and control code s - 256 above
  int         symbol_count;
  logic [7:0] symbol_value [268];
  logic       symbol_k     [268];
  logic [9:0] table_code   [268][2];
  logic       table_rd     [268][2];
  int         owner        [1024];
  bit         valid_at     [1024][2];
  logic [10:0] model_encode [1024];   // {k, rd, byte} to {rd after, code}
  logic [11:0] model_decode [2048];   // {rd, code} to {violation, disparity error, rd after, k, byte}
  string       vectors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL: %s", message);
  endtask

  function automatic int longest_run(input logic [19:0] bits, input int length);
    int run, best;
    run = 1;
    best = 1;
    for (int i = 1; i < length; i++) begin
      run  = bits[i] == bits[i - 1] ? run + 1 : 1;
      best = run > best ? run : best;
    end
    return best;
  endfunction

  function automatic bit has_comma(input logic [19:0] bits, input int position);
    logic [6:0] slice;
    slice = bits[position +: 7];
    // a b c d e i f read from bit 0 upwards
    return slice == 7'b1111100 || slice == 7'b0000011;
  endfunction

  initial begin
    logic [10:0] encoded;
    logic [19:0] pair;
    int          ones;
    logic        expect_rd;

    break_table = $test$plusargs("break_table");

    // REFERENCE MODEL TABLES
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors=DIR with the model's hex files");
      vectors = ".";
    end
    for (int a = 0; a < 1024; a++) model_encode[a] = 'x;
    for (int a = 0; a < 2048; a++) model_decode[a] = 'x;
    $readmemh({vectors, "/enc8b10b.hex"}, model_encode);
    $readmemh({vectors, "/dec8b10b.hex"}, model_decode);
    if (^model_encode[1023] === 1'bx || ^model_decode[2047] === 1'bx)
      fail("model tables missing or short");

    // SYMBOL LIST
    symbol_count = 0;
    for (int v = 0; v < 256; v++) begin
      symbol_value[symbol_count] = 8'(v);
      symbol_k[symbol_count]     = 1'b0;
      symbol_count++;
    end
    for (int v = 0; v < 256; v++)
      if (is_control(8'(v))) begin
        symbol_value[symbol_count] = 8'(v);
        symbol_k[symbol_count]     = 1'b1;
        symbol_count++;
      end
    if (symbol_count != 268) fail($sformatf("%0d symbols, expected 268", symbol_count));

    // ENCODER TABLE
    for (int c = 0; c < 1024; c++) begin
      owner[c]       = -1;
      valid_at[c][0] = 0;
      valid_at[c][1] = 0;
    end
    for (int s = 0; s < symbol_count; s++)
      for (int r = 0; r < 2; r++) begin
        encoded = encode(symbol_value[s], symbol_k[s], r[0]);
        // test switch: one wrong table entry must be caught
        if (break_table && s == 5 && r == 0) encoded[9:0] = encoded[9:0] ^ 10'h003;
        table_code[s][r] = encoded[9:0];
        table_rd[s][r]   = encoded[10];
        if (owner[encoded[9:0]] != -1 && owner[encoded[9:0]] != s)
          fail($sformatf("code %03h used by symbols %0d and %0d", encoded[9:0], owner[encoded[9:0]], s));
        owner[encoded[9:0]]       = s;
        valid_at[encoded[9:0]][r] = 1;
      end

    // ENCODER AGAINST THE MODEL
    for (int s = 0; s < symbol_count; s++)
      for (int r = 0; r < 2; r++)
        if (model_encode[{symbol_k[s], r[0], symbol_value[s]}] !== {table_rd[s][r], table_code[s][r]})
          fail($sformatf("symbol %02h k %0d rd %0d encodes to %03h, model %03h", symbol_value[s],
                         symbol_k[s], r, {table_rd[s][r], table_code[s][r]},
                         model_encode[{symbol_k[s], r[0], symbol_value[s]}]));

    // ENCODER PROPERTIES
    for (int s = 256; s < symbol_count; s++) begin
      if (symbol_value[s] == 8'hBC && (table_code[s][0] != 10'h17C || table_code[s][1] != 10'h283))
        fail("K28.5 is not 17C/283");
      if (symbol_value[s] == 8'hFC && table_code[s][0] != 10'h07C)
        fail("K28.7 at negative disparity is not 07C");
    end
    if (table_code[8'hB5][0] != 10'h155 || table_code[8'hB5][1] != 10'h155) fail("D.21.5 is not 155");
    if (table_code[8'h00][0] != 10'h0B9) fail("D.0.0 at negative disparity is not 0B9");
    for (int s = 0; s < symbol_count; s++)
      for (int r = 0; r < 2; r++) begin
        ones = count_ones(table_code[s][r]);
        if (ones < 4 || ones > 6) fail($sformatf("symbol %0d rd %0d has %0d ones", s, r, ones));
        if (r == 0 && ones < 5) fail($sformatf("symbol %0d has %0d ones at negative disparity", s, ones));
        if (r == 1 && ones > 5) fail($sformatf("symbol %0d has %0d ones at positive disparity", s, ones));
        if (longest_run({10'b0, table_code[s][r]}, 10) > 5) fail($sformatf("symbol %0d rd %0d run over 5", s, r));
      end
    // runs across symbol pairs, and commas only in K28.1, K28.5 and K28.7
    for (int s = 0; s < symbol_count; s++)
      for (int r = 0; r < 2; r++)
        for (int t = 0; t < symbol_count; t++) begin
          pair = {table_code[t][table_rd[s][r]], table_code[s][r]};
          if (longest_run(pair, 20) > 5) fail($sformatf("symbols %0d,%0d rd %0d run over 5", s, t, r));
          if (!symbol_k[s] && !symbol_k[t])
            for (int p = 0; p < 14; p++)
              if (has_comma(pair, p)) fail($sformatf("comma in data pair %0d,%0d at %0d", s, t, p));
        end
    for (int s = 256; s < symbol_count; s++) begin
      bit comma_symbol;
      comma_symbol = symbol_value[s] == 8'h3C || symbol_value[s] == 8'hBC || symbol_value[s] == 8'hFC;
      for (int r = 0; r < 2; r++)
        if (has_comma({10'b0, table_code[s][r]}, 0) != comma_symbol)
          fail($sformatf("comma property wrong for control %02h", symbol_value[s]));
    end

    // DECODE EVERY TABLE ENTRY
    for (int s = 0; s < symbol_count; s++)
      for (int r = 0; r < 2; r++) begin
        code  = table_code[s][r];
        rd_in = r[0];
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        if (data != symbol_value[s] || k != symbol_k[s] || code_error || disparity_error
            || rd_out != table_rd[s][r])
          fail($sformatf("symbol %02h k %0d rd %0d code %03h decoded %02h k %0d err %0d/%0d rd %0d",
                         symbol_value[s], symbol_k[s], r, code, data, k, code_error,
                         disparity_error, rd_out));
      end

    // CLASSIFY EVERY CODE GROUP
    for (int c = 0; c < 1024; c++)
      for (int r = 0; r < 2; r++) begin
        code  = 10'(c);
        rd_in = r[0];
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        if (model_decode[{r[0], 10'(c)}] !== {code_error, disparity_error, rd_out, k, data})
          fail($sformatf("code %03h rd %0d decodes to %03h, model %03h", c, r,
                         {code_error, disparity_error, rd_out, k, data}, model_decode[{r[0], 10'(c)}]));
        ones = count_ones(10'(c));
        if (!valid_at[c][0] && !valid_at[c][1]) begin
          expect_rd = ones > 5 ? 1'b1 : ones < 5 ? 1'b0 : r[0];
          if (!code_error || disparity_error || rd_out != expect_rd || data != 8'h00 || k)
            fail($sformatf("code %03h rd %0d should be a violation (err %0d/%0d rd %0d)",
                           c, r, code_error, disparity_error, rd_out));
        end else begin
          expect_rd = ones == 6 ? 1'b1 : ones == 4 ? 1'b0 : (valid_at[c][r] ? r[0] : valid_at[c][1]);
          if (code_error || disparity_error != !valid_at[c][r] || rd_out != expect_rd
              || data != symbol_value[owner[c]] || k != symbol_k[owner[c]])
            fail($sformatf("code %03h rd %0d: err %0d/%0d rd %0d data %02h k %0d, expected symbol %02h k %0d disparity error %0d",
                           c, r, code_error, disparity_error, rd_out, data, k,
                           symbol_value[owner[c]], symbol_k[owner[c]], !valid_at[c][r]));
        end
      end

    if (errors == 0) $display("RESULT: PASS tb_decode, %0d symbols, 2048 code groups, model tables agree", symbol_count);
    else             $display("RESULT: FAIL tb_decode, %0d errors", errors);
    $finish;
  end

endmodule
