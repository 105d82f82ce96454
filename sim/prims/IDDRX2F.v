// Behavioural model of the ECP5 IDDRX2F 1:4 input gearing.
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
  parameter GSR = "ENABLED";

  input  D;
  input  SCLK;
  input  ECLK;
  input  RST;
  input  ALIGNWD;   // word slip, not modelled
  output Q3;
  output Q2;
  output Q1;
  output Q0;

  reg       rise_bit;
  reg [1:0] first_pair;
  reg [3:0] word;
  reg [3:0] q;

  // EDGE SAMPLING
  always @(posedge ECLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  // The word is closed on the ECLK falling edge in the second half of the
  // SCLK cycle. SCLK is steady there, so the model does not depend on how
  // closely the caller aligns SCLK with ECLK.
  always @(negedge ECLK or posedge RST)
    if (RST) begin
      first_pair <= 2'b00;
      word       <= 4'b0000;
    end else if (SCLK) begin
      first_pair <= {D, rise_bit};
    end else begin
      word <= {D, rise_bit, first_pair};
    end

  // SCLK OUTPUT REGISTER
  always @(posedge SCLK or posedge RST)
    if (RST) q <= 4'b0000;
    else     q <= word;

  assign Q0 = q[0];
  assign Q1 = q[1];
  assign Q2 = q[2];
  assign Q3 = q[3];

endmodule
