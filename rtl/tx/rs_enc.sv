// Systematic RS(126,110) encoder over GF(2^8), one byte per clock.
module rs_enc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,      // message byte in data
  input  logic       first,     // with load, first byte of a codeword
  input  logic [7:0] data,
  input  logic       shift,     // parity byte taken, move to the next
  output logic [7:0] parity     // next parity byte, highest coefficient first
);

  import gf_pkg::*;

  localparam int NPAR = 16;

  // Coefficients g0 to g15 of the generator with roots alpha^0 to alpha^15,
  // g0 in bits 7:0. The leading coefficient is 1 and is left out.
  function automatic logic [8*NPAR-1:0] generator();
    logic [8*NPAR+7:0] poly;
    logic [7:0]        root;
    poly = '0;
    poly[7:0] = 8'h01;
    for (int i = 0; i < NPAR; i++) begin
      root = gf_pow(i);
      for (int j = NPAR; j > 0; j--)
        poly[8*j +: 8] = poly[8*(j-1) +: 8] ^ gf_mul(poly[8*j +: 8], root);
      poly[7:0] = gf_mul(poly[7:0], root);
    end
    return poly[8*NPAR-1:0];
  endfunction

  localparam logic [8*NPAR-1:0] GENERATOR = generator();

  logic [8*NPAR-1:0] remainder;     // coefficient i in bits 8i+7:8i
  logic [8*NPAR-1:0] remainder_next;
  logic [8*NPAR-1:0] previous;
  logic [7:0]        feedback;

  assign parity = remainder[8*NPAR-1 -: 8];

  // LFSR STEP
  // GENERATOR is constant, so every gf_mul below reduces to an XOR network.
  always_comb begin
    previous       = first ? '0 : remainder;
    feedback       = data ^ previous[8*NPAR-1 -: 8];
    remainder_next = remainder;
    if (load) begin
      remainder_next[7:0] = gf_mul(feedback, GENERATOR[7:0]);
      for (int i = 1; i < NPAR; i++)
        remainder_next[8*i +: 8] = previous[8*(i-1) +: 8] ^ gf_mul(feedback, GENERATOR[8*i +: 8]);
    end else if (shift) begin
      remainder_next = {remainder[8*NPAR-9:0], 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) remainder <= '0;
    else        remainder <= remainder_next;

endmodule
