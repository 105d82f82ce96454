// Receiver logic of one link between the IDDRX2F outputs and the word output.
module rx_link_logic #(
  parameter int TRAIN_SYMBOLS = 1024,
  parameter int TAP_STEP      = 1
) (
  input  logic        clk_link,
  input  logic        clk_sym,
  input  logic        rst_link_n,
  input  logic        rst_sym_n,
  input  logic [7:0]  iddr_data,           // clk_link, lane 0 Q3..Q0 in 3:0
  output logic [1:0]  delay_loadn,         // clk_link, to the DELAYF lines
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,
  input  logic        frame_loss_toggle,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic [1:0]  word_k,
  output logic [1:0]  word_viol,
  output logic [5:0]  word_index,
  output logic        framed,
  output logic        loss,
  output logic [15:0] status
);

  // GEARBOX
  logic [9:0] ring_bits;
  logic       ring_valid;
  logic       ring_running;

  rx_ring gearbox (
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .write_data (iddr_data),
    .clk_sym    (clk_sym),
    .rst_sym_n  (rst_sym_n),
    .read_bits  (ring_bits),
    .read_valid (ring_valid),
    .running    (ring_running)
  );

  // TAP CONTROL
  logic        command_toggle;
  logic [13:0] command_taps;
  logic        done_toggle;

  rx_tap_control taps (
    .clk_link        (clk_link),
    .rst_link_n      (rst_link_n),
    .command_toggle  (command_toggle),
    .command_taps    (command_taps),
    .done_toggle     (done_toggle),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction)
  );

  // LANES
  logic       group_phase;
  logic       align_reset;
  logic       train_align_reset;
  logic       frame_align_reset;
  logic [1:0] lane_locked;
  logic [1:0] lane_valid;
  logic [15:0] lane_data;
  logic [1:0] lane_k;
  logic [1:0] lane_viol;
  logic [1:0] lane_comma;
  logic [1:0] lane_excess;
  logic [3:0] symbol_delay;
  logic       symbol_phase;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) group_phase <= 1'b0;
    else            group_phase <= ring_valid && !group_phase;

  // symbol slots follow the group phase through the four lane stages
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) symbol_delay <= '0;
    else            symbol_delay <= {symbol_delay[2:0], group_phase};

  assign symbol_phase = symbol_delay[3];
  assign align_reset  = train_align_reset || frame_align_reset;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    rx_lane lane_rx (
      .clk_sym      (clk_sym),
      .rst_sym_n    (rst_sym_n),
      .bits         (ring_bits[5 * lane +: 5]),
      .bits_valid   (ring_valid),
      .group_phase  (group_phase),
      .align_reset  (align_reset),
      .locked       (lane_locked[lane]),
      .symbol_valid (lane_valid[lane]),
      .symbol_data  (lane_data[8 * lane +: 8]),
      .symbol_k     (lane_k[lane]),
      .symbol_viol  (lane_viol[lane]),
      .symbol_comma (lane_comma[lane]),
      .excess_viol  (lane_excess[lane])
    );
  end

  // TRAINING
  logic trained;
  logic training;
  logic retrain;

  rx_train #(
    .TRAIN_SYMBOLS (TRAIN_SYMBOLS),
    .TAP_STEP      (TAP_STEP)
  ) train (
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .ring_running      (ring_running),
    .lane_locked       (lane_locked),
    .lane_symbol_valid (lane_valid),
    .lane_viol         (lane_viol),
    .retrain           (retrain),
    .trained           (trained),
    .training          (training),
    .align_reset       (train_align_reset),
    .command_toggle    (command_toggle),
    .command_taps      (command_taps),
    .done_toggle       (done_toggle)
  );

  // FRAMING
  rx_frame frame (
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .ring_running      (ring_running),
    .trained           (trained),
    .symbol_phase      (symbol_phase),
    .lane_locked       (lane_locked),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_k            (lane_k),
    .lane_viol         (lane_viol),
    .lane_comma        (lane_comma),
    .lane_excess       (lane_excess),
    .frame_loss_toggle (frame_loss_toggle),
    .align_reset       (frame_align_reset),
    .retrain           (retrain),
    .framed            (framed),
    .loss              (loss),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_k            (word_k),
    .word_viol         (word_viol),
    .word_index        (word_index)
  );

  assign status = {command_taps, training, framed};

endmodule
