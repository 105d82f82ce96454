// Reference PLL, edge clocks and link clock dividers of both sides, as in the chip.
module tx_clocks (
  input  logic [1:0] eclk_stop,
  input  logic [1:0] clkdiv_rst,
  output logic       clk_sym,
  output logic       clk_dec,
  output logic [1:0] lock,
  output logic [1:0] clk_edge,          // 0 right, 1 left
  output logic [1:0] clk_link
);

  // The right side runs from the reference PLL. The left PLL takes CLKOS3
  // through left_delay, which gives the left clk_link an arbitrary phase to
  // clk_sym.
  realtime left_delay = 3.3;

  initial void'($value$plusargs("left_delay=%f", left_delay));

  logic ref_clk = 1'b0;
  always #5 ref_clk = ~ref_clk;

  logic right_op, right_os3, left_ref, left_op;

  EHXPLLL #(
    .CLKI_DIV (2), .CLKFB_DIV (5), .FEEDBK_PATH ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (2), .CLKOP_CPHASE (1),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (5), .CLKOS_CPHASE (4),
    .CLKOS2_ENABLE ("ENABLED"), .CLKOS2_DIV (10), .CLKOS2_CPHASE (9),
    .CLKOS3_ENABLE ("ENABLED"), .CLKOS3_DIV (5), .CLKOS3_CPHASE (4),
    .SIM_LOCK_NS (500.0)
  ) pll_right (
    .CLKI (ref_clk), .CLKFB (right_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b1), .ENCLKOS (1'b1),
    .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b1), .CLKOP (right_op), .CLKOS (clk_sym),
    .CLKOS2 (clk_dec), .CLKOS3 (right_os3), .LOCK (lock[0]), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  always @(right_os3) left_ref <= #(left_delay) right_os3;

  EHXPLLL #(
    .CLKI_DIV (2), .CLKFB_DIV (5), .FEEDBK_PATH ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (2), .CLKOP_CPHASE (1),
    .SIM_LOCK_NS (500.0)
  ) pll_left (
    .CLKI (left_ref), .CLKFB (left_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b1), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (left_op), .CLKOS (), .CLKOS2 (),
    .CLKOS3 (), .LOCK (lock[1]), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  ECLKSYNCB eclksync_right (.ECLKI (right_op), .STOP (eclk_stop[0]), .ECLKO (clk_edge[0]));
  ECLKSYNCB eclksync_left  (.ECLKI (left_op),  .STOP (eclk_stop[1]), .ECLKO (clk_edge[1]));

  CLKDIVF #(.DIV ("2.0")) clkdiv_right (.CLKI (clk_edge[0]), .RST (clkdiv_rst[0]), .ALIGNWD (1'b0), .CDIVX (clk_link[0]));
  CLKDIVF #(.DIV ("2.0")) clkdiv_left  (.CLKI (clk_edge[1]), .RST (clkdiv_rst[1]), .ALIGNWD (1'b0), .CDIVX (clk_link[1]));

endmodule
