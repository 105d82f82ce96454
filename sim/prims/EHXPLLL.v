// Behavioural model of the ECP5 EHXPLLL, with lock, loss and holdover.
`timescale 1ns / 1ps
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
                CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  // Tick counts are 64 bits wide and meet integer phases and string
  // parameters, so width warnings are waived for this model. The outputs
  // are driven with blocking assignments, as a testbench clock would be.
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WIDTHTRUNC */
  /* verilator lint_off BLKSEQ */

  // Model settings, not in the silicon primitive.
  parameter real SIM_LOCK_NS       = 1000.0;  // steady input needed for LOCK
  parameter      SIM_UNLOCK_CYCLES = 4;       // missing input cycles that drop LOCK
  parameter real SIM_HOLDOVER_NS   = 2000.0;  // outputs run on after the input stops
  parameter real SIM_SLEW_TICKS    = 1.0;     // phase pull per reference, in VCO/8 steps

  input  CLKI;
  input  CLKFB;
  input  PHASESEL1;
  input  PHASESEL0;
  input  PHASEDIR;
  input  PHASESTEP;
  input  PHASELOADREG;
  input  STDBY;
  input  PLLWAKESYNC;
  input  RST;
  input  ENCLKOP;
  input  ENCLKOS;
  input  ENCLKOS2;
  input  ENCLKOS3;
  output CLKOP;
  output CLKOS;
  output CLKOS2;
  output CLKOS3;
  output LOCK;
  output INTLOCK;
  output REFCLK;
  output CLKINTFB;

  reg CLKOP;
  reg CLKOS;
  reg CLKOS2;
  reg CLKOS3;
  reg LOCK;

  // DIVIDERS AND PHASES
  // Time is counted in ticks of one eighth of a VCO cycle. Every output edge
  // falls on a tick, and the feedback output's rising edges are placed on the
  // CLKI rising edges. Phase is therefore relative to the feedback output:
  // (CPHASE * 8 + FPHASE) ticks, less the same figure of the feedback output.
  // Dynamic phase shift, trims and standby are not modelled.
  localparam FB_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                      CLKOP_DIV;
  localparam FB_PHASE = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE  + CLKOS_FPHASE  :
                        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                        8 * CLKOP_CPHASE + CLKOP_FPHASE;

  // one reference span is CLKI_DIV input cycles
  localparam TICKS_PER_SPAN = 8 * CLKFB_DIV * FB_DIV;

  localparam OP_HALF  = 4 * CLKOP_DIV;
  localparam OS_HALF  = 4 * CLKOS_DIV;
  localparam OS2_HALF = 4 * CLKOS2_DIV;
  localparam OS3_HALF = 4 * CLKOS3_DIV;

  function integer wrap(input integer value, input integer modulus);
    begin
      wrap = value % modulus;
      if (wrap < 0) wrap = wrap + modulus;
    end
  endfunction

  localparam OP_PHASE  = 8 * CLKOP_CPHASE  + CLKOP_FPHASE  - FB_PHASE;
  localparam OS_PHASE  = 8 * CLKOS_CPHASE  + CLKOS_FPHASE  - FB_PHASE;
  localparam OS2_PHASE = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE - FB_PHASE;
  localparam OS3_PHASE = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE - FB_PHASE;

  wire op_on  = CLKOP_ENABLE  == "ENABLED";
  wire os_on  = CLKOS_ENABLE  == "ENABLED";
  wire os2_on = CLKOS2_ENABLE == "ENABLED";
  wire os3_on = CLKOS3_ENABLE == "ENABLED";

  // level of an output at a tick
  function level(input integer tick_mod, input integer phase, input integer half);
    begin
      level = wrap(tick_mod - phase, 2 * half) < half;
    end
  endfunction

  // INPUT MEASUREMENT
  realtime last_edge;
  realtime period;
  integer  steady;                // consecutive input cycles of the same period
  integer  edge_count;
  reg      running;               // outputs oscillating
  realtime anchor_time;           // time of tick anchor_tick
  reg [63:0] anchor_tick;
  realtime tick_time;             // length of one tick
  realtime lock_start;
  reg      phase_good;

  initial begin
    CLKOP       = 1'b0;
    CLKOS       = 1'b0;
    CLKOS2      = 1'b0;
    CLKOS3      = 1'b0;
    LOCK        = 1'b0;
    running     = 1'b0;
    last_edge   = -1.0;
    period      = 0.0;
    steady      = 0;
    edge_count  = 0;
    anchor_time = 0.0;
    anchor_tick = 64'd0;
    tick_time   = 1.0;
    lock_start  = 0.0;
    phase_good  = 1'b0;
  end

  // REFERENCE EDGES
  // Every CLKI_DIV-th input edge is a reference. A stopped PLL starts on it
  // with its outputs in phase. A running one pulls its phase towards it by at
  // most SIM_SLEW_TICKS per reference, so a returning input never makes a
  // runt pulse.
  always @(posedge CLKI) begin : reference
    realtime measured;
    realtime projected;
    realtime error;
    realtime step;
    reg [63:0] span_tick;
    if (!RST && !STDBY) begin
      measured = $realtime - last_edge;
      if (last_edge >= 0.0 && period > 0.0 && measured > 0.99 * period && measured < 1.01 * period)
        steady = steady + 1;
      else
        steady = 0;
      period     = measured;
      last_edge  = $realtime;
      edge_count = (edge_count + 1) % CLKI_DIV;
      if (steady >= 2 && edge_count == 0) begin
        tick_time = period * CLKI_DIV / TICKS_PER_SPAN;
        if (!running) begin
          anchor_tick = 64'd0;
          anchor_time = $realtime;
          running     = 1'b1;
          phase_good  = 1'b1;
          lock_start  = $realtime;
          CLKOP       = op_on  && level(0, OP_PHASE,  OP_HALF);
          CLKOS       = os_on  && level(0, OS_PHASE,  OS_HALF);
          CLKOS2      = os2_on && level(0, OS2_PHASE, OS2_HALF);
          CLKOS3      = os3_on && level(0, OS3_PHASE, OS3_HALF);
        end else begin
          projected = ($realtime - anchor_time) / tick_time;
          span_tick = anchor_tick + TICKS_PER_SPAN * $rtoi(projected / TICKS_PER_SPAN + 0.5);
          error     = $realtime - (anchor_time + (span_tick - anchor_tick) * tick_time);
          step      = error;
          if (step >  SIM_SLEW_TICKS * tick_time) step =  SIM_SLEW_TICKS * tick_time;
          if (step < -SIM_SLEW_TICKS * tick_time) step = -SIM_SLEW_TICKS * tick_time;
          anchor_time = anchor_time + (span_tick - anchor_tick) * tick_time + step;
          anchor_tick = span_tick;
          if (error > 0.001 || error < -0.001) begin
            phase_good = 1'b0;
          end else if (!phase_good) begin
            phase_good = 1'b1;
            lock_start = $realtime;
          end
        end
        if (phase_good && $realtime - lock_start >= SIM_LOCK_NS) LOCK = 1'b1;
      end
    end
  end

  // OUTPUT GENERATOR
  // Runs from tick to tick where some output changes. The input watchdog is
  // checked at each step: LOCK drops after SIM_UNLOCK_CYCLES missing input
  // cycles, and the outputs stop, low, SIM_HOLDOVER_NS after the last edge.
  reg [63:0] tick;
  reg [63:0] next_tick;

  function [63:0] next_edge(input [63:0] after, input integer phase, input integer half);
    begin
      next_edge = after + 64'd1 + wrap(phase - wrap((after + 64'd1) % (2 * half), 2 * half), half);
    end
  endfunction

  always begin : generator
    realtime          wait_time;
    reg signed [63:0] ahead;
    if (!running) begin
      tick = 64'd0;
      @(posedge running);
    end else begin
      next_tick = 64'hFFFF_FFFF_FFFF_FFFF;
      if (op_on  && next_edge(tick, OP_PHASE,  OP_HALF)  < next_tick) next_tick = next_edge(tick, OP_PHASE,  OP_HALF);
      if (os_on  && next_edge(tick, OS_PHASE,  OS_HALF)  < next_tick) next_tick = next_edge(tick, OS_PHASE,  OS_HALF);
      if (os2_on && next_edge(tick, OS2_PHASE, OS2_HALF) < next_tick) next_tick = next_edge(tick, OS2_PHASE, OS2_HALF);
      if (os3_on && next_edge(tick, OS3_PHASE, OS3_HALF) < next_tick) next_tick = next_edge(tick, OS3_PHASE, OS3_HALF);
      ahead     = next_tick - anchor_tick;
      wait_time = anchor_time + ahead * tick_time - $realtime;
      if (wait_time > 0.0) #(wait_time);
      if (running) begin
        tick = next_tick;
        if ($realtime - last_edge > SIM_UNLOCK_CYCLES * period) begin
          LOCK       = 1'b0;
          steady     = 0;
          phase_good = 1'b0;
        end
        if ($realtime - last_edge > SIM_HOLDOVER_NS) begin
          running = 1'b0;
          CLKOP   = 1'b0;
          CLKOS   = 1'b0;
          CLKOS2  = 1'b0;
          CLKOS3  = 1'b0;
        end else begin
          CLKOP  = op_on  && level(tick % (2 * OP_HALF),  OP_PHASE,  OP_HALF);
          CLKOS  = os_on  && level(tick % (2 * OS_HALF),  OS_PHASE,  OS_HALF);
          CLKOS2 = os2_on && level(tick % (2 * OS2_HALF), OS2_PHASE, OS2_HALF);
          CLKOS3 = os3_on && level(tick % (2 * OS3_HALF), OS3_PHASE, OS3_HALF);
        end
      end
    end
  end

  // RESET
  always @(posedge RST or posedge STDBY) begin
    running = 1'b0;
    LOCK    = 1'b0;
    steady  = 0;
    CLKOP   = 1'b0;
    CLKOS   = 1'b0;
    CLKOS2  = 1'b0;
    CLKOS3  = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS  :
                    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3 :
                    CLKOP;

endmodule
