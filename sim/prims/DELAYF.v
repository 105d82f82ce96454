// Behavioural model of the ECP5 DELAYF input delay line.
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
  parameter DEL_MODE  = "USER_DEFINED";   // only USER_DEFINED is modelled
  parameter DEL_VALUE = 0;
  // 25 ps per tap is a model value. The silicon tap must be at least 15.6 ps
  // at the fast corner for 128 taps to span one 2 ns unit interval.
  parameter TAP_PS    = 25;

  input  A;
  input  LOADN;
  input  MOVE;
  input  DIRECTION;
  output Z;
  output CFLAG;

  localparam [6:0] LOAD_TAP = DEL_VALUE;

  reg [6:0] tap;
  reg       Z;

  initial tap = LOAD_TAP;

  // TAP CONTROL
  // LOADN low returns to the load tap. A MOVE pulse steps on its falling
  // edge, up with DIRECTION low and down with DIRECTION high, and stops at
  // either end.
  always @(negedge MOVE or negedge LOADN)
    if (!LOADN)
      tap <= LOAD_TAP;
    else if (!DIRECTION && tap != 7'd127)
      tap <= tap + 7'd1;
    else if (DIRECTION && tap != 7'd0)
      tap <= tap - 7'd1;

  assign CFLAG = (tap == 7'd127 && !DIRECTION) || (tap == 7'd0 && DIRECTION);

  // TRANSPORT DELAY
  // tap 0 is a true zero delay
  // Under Verilator an intra-assignment delay holds the always block and
  // the input edges that arrive meanwhile are lost, so from about 56 taps
  // (1.4 ns against 2 ns bits with jitter) the line dropped bits. There
  // every edge is scheduled by its own process. Icarus gets that form wrong
  // and keeps the plain one.
  /* verilator lint_off ZERODLY */
`ifdef VERILATOR
  task automatic pass_edge(input value, input real latency);
    fork
      #(latency) Z <= value;
    join_none
  endtask

  always @(A)
    pass_edge(A, tap * TAP_PS / 1000.0);
`else
  always @(A)
    Z <= #(tap * TAP_PS / 1000.0) A;
`endif
  /* verilator lint_on ZERODLY */

endmodule
