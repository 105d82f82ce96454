// Marks the clk_sym cycles that begin on a clk_dec rising edge.
module dec_phase (
  input  logic clk_sym,
  input  logic rst_sym_n,
  input  logic clk_dec,
  input  logic rst_dec_n,
  output logic phase
);

  logic dec_toggle;
  logic sampled_fall;
  logic sampled;
  logic sampled_late;

  always_ff @(posedge clk_dec or negedge rst_dec_n)
    if (!rst_dec_n) dec_toggle <= 1'b0;
    else            dec_toggle <= ~dec_toggle;

  // Sampling on the falling edge keeps 5 ns either side of the toggle's
  // change, which happens just after a common rising edge. The sampler has
  // no reset, because a reset release into a falling-edge flop is a
  // half-cycle path that would set the clock's Fmax.
  always_ff @(negedge clk_sym)
    sampled_fall <= dec_toggle;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      sampled      <= 1'b0;
      sampled_late <= 1'b0;
    end else begin
      sampled      <= sampled_fall;
      sampled_late <= sampled;
    end

  // sampled changes on the edges between clk_dec edges, so it is steady
  // across each common edge
  assign phase = ~(sampled ^ sampled_late);

endmodule
