// Chien search and Forney error values over the 126 codeword positions.
module fec_chien #(
  parameter int CONTEXT_BITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // loads the polynomials, scan follows
  input  logic [71:0] locator,        // lambda_j in 8j+7:8j
  input  logic [63:0] evaluator,      // omega_i in 8i+7:8i
  input  logic [2:0]  tag,            // buffer slot of the cell
  input  logic [CONTEXT_BITS-1:0] context_in,
  output logic [CONTEXT_BITS-1:0] context_out,  // from the end of the scan
  output logic        error_valid,    // words 62 down to 0 on consecutive cycles
  output logic [5:0]  error_word,
  output logic [15:0] error_value,    // byte 2w in 7:0, byte 2w+1 in 15:8
  output logic [2:0]  error_tag,
  output logic [6:0]  roots           // from two cycles before the last error word
);

  import gf_pkg::*;
  import gf_tower_pkg::*;

  // SCAN
  // Word w holds position 2w+1 (locator a^(125-2w)) in its upper byte. Going
  // from word 62 down, the upper byte of scan cycle m is evaluated at
  // x = a^(-2m) and the lower byte at a^(-2m-1), so the registers start at
  // the plain coefficients and step by a^(-2j).
  logic       busy;
  logic [5:0] word;
  logic [7:0] lambda [9];
  logic [7:0] omega [8];
  logic [2:0] tag_0;
  logic [CONTEXT_BITS-1:0] context_0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word <= 6'd62;
    end else if (busy) begin
      word <= word - 6'd1;
      if (word == 6'd0) busy <= 1'b0;
    end

  logic [7:0] lambda_lower [9];
  logic [7:0] lambda_next [9];
  logic [7:0] omega_lower_terms [8];
  logic [7:0] omega_next [8];

  for (genvar j = 0; j < 9; j++) begin : g_lambda
    localparam logic [7:0] LOWER = gf_pow(255 - j);
    localparam logic [7:0] STEP  = gf_pow(255 - 2 * j);
    assign lambda_lower[j] = gf_mul(lambda[j], LOWER);
    assign lambda_next[j]  = gf_mul(lambda[j], STEP);
  end

  for (genvar i = 0; i < 8; i++) begin : g_omega
    localparam logic [7:0] LOWER = gf_pow(255 - i);
    localparam logic [7:0] STEP  = gf_pow(255 - 2 * i);
    assign omega_lower_terms[i] = gf_mul(omega[i], LOWER);
    assign omega_next[i]        = gf_mul(omega[i], STEP);
  end

  always_ff @(posedge clk)
    if (start) begin
      for (int j = 0; j < 9; j++) lambda[j] <= locator[8*j +: 8];
      for (int i = 0; i < 8; i++) omega[i] <= evaluator[8*i +: 8];
      tag_0     <= tag;
      context_0 <= context_in;
    end else if (busy) begin
      for (int j = 0; j < 9; j++) lambda[j] <= lambda_next[j];
      for (int i = 0; i < 8; i++) omega[i] <= omega_next[i];
    end

  // STAGE 1, POLYNOMIAL SUMS
  // A position is a root when the even and odd parts of lambda cancel. The
  // odd part is x * lambda'(x), so the error value is omega(x) / odd(x).
  logic [7:0] even_upper, odd_upper, omega_upper;
  logic [7:0] even_lower, odd_lower, omega_lower;

  always_comb begin
    even_upper = 8'h00;
    odd_upper  = 8'h00;
    even_lower = 8'h00;
    odd_lower  = 8'h00;
    for (int j = 0; j < 9; j++)
      if (j % 2 == 0) begin
        even_upper = even_upper ^ lambda[j];
        even_lower = even_lower ^ lambda_lower[j];
      end else begin
        odd_upper = odd_upper ^ lambda[j];
        odd_lower = odd_lower ^ lambda_lower[j];
      end
    omega_upper = 8'h00;
    omega_lower = 8'h00;
    for (int i = 0; i < 8; i++) begin
      omega_upper = omega_upper ^ omega[i];
      omega_lower = omega_lower ^ omega_lower_terms[i];
    end
  end

  logic       valid_1;
  logic [5:0] word_1;
  logic [2:0] tag_1;
  logic [7:0] even_1 [2];
  logic [7:0] odd_1 [2];
  logic [7:0] omega_1 [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_1 <= 1'b0;
    else        valid_1 <= busy;

  always_ff @(posedge clk)
    if (busy && word == 6'd0) context_out <= context_0;

  always_ff @(posedge clk) begin
    word_1     <= word;
    tag_1      <= tag_0;
    even_1[0]  <= even_lower;
    even_1[1]  <= even_upper;
    odd_1[0]   <= odd_lower;
    odd_1[1]   <= odd_upper;
    omega_1[0] <= omega_lower;
    omega_1[1] <= omega_upper;
  end

  // STAGE 2, ROOTS AND FIRST HALF OF THE INVERSE
  logic        valid_2;
  logic [5:0]  word_2;
  logic [2:0]  tag_2;
  logic [1:0]  root_2;
  logic [11:0] partial_2 [2];
  logic [7:0]  omega_2 [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_2 <= 1'b0;
    else        valid_2 <= valid_1;

  always_ff @(posedge clk) begin
    word_2 <= word_1;
    tag_2  <= tag_1;
    for (int b = 0; b < 2; b++) begin
      root_2[b]    <= even_1[b] == odd_1[b];
      partial_2[b] <= inv_first(odd_1[b]);
      omega_2[b]   <= omega_1[b];
    end
  end

  // STAGE 3, SECOND HALF OF THE INVERSE AND ROOT COUNT
  logic       valid_3;
  logic [5:0] word_3;
  logic [2:0] tag_3;
  logic [1:0] root_3;
  logic [7:0] inverse_3 [2];
  logic [7:0] omega_3 [2];
  logic [6:0] count;
  logic [6:0] count_next;

  assign count_next = (word_2 == 6'd62 ? 7'd0 : count) + 7'(root_2[0]) + 7'(root_2[1]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_3 <= 1'b0;
    else        valid_3 <= valid_2;

  always_ff @(posedge clk) begin
    word_3 <= word_2;
    tag_3  <= tag_2;
    root_3 <= root_2;
    for (int b = 0; b < 2; b++) begin
      inverse_3[b] <= inv_second(partial_2[b]);
      omega_3[b]   <= omega_2[b];
    end
    if (valid_2) count <= count_next;
    if (valid_2 && word_2 == 6'd0) roots <= count_next;
  end

  // STAGE 4, ERROR VALUES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) error_valid <= 1'b0;
    else        error_valid <= valid_3;

  always_ff @(posedge clk) begin
    error_word <= word_3;
    error_tag  <= tag_3;
    for (int b = 0; b < 2; b++)
      error_value[8*b +: 8] <= root_3[b] ? gf_mul(omega_3[b], inverse_3[b]) : 8'h00;
  end

endmodule
