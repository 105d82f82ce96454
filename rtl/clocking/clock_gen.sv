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

  logic [1:0] pll_op;  // CLKOP, also the feedback, right in bit 0
  logic       right_os3;
  logic       left_ref;

  // PLLS
  // Both PLLs are pinned. The right one takes the reference on the URC_GPLL0
  // input pair, and its site is the one nextpnr picks for a PLL next to that
  // pin. The left one is fed from the fabric, where nextpnr would give it the
  // first free site, which may be on the right. Only the right PLL uses the
  // secondary outputs, so the left one keeps the primitive defaults for them
  // and leaves os, os2 and os3 unloaded. A CPHASE of DIV-1 is zero phase,
  // which lines up the clk_sym and clk_dec edges.
  /* verilator lint_off PINCONNECTEMPTY */
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar side = 0; side < 2; side++) begin : pll
    localparam bit RIGHT     = side == 0;
    localparam     SECONDARY = RIGHT ? "ENABLED" : "DISABLED";

    logic os;
    logic os2;
    logic os3;

    // The site names are cast to string because yosys otherwise writes the
    // attribute as a bit vector, which nextpnr rejects.
    (* BEL = RIGHT ? string'("X125/Y4/EHXPLL_UR") : string'("X1/Y4/EHXPLL_UL") *)
    EHXPLLL #(
      .CLKI_DIV      (2),
      .CLKFB_DIV     (5),
      .FEEDBK_PATH   ("CLKOP"),
      .CLKOP_ENABLE  ("ENABLED"),
      .CLKOP_DIV     (2),
      .CLKOP_CPHASE  (1),
      .CLKOP_FPHASE  (0),
      .CLKOS_ENABLE  (SECONDARY),
      .CLKOS_DIV     (RIGHT ? 5 : 8),
      .CLKOS_CPHASE  (RIGHT ? 4 : 0),
      .CLKOS_FPHASE  (0),
      .CLKOS2_ENABLE (SECONDARY),
      .CLKOS2_DIV    (RIGHT ? 10 : 8),
      .CLKOS2_CPHASE (RIGHT ? 9 : 0),
      .CLKOS2_FPHASE (0),
      .CLKOS3_ENABLE (SECONDARY),
      .CLKOS3_DIV    (RIGHT ? 5 : 8),
      .CLKOS3_CPHASE (RIGHT ? 4 : 0),
      .CLKOS3_FPHASE (0)
    ) unit (
      .CLKI         (RIGHT ? ref_clk : left_ref),
      .CLKFB        (pll_op[side]),
      .PHASESEL1    (1'b0),
      .PHASESEL0    (1'b0),
      .PHASEDIR     (1'b0),
      .PHASESTEP    (1'b0),
      .PHASELOADREG (1'b0),
      .STDBY        (1'b0),
      .PLLWAKESYNC  (1'b0),
      .RST          (1'b0),
      .ENCLKOP      (1'b1),
      .ENCLKOS      (RIGHT),
      .ENCLKOS2     (RIGHT),
      .ENCLKOS3     (RIGHT),
      .CLKOP        (pll_op[side]),
      .CLKOS        (os),
      .CLKOS2       (os2),
      .CLKOS3       (os3),
      .LOCK         (pll_lock[side]),
      .INTLOCK      (),
      .REFCLK       (),
      .CLKINTFB     ()
    );
  end
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_sym   = pll[0].os;
  assign clk_dec   = pll[0].os2;
  assign right_os3 = pll[0].os3;

  // LEFT REFERENCE
  // nextpnr promotes only clocks with five or more clock loads, so without
  // this buffer the PLL-to-PLL net would cross the die on general routing.
  DCCA left_ref_buffer (
    .CLKI (right_os3),
    .CE   (1'b1),
    .CLKO (left_ref)
  );

  // EDGE CLOCKS
  // One ECLKSYNCB per side drives the bank ECLK of its own bank and, over
  // the neighbour edge clock path, that of the other bank on the side.
  ECLKSYNCB eclksync_right (
    .ECLKI (pll_op[0]),
    .STOP  (eclk_stop[0]),
    .ECLKO (clk_edge_right)
  );

  ECLKSYNCB eclksync_left (
    .ECLKI (pll_op[1]),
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
