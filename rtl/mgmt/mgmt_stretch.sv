// Widens single-cycle event pulses into a level that a slower clock samples.
module mgmt_stretch #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic level
);

  localparam int COUNT_BITS = $clog2(CYCLES + 1);

  logic [COUNT_BITS-1:0] remaining;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remaining <= '0;
      level     <= 1'b0;
    end else begin
      if (pulse)               remaining <= COUNT_BITS'(CYCLES);
      else if (remaining != 0) remaining <= remaining - 1'b1;
      level <= pulse || remaining != 0;
    end

endmodule
