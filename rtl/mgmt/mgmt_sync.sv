// Two-flop synchronizer for levels that cross into clk.
module mgmt_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule
