// Declares the reference lost when its divided clock stops changing.
module mgmt_ref_monitor (
  input  logic       ref_clk,
  input  logic       board_rst_n,
  input  logic       clk_mgmt,
  input  logic       rst_board_mgmt_n,
  input  logic [1:0] pll_lock,
  output logic       ref_ok,
  output logic [1:0] lock_ok
);

  // REFERENCE DIVIDER
  // Bit 3 toggles every 80 ns, two clk_mgmt periods, so even samples taken
  // on its edges can never repeat one value for 8 cycles while it runs.
  logic [3:0] divider;

  always_ff @(posedge ref_clk or negedge board_rst_n)
    if (!board_rst_n) divider <= '0;
    else              divider <= divider + 1'b1;

  // SAMPLING IN CLK_MGMT
  logic divided;
  logic divided_last;
  logic [2:0] quiet;

  mgmt_sync u_sync_divider (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    (divider[3]),
    .out   (divided)
  );

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      divided_last <= 1'b0;
      quiet        <= '0;
      ref_ok       <= 1'b0;
    end else begin
      divided_last <= divided;
      if (divided != divided_last) begin
        quiet  <= '0;
        ref_ok <= 1'b1;
      end else if (quiet == 3'd7) begin
        ref_ok <= 1'b0;
      end else begin
        quiet  <= quiet + 1'b1;
      end
    end

  // PLL LOCK
  mgmt_sync #(.WIDTH(2)) u_sync_lock (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    (pll_lock),
    .out   (lock_ok)
  );

endmodule
