// Link receiver from the two input pairs at the pads to cell words at clk_sym.
module link_rx #(
  parameter int TRAIN_SYMBOLS = 1024,   // lane symbols counted per tap
  parameter int TAP_STEP      = 1
) (
  input  logic        clk_edge,
  input  logic        clk_link,
  input  logic        clk_sym,
  input  logic        rst_link_n,
  input  logic        rst_sym_n,
  input  logic        rst_board_sym_n,     // board reset, synchronized to clk_sym
  input  logic [1:0]  rx_pad,              // lane 0 in bit 0, straight from the pads
  input  logic        frame_loss_toggle,   // clk_dec, from fec_dec
  output logic        word_valid,          // clk_sym, at most every other cycle
  output logic [15:0] word_data,           // lane 1 byte in 15:8
  output logic [1:0]  word_k,
  output logic [1:0]  word_viol,           // violation or disparity error
  output logic [5:0]  word_index,          // 0 is the comma word
  output logic        framed,              // clk_sym
  output logic        loss,                // clk_sym pulse, framed dropped
  output logic [15:0] status,              // clk_sym
  input  logic [31:0] lane_config,         // clk_sym, the link's slice of the mode snapshot
  input  logic        lane_config_valid,
  input  logic        rx_test,             // from the core, receive test mode in force
  input  logic [1:0]  insert_echo,         // from the link's transmitter
  output logic [9:0]  loop_bits,           // to the link's transmitter, lane 0 in 4:0
  output logic        loop_valid,
  input  logic        query_take,          // pulse, the diagnostic word is asked for
  input  logic [3:0]  query_select,        // {lane, word}
  output logic [31:0] query_data           // two cycles after query_take
);

  // LINK RESETS
  // The last two stages of the link reset sit in each link, so the reset
  // reaches the IOLOGIC and the ring from a flop placed beside them. The
  // tap controller is cleared by the board reset alone, because the DELAYF
  // lines keep their taps through every other reset, and it takes the link
  // reset only as the mark for a reload.
  logic link_rst_n;
  logic board_link_rst_n;

  reset_sync link_reset (.clk(clk_link), .rst_in_n(rst_link_n), .rst_out_n(link_rst_n));

  reset_sync board_link_reset (.clk(clk_link), .rst_in_n(rst_board_sym_n), .rst_out_n(board_link_rst_n));

  logic [1:0] delay_loadn;
  logic [1:0] delay_move;
  logic [1:0] delay_direction;
  logic [1:0] delayed;
  logic [7:0] iddr_data;

  // PAIR INPUTS
  // CFLAG is left open because the tap controller counts the taps itself.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < 2; lane++) begin : pairs
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (rx_pad[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed[lane]),
      .CFLAG     ()
    );

    IDDRX2F gearing (
      .D       (delayed[lane]),
      .SCLK    (clk_link),
      .ECLK    (clk_edge),
      .RST     (!link_rst_n),
      .ALIGNWD (1'b0),
      .Q0      (iddr_data[4 * lane]),
      .Q1      (iddr_data[4 * lane + 1]),
      .Q2      (iddr_data[4 * lane + 2]),
      .Q3      (iddr_data[4 * lane + 3])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // LOGIC
  rx_link_logic #(
    .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
    .TAP_STEP      (TAP_STEP)
  ) logic_rx (
    .clk_link          (clk_link),
    .clk_sym           (clk_sym),
    .rst_link_n        (link_rst_n),
    .rst_sym_n         (rst_sym_n),
    .rst_board_link_n  (board_link_rst_n),
    .rst_board_sym_n   (rst_board_sym_n),
    .iddr_data         (iddr_data),
    .delay_loadn       (delay_loadn),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .frame_loss_toggle (frame_loss_toggle),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_k            (word_k),
    .word_viol         (word_viol),
    .word_index        (word_index),
    .framed            (framed),
    .loss              (loss),
    .status            (status),
    .lane_config       (lane_config),
    .lane_config_valid (lane_config_valid),
    .rx_test           (rx_test),
    .insert_echo       (insert_echo),
    .loop_bits         (loop_bits),
    .loop_valid        (loop_valid),
    .query_take        (query_take),
    .query_select      (query_select),
    .query_data        (query_data)
  );

endmodule
