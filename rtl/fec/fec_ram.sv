// Simple dual-port block RAM with a registered read.
module fec_ram #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [DATA_BITS-1:0] read_data
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_addr] <= write_data;
    read_data <= memory[read_addr];
  end

endmodule
