// Sixteen RS syndromes, two codeword bytes per cycle.
module fec_syndrome (
  input  logic         clk,
  input  logic         clear,       // comma word of a new cell
  input  logic         enable,      // codeword word
  input  logic         last,        // with enable, codeword word 62
  input  logic [15:0]  word,        // byte 2j in 7:0, byte 2j+1 in 15:8
  output logic [127:0] syndromes    // S_i in 8i+7:8i, held from the cycle after last
);

  import gf_pkg::*;

  logic [127:0] partial;
  logic [127:0] partial_next;

  // HORNER STEP
  // The lower byte is the higher power of x, so each step is
  // S_i = S_i * a^2i + lo * a^i + hi.
  for (genvar i = 0; i < 16; i++) begin : g_step
    localparam logic [7:0] STEP  = gf_pow(2 * i);
    localparam logic [7:0] LOWER = gf_pow(i);
    assign partial_next[8*i +: 8] = gf_mul(partial[8*i +: 8], STEP)
                                  ^ gf_mul(word[7:0], LOWER) ^ word[15:8];
  end

  always_ff @(posedge clk)
    if (clear)       partial <= '0;
    else if (enable) partial <= partial_next;

  always_ff @(posedge clk)
    if (enable && last) syndromes <= partial_next;

endmodule
