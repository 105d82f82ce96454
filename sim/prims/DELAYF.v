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
  reg       line;   // input delayed by the tap

  initial tap = LOAD_TAP;

  // SPURIOUS MOVE
  // A testbench may pulse runt to step the line once with no MOVE pulse, as
  // a runt clk_link edge at the tap controller would, so that the line and
  // the controller's count disagree. While runt_held is set the line steps
  // in the direction of runt_down, because runt is already low at the edge.
  reg  runt = 1'b0;
  reg  runt_held = 1'b0;
  reg  runt_down = 1'b0;
  wire step_edge = MOVE | runt;
  wire step_down = runt_held ? runt_down : DIRECTION;

  // TAP CONTROL
  // LOADN low returns to the load tap. A MOVE pulse steps on its falling
  // edge, up with DIRECTION low and down with DIRECTION high, and stops at
  // either end.
  always @(negedge step_edge or negedge LOADN)
    if (!LOADN)
      tap <= LOAD_TAP;
    else if (!step_down && tap != 7'd127)
      tap <= tap + 7'd1;
    else if (step_down && tap != 7'd0)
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
      #(latency) line <= value;
    join_none
  endtask

  always @(A)
    pass_edge(A, tap * TAP_PS / 1000.0);
`else
  always @(A)
    line <= #(tap * TAP_PS / 1000.0) A;
`endif
  /* verilator lint_on ZERODLY */

  // EYE MODEL
  // A testbench may give one line an eye of its own. Outside taps eye_first
  // to eye_last the line inverts one bit in every eye_period_ns. The inverted
  // stretch is one whole unit interval of the delayed stream, placed on the
  // input's bit grid (eye_origin_ns) moved by the tap delay, so exactly one
  // sample falls into it whatever the sampling phase. The input must then be
  // free of jitter.
  reg       eye_on = 1'b0;
  reg [6:0] eye_first = 7'd0;
  reg [6:0] eye_last = 7'd127;
  real      eye_origin_ns = 0.0;
  real      eye_period_ns = 256.0;
  real      eye_unit_ns = 2.0;
  reg       eye_flip = 1'b0;

  // The line polls eye_on, which only a testbench sets.
  initial begin : eye
    real start;
    forever
      if (!eye_on) begin
        #(eye_period_ns);
      end else begin
        start = eye_origin_ns + tap * TAP_PS / 1000.0;
        start = start + eye_period_ns * $ceil(($realtime - start) / eye_period_ns);
        #(start - $realtime);
        if (tap < eye_first || tap > eye_last) eye_flip = 1'b1;
        #(eye_unit_ns) eye_flip = 1'b0;
      end
  end

  assign Z = line ^ eye_flip;

endmodule
