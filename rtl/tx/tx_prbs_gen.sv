// PRBS-7 or PRBS-31 generator of one transmit lane, five bits a clk_sym cycle.
module tx_prbs_gen #(
  parameter logic [31:1] SEED = '1      // s[k] in bit k
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,              // state takes the seed at this edge
  input  logic       pattern,           // 0 PRBS-7, 1 PRBS-31
  input  logic       invert,
  output logic [4:0] bits               // five steps from the state, bit 0 earliest
);

  // Both patterns shift the same 31 flops, so either one starts from the
  // same seed, and PRBS-7 simply leaves s[8..31] unread.
  logic [31:1] state;
  logic [31:1] step;
  logic [4:0]  sequence_bits;

  // FIVE STEPS
  always_comb begin
    logic feedback;
    step = state;
    for (int i = 0; i < 5; i++) begin
      feedback         = pattern ? step[31] ^ step[28] : step[7] ^ step[6];
      sequence_bits[i] = feedback;
      step             = {step[30:1], feedback};
    end
  end

  assign bits = sequence_bits ^ {5{invert}};

  // The seed is taken on the flops' synchronous set and reset, in every
  // cycle of load and of the reset, so that the steps feed them directly.
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  always_ff @(posedge clk)
    if (load || !running) state <= SEED;
    else                  state <= step;

endmodule
