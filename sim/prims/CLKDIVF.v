// Behavioural model of the ECP5 CLKDIVF edge clock divider.
`timescale 1ns / 1ps
module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  input  CLKI;
  input  RST;
  input  ALIGNWD;
  output CDIVX;

  reg CDIVX;
  reg align_seen;
  reg slip;

  initial begin
    CDIVX      = 1'b0;
    align_seen = 1'b0;
    slip       = 1'b0;
    if (DIV != "2.0") begin
      $display("%m: CLKDIVF model supports only DIV \"2.0\"");
      $finish;
    end
  end

  // DIVIDER
  // CDIVX is low in reset and rises on the first CLKI rising edge after it,
  // so its rising edges coincide with every other CLKI rising edge.
  always @(posedge CLKI or posedge RST)
    if (RST)       CDIVX <= 1'b0;
    else if (slip) CDIVX <= CDIVX;
    else           CDIVX <= ~CDIVX;

  // WORD SLIP
  // A rising edge on ALIGNWD holds CDIVX for one extra CLKI cycle.
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      align_seen <= 1'b0;
      slip       <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      slip       <= ALIGNWD && !align_seen;
    end

endmodule
