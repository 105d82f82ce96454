// Reference PLLs, edge clocks and link clock dividers for both sides.
module clock_gen (
  input  logic       ref_clk,
  input  logic [1:0] eclk_stop,        // ECLKSYNCB STOP, right in bit 0
  input  logic [1:0] clkdiv_rst,       // CLKDIVF RST, right in bit 0
  output logic       clk_edge_left,
  output logic       clk_edge_right,
  output logic       clk_link_left,
  output logic       clk_link_right,
  output logic       clk_sym,
  output logic       clk_dec,
  output logic [1:0] pll_lock          // right in bit 0
);

  logic right_op;
  logic right_os3;
  logic left_ref;
  logic left_op;

  // Unused PLL outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // RIGHT PLL
  // The reference enters on the URC_GPLL0 input pair, and nextpnr places this
  // PLL at the corner nearest its input pin, so it needs no location. A CPHASE
  // of DIV-1 is zero phase, which lines up the clk_sym and clk_dec edges.
  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (5),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (9),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (5),
    .CLKOS3_CPHASE (4),
    .CLKOS3_FPHASE (0)
  ) pll_right (
    .CLKI         (ref_clk),
    .CLKFB        (right_op),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (right_op),
    .CLKOS        (clk_sym),
    .CLKOS2       (clk_dec),
    .CLKOS3       (right_os3),
    .LOCK         (pll_lock[0]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // LEFT REFERENCE
  // nextpnr promotes only clocks with five or more clock loads, so without
  // this buffer the PLL-to-PLL net would cross the die on general routing.
  DCCA left_ref_buffer (
    .CLKI (right_os3),
    .CE   (1'b1),
    .CLKO (left_ref)
  );

  // LEFT PLL
  // nextpnr gives a PLL fed from the fabric the first free corner, which may
  // be on the right, so the left one is pinned to the upper-left corner.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0)
  ) pll_left (
    .CLKI         (left_ref),
    .CLKFB        (left_op),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (left_op),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock[1]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // EDGE CLOCKS
  // One ECLKSYNCB per side drives the bank ECLK of its own bank and, over
  // the neighbour edge clock path, that of the other bank on the side.
  ECLKSYNCB eclksync_right (
    .ECLKI (right_op),
    .STOP  (eclk_stop[0]),
    .ECLKO (clk_edge_right)
  );

  ECLKSYNCB eclksync_left (
    .ECLKI (left_op),
    .STOP  (eclk_stop[1]),
    .ECLKO (clk_edge_left)
  );

  // LINK CLOCKS
  CLKDIVF #(
    .DIV ("2.0")
  ) clkdiv_right (
    .CLKI    (clk_edge_right),
    .RST     (clkdiv_rst[0]),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_right)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) clkdiv_left (
    .CLKI    (clk_edge_left),
    .RST     (clkdiv_rst[1]),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_left)
  );

endmodule
