// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Both stages power up in reset, as the device's global set/reset leaves
  // them after configuration. A reset that is already low at time zero then
  // holds the outputs without waiting for a first clock edge.
  logic stage;

  initial {rst_out_n, stage} = 2'b00;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) {rst_out_n, stage} <= 2'b00;
    else           {rst_out_n, stage} <= {stage, 1'b1};

endmodule
