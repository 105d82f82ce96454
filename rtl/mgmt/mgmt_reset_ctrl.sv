// Holds and releases the reset of every domain and restarts the fabric clocks.
module mgmt_reset_ctrl #(
  parameter int LOCK_HOLD = 32768,  // clk_mgmt cycles of clean reference and lock
  parameter int STEP      = 8       // clk_mgmt cycles per gearing restart step
) (
  input  logic       clk_mgmt,
  input  logic       board_rst_n,
  input  logic       clk_link_left,
  input  logic       clk_link_right,
  input  logic       clk_sym,
  input  logic       clk_dec,
  input  logic       ref_ok,
  input  logic [1:0] lock_ok,
  input  logic [3:0] host_hold,       // DOMAIN_RST[3:0]
  input  logic       soft_reset,      // pulse
  input  logic       dec_quiet,       // no counter writes allowed
  output logic [1:0] eclk_stop,
  output logic [1:0] clkdiv_rst,
  output logic [1:0] rst_link_n,      // right in bit 0
  output logic       rst_sym_n,
  output logic       rst_board_sym_n,
  output logic       rst_dec_n,
  output logic       rst_board_dec_n,
  output logic       rst_mgmt_n,
  output logic       rst_board_mgmt_n,
  output logic [1:0] link_in_reset,   // right in bit 0
  output logic       sym_in_reset,
  output logic       dec_in_reset
);

  localparam int HOLD_BITS = $clog2(LOCK_HOLD + 1);
  localparam int STEP_BITS = $clog2(STEP + 1);

  // BOARD AND SOFT RESET
  logic [2:0] soft_count;
  logic       soft_active;

  reset_sync u_board_mgmt (
    .clk       (clk_mgmt),
    .rst_in_n  (board_rst_n),
    .rst_out_n (rst_board_mgmt_n)
  );

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      soft_count  <= '0;
      soft_active <= 1'b0;
    end else begin
      if (soft_reset)           soft_count <= 3'd4;
      else if (soft_count != 0) soft_count <= soft_count - 1'b1;
      soft_active <= soft_reset || soft_count != 0;
    end

  reset_sync u_mgmt (
    .clk       (clk_mgmt),
    .rst_in_n  (rst_board_mgmt_n && !soft_active),
    .rst_out_n (rst_mgmt_n)
  );

  // RESTART SEQUENCE
  typedef enum logic [2:0] {
    HOLD,      // edge clocks stopped, dividers in reset, every domain held
    DIVIDER,   // divider reset pulse with the PLL running
    RELEASE,   // divider out of reset, edge clocks still stopped
    EDGE,      // edge clocks running, link domains still held
    LINK,      // link domains released, waiting for both to leave reset
    RUN
  } restart_state_t;

  restart_state_t        state;
  logic [HOLD_BITS-1:0]  clean_count;
  logic [STEP_BITS-1:0]  step_count;
  logic                  fault;
  logic                  links_out;
  logic                  stop_next;
  logic                  divider_next;

  assign fault     = !ref_ok || !(&lock_ok);
  assign links_out = (!link_in_reset[0] || host_hold[1]) && (!link_in_reset[1] || host_hold[0]);

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      state       <= HOLD;
      clean_count <= '0;
      step_count  <= '0;
    end else if (fault) begin
      state       <= HOLD;
      clean_count <= '0;
      step_count  <= '0;
    end else begin
      case (state)
        HOLD:
          if (clean_count == HOLD_BITS'(LOCK_HOLD - 1)) begin
            state      <= DIVIDER;
            step_count <= '0;
          end else begin
            clean_count <= clean_count + 1'b1;
          end
        DIVIDER, RELEASE, EDGE:
          if (step_count == STEP_BITS'(STEP - 1)) begin
            step_count <= '0;
            case (state)
              DIVIDER: state <= RELEASE;
              RELEASE: state <= EDGE;
              default: state <= LINK;
            endcase
          end else begin
            step_count <= step_count + 1'b1;
          end
        LINK:
          if (links_out) state <= RUN;
        default: ;
      endcase
    end

  assign stop_next    = fault || state == HOLD || state == DIVIDER || state == RELEASE;
  assign divider_next = fault || state == HOLD || state == DIVIDER;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      eclk_stop  <= 2'b11;
      clkdiv_rst <= 2'b11;
    end else begin
      eclk_stop  <= {2{stop_next}};
      clkdiv_rst <= {2{divider_next}};
    end

  // DOMAIN HOLDS
  // A hold is kept until clk_mgmt has seen its domain in reset, so every
  // reset, however short, is visible to the register handshakes.
  logic       fabric_wanted;
  logic       link_wanted;
  logic [1:0] hold_link;
  logic       hold_sym;
  logic       hold_dec;

  assign link_wanted   = fault || state == HOLD || state == DIVIDER || state == RELEASE
                      || state == EDGE;
  assign fabric_wanted = fault || state != RUN;

  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)
    if (!rst_board_mgmt_n) begin
      hold_link <= 2'b11;
      hold_sym  <= 1'b1;
      hold_dec  <= 1'b1;
    end else begin
      hold_link[0] <= link_wanted || host_hold[1] || (hold_link[0] && !link_in_reset[0]);
      hold_link[1] <= link_wanted || host_hold[0] || (hold_link[1] && !link_in_reset[1]);
      hold_sym     <= fabric_wanted || host_hold[2] || (hold_sym && !sym_in_reset);
      hold_dec     <= fabric_wanted || host_hold[3] || (hold_dec && !(dec_in_reset && dec_quiet));
    end

  // DOMAIN RESET SYNCHRONIZERS
  reset_sync u_link_right (
    .clk       (clk_link_right),
    .rst_in_n  (!hold_link[0]),
    .rst_out_n (rst_link_n[0])
  );

  reset_sync u_link_left (
    .clk       (clk_link_left),
    .rst_in_n  (!hold_link[1]),
    .rst_out_n (rst_link_n[1])
  );

  reset_sync u_sym (
    .clk       (clk_sym),
    .rst_in_n  (!hold_sym),
    .rst_out_n (rst_sym_n)
  );

  reset_sync u_dec (
    .clk       (clk_dec),
    .rst_in_n  (!hold_dec),
    .rst_out_n (rst_dec_n)
  );

  reset_sync u_board_sym (
    .clk       (clk_sym),
    .rst_in_n  (board_rst_n),
    .rst_out_n (rst_board_sym_n)
  );

  reset_sync u_board_dec (
    .clk       (clk_dec),
    .rst_in_n  (board_rst_n),
    .rst_out_n (rst_board_dec_n)
  );

  // RESET STATE SEEN FROM CLK_MGMT
  mgmt_sync #(.WIDTH(4), .RESET_VALUE(4'hF)) u_in_reset (
    .clk   (clk_mgmt),
    .rst_n (rst_board_mgmt_n),
    .in    ({!rst_dec_n, !rst_sym_n, !rst_link_n[1], !rst_link_n[0]}),
    .out   ({dec_in_reset, sym_in_reset, link_in_reset[1], link_in_reset[0]})
  );

endmodule
