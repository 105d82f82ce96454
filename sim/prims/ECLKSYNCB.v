// Behavioural model of the ECP5 ECLKSYNCB edge clock stop.
`timescale 1ns / 1ps
module ECLKSYNCB (ECLKI, STOP, ECLKO);
  input  ECLKI;
  input  STOP;
  output ECLKO;

  reg stop_meta;
  reg stopped;

  initial begin
    stop_meta = 1'b0;
    stopped   = 1'b0;
  end

  // STOP is taken through two flops on the falling edge, so the output only
  // starts or stops while the clock is low and never makes a runt pulse.
  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stopped   <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
