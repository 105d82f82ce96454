// Reset that asserts with hold_n and releases on the second edge of clk.
module mgmt_reset_sync (
  input  logic clk,
  input  logic hold_n,
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge hold_n)
    if (!hold_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end

endmodule
