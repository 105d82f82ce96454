// Running-disparity check of one decoded 8b/10b code group.
module rx_disparity (
  input  logic rd_in,             // 1 for positive running disparity
  input  logic valid_neg,         // from rx_decode_8b10b
  input  logic valid_pos,
  input  logic heavy,
  input  logic light,
  output logic code_error,        // not in the code table
  output logic disparity_error,   // in the table, not at rd_in
  output logic rd_out
);

  assign code_error      = !(valid_neg || valid_pos);
  assign disparity_error = !code_error && !(rd_in ? valid_pos : valid_neg);

  // After a disparity error the disparity is taken from the received group.
  // After a violation it follows the group's ones count and is kept when the
  // group is balanced.
  always_comb
    if (heavy)                rd_out = 1'b1;
    else if (light)           rd_out = 1'b0;
    else if (disparity_error) rd_out = valid_pos;
    else                      rd_out = rd_in;

endmodule
