// Behavioural model of the ECP5 ODDRX2F 4:1 output gearing.
`timescale 1ns / 1ps
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
  parameter GSR = "ENABLED";

  input  SCLK;
  input  ECLK;
  input  RST;
  input  D3;
  input  D2;
  input  D1;
  input  D0;
  output Q;

  reg [3:0] hold;
  reg [3:0] word;
  reg       first_half;
  reg       Q;

  // SCLK INPUT REGISTER
  always @(posedge SCLK or posedge RST)
    if (RST) hold <= 4'b0000;
    else     hold <= {D3, D2, D1, D0};

  // SERIALIZER
  // SCLK is sampled on the ECLK falling edges, half an ECLK cycle away from
  // both clocks' rising edges. It is high at the falling edge that follows the
  // SCLK rising edge, where the held word moves to the serializer. D0 leaves
  // on the next ECLK rising edge, 4 ns after the SCLK edge that took it.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      word       <= 4'b0000;
      first_half <= 1'b0;
      Q          <= 1'b0;
    end else if (ECLK) begin
      Q <= first_half ? word[0] : word[2];
    end else if (SCLK) begin
      Q          <= word[3];
      word       <= hold;
      first_half <= 1'b1;
    end else begin
      Q          <= word[1];
      first_half <= 1'b0;
    end

endmodule
