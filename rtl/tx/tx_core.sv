// Cell assembly, 8b/10b, test modes and gearbox of one transmit link, up to the ODDRX2F inputs.
module tx_core #(
  parameter int START_STAGES = 5
) (
  input  logic        clk_link,
  input  logic        clk_sym,
  input  logic        rst_link_n,
  input  logic        rst_sym_n,
  input  logic        tx_start,
  input  logic [7:0]  hdr_epoch,
  input  logic [11:0] hdr_slot,
  input  logic [3:0]  hdr_type,
  input  logic [11:0] hdr_source,
  input  logic [7:0]  payload,
  input  logic        fill,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] lane_config,        // pattern, invert and insert toggles used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lane_config_valid,
  input  logic [1:0]  tx_mode,            // changes with tx_start
  input  logic [9:0]  loop_bits,          // lane 1 in 9:5, earliest bit in the low bit
  input  logic        loop_valid,
  output logic [1:0]  insert_echo,        // insert toggle last applied, per lane
  output logic [7:0]  gear_data           // clk_link, lane 1 in 7:4, D0 in the low bit
);

  import fabric_pkg::*;

  // RESETS
  // A reset of either domain clears both sides at once, and each side leaves
  // it through its own two flops. The gearbox then restarts from a clean start
  // handshake, so the ring distance is the designed one after any reset.
  logic       rst_any_n;
  logic [1:0] sym_reset_pipe;
  logic [1:0] link_reset_pipe;
  logic       rst_core_sym_n;
  logic       rst_core_link_n;

  assign rst_any_n = rst_sym_n & rst_link_n;

  always_ff @(posedge clk_sym or negedge rst_any_n)
    if (!rst_any_n) sym_reset_pipe <= '0;
    else            sym_reset_pipe <= {sym_reset_pipe[0], 1'b1};

  always_ff @(posedge clk_link or negedge rst_any_n)
    if (!rst_any_n) link_reset_pipe <= '0;
    else            link_reset_pipe <= {link_reset_pipe[0], 1'b1};

  assign rst_core_sym_n  = sym_reset_pipe[1];
  assign rst_core_link_n = link_reset_pipe[1];

  // LOCAL CONFIG COPY
  // The copy and the insert echo follow rst_sym_n only, so a link reset
  // neither loses the toggle reference nor replays an insert.
  logic       config_valid;
  logic       config_pattern;
  logic       config_invert;
  logic [1:0] config_insert;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      config_valid   <= 1'b0;
      config_pattern <= 1'b0;
      config_invert  <= 1'b0;
      config_insert  <= '0;
    end else begin
      config_valid   <= lane_config_valid;
      config_pattern <= lane_config[6];
      config_invert  <= lane_config[7];
      config_insert  <= lane_config[27:26];
    end

  // INSERT EVENTS
  // The first valid copy after a reset is the reference and inserts nothing.
  logic       insert_armed;
  logic [1:0] insert_event;

  assign insert_event = insert_armed ? config_insert ^ insert_echo : 2'b00;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      insert_armed <= 1'b0;
      insert_echo  <= '0;
    end else if (config_valid) begin
      insert_armed <= 1'b1;
      insert_echo  <= config_insert;
    end

  // HEADER
  function automatic logic [7:0] crc8(input logic [39:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 39; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[i]) ? CRC8_POLY : 8'h00);
    return crc ^ CRC8_XOROUT;
  endfunction

  logic [7:0]  epoch_q;
  logic [11:0] slot_q;
  logic [3:0]  type_q;
  logic [11:0] source_q;
  logic [39:0] header;                  // bytes 0 to 4, byte 0 in 39:32
  logic [7:0]  crc_q;

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) begin
      epoch_q  <= '0;
      slot_q   <= '0;
      type_q   <= '0;
      source_q <= '0;
    end else if (tx_start) begin
      epoch_q  <= hdr_epoch;
      slot_q   <= hdr_slot;
      type_q   <= hdr_type;
      source_q <= hdr_source;
    end

  assign header = {epoch_q, slot_q, type_q, source_q, 4'h0};

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) crc_q <= '0;
    else                 crc_q <= crc8(header);

  // SYMBOL COUNT
  // Between cells the lanes carry K30.7, and the index keeps counting so that
  // symbols still pair up. Nothing is sent after a reset until the first cell
  // that starts with the ring running, so every lane starts on a comma.
  logic       write_run;
  logic [6:0] index;                    // symbol index of the next cycle
  logic       in_cell;
  logic       filling;
  logic       started;
  logic [6:0] current_index;
  logic       current_cell;
  logic       current_fill;
  logic       current_quiet;

  assign current_index = tx_start ? 7'd0 : index;
  assign current_cell  = tx_start | in_cell;
  assign current_fill  = fill | (filling & ~tx_start);
  assign current_quiet = ~(started | (tx_start & write_run));

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) begin
      index   <= '0;
      in_cell <= 1'b0;
      filling <= 1'b0;
      started <= 1'b0;
    end else begin
      index   <= current_index + 7'd1;
      in_cell <= current_cell && current_index != 7'(CELL_SYMBOLS - 1);
      filling <= current_cell && current_fill;
      started <= ~current_quiet;
    end

`ifndef SYNTHESIS
  // A start an odd number of cycles after the one before would split a
  // code group on both lanes.
  always @(posedge clk_sym)
    if (tx_start && started && index[0])
      $display("FAIL: %t %m tx_start at symbol index %0d splits a code group", $realtime, index);
`endif

  // STAGE 1, SYMBOL SELECT
  logic [7:0] select_byte;
  logic       select_k;
  logic [7:0] s1_byte;
  logic       s1_k;
  logic       s1_load;
  logic       s1_first;
  logic       s1_parity;
  logic       s1_odd;
  logic       s1_quiet;

  always_comb begin
    select_k = 1'b0;
    case (current_index)
      7'd0, 7'd1: begin select_byte = K28_5; select_k = 1'b1; end
      7'd2:       select_byte = header[39:32];
      7'd3:       select_byte = header[31:24];
      7'd4:       select_byte = header[23:16];
      7'd5:       select_byte = header[15:8];
      7'd6:       select_byte = header[7:0];
      7'd7:       select_byte = crc_q;
      default:    select_byte = payload;
    endcase
    if (!current_cell || current_fill) begin
      select_byte = K30_7;
      select_k    = 1'b1;
    end
  end

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) begin
      s1_byte   <= '0;
      s1_k      <= 1'b0;
      s1_load   <= 1'b0;
      s1_first  <= 1'b0;
      s1_parity <= 1'b0;
      s1_odd    <= 1'b0;
      s1_quiet  <= 1'b1;
    end else begin
      s1_byte   <= select_byte;
      s1_k      <= select_k;
      s1_load   <= current_index >= 7'd2 && current_index < 7'(HDR_BYTES + PAYLOAD_BYTES + 2);
      s1_first  <= current_index == 7'd2;
      s1_parity <= current_cell && !current_fill && current_index >= 7'(HDR_BYTES + PAYLOAD_BYTES + 2);
      s1_odd    <= current_index[0];
      s1_quiet  <= current_quiet;
    end

  // STAGE 2, RS PARITY AND CODE FORM
  // Stage 1 sits by the crossbar and stage 2 by the pins. Stage 2 takes
  // stage 1 through a register with no logic in front, so the route across
  // the die ends at a flop and not in the RS feedback. The floorplan places
  // stage 2 by the name of this instance, which synthesis keeps for every
  // cell by mapping the module on its own.
  logic [17:0] s2_form;
  logic        s2_odd;
  logic        s2_quiet;

  tx_parity_stage parity_stage (
    .clk       (clk_sym),
    .rst_n     (rst_core_sym_n),
    .s1_byte   (s1_byte),
    .s1_k      (s1_k),
    .s1_load   (s1_load),
    .s1_first  (s1_first),
    .s1_parity (s1_parity),
    .s1_odd    (s1_odd),
    .s1_quiet  (s1_quiet),
    .s2_form   (s2_form),
    .s2_odd    (s2_odd),
    .s2_quiet  (s2_quiet)
  );

  // STAGE 3, 8B/10B BY SYMBOL PAIRS
  // Both lanes encode in the same cycle, so their code groups leave together.
  // The first halves go to the gearbox in the cycle they are encoded and
  // only the second halves are registered, which takes out the cycle that
  // the hop register of stage 2 adds.
  logic [17:0] hold_form;
  logic [9:0]  code0;
  logic [9:0]  code1;
  logic [9:0]  first_halves;            // lane 1 in 9:5
  logic [9:0]  second_halves;
  logic        encode;

  assign encode = s2_odd && !s2_quiet;

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) hold_form <= '0;
    else if (!s2_odd)    hold_form <= s2_form;

  enc_8b10b lane0_encoder (
    .clk    (clk_sym),
    .rst_n  (rst_core_sym_n),
    .enable (encode),
    .form   (hold_form),
    .code   (code0)
  );

  enc_8b10b lane1_encoder (
    .clk    (clk_sym),
    .rst_n  (rst_core_sym_n),
    .enable (encode),
    .form   (s2_form),
    .code   (code1)
  );

  assign first_halves = encode ? {code1[4:0], code0[4:0]} : '0;

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) second_halves <= '0;
    else if (s2_odd)     second_halves <= encode ? {code1[9:5], code0[9:5]} : '0;

  // TEST MODES
  // The mode taken with tx_start travels with symbols 0 and 1, so it is in
  // force from the chunk that carries their first halves. Pattern and invert
  // travel with it. Until the local copy is valid and the ring runs, every
  // start takes quiet.
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_PRBS   = 2'd1;
  localparam logic [1:0] MODE_LOOP   = 2'd2;
  localparam logic [1:0] MODE_QUIET  = 2'd3;

  logic [1:0] start_mode;
  logic [3:0] s1_mode;                  // {invert, pattern, mode}
  logic [3:0] s2_mode;
  logic [3:0] encode_mode;              // mode of the next chunk
  logic       send_cells;               // mode of this chunk is normal

  assign start_mode = (config_valid && write_run) ? tx_mode : MODE_QUIET;

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) begin
      s1_mode     <= {2'b00, MODE_QUIET};
      s2_mode     <= {2'b00, MODE_QUIET};
      encode_mode <= {2'b00, MODE_QUIET};
      send_cells  <= 1'b0;
    end else begin
      if (tx_start) s1_mode <= {config_invert, config_pattern, start_mode};
      s2_mode     <= s1_mode;
      encode_mode <= s2_mode;
      send_cells  <= encode_mode[1:0] == MODE_NORMAL;
    end

  // GENERATORS
  // The generators run one cycle ahead of the chunk. A generator takes its
  // seed while the next chunk is not PRBS, and also when the pattern changes
  // at a cell boundary inside PRBS send, so every run starts from the seed.
  logic       prbs_load;
  logic [4:0] prbs0;
  logic [4:0] prbs1;

  assign prbs_load = encode_mode[1:0] != MODE_PRBS || s2_mode[2] != encode_mode[2];

  tx_prbs_gen #(
    .SEED (31'h7FFF_FFFF)
  ) lane0_prbs (
    .clk     (clk_sym),
    .rst_n   (rst_core_sym_n),
    .load    (prbs_load),
    .pattern (encode_mode[2]),
    .invert  (encode_mode[3]),
    .bits    (prbs0)
  );

  tx_prbs_gen #(
    .SEED (31'h0000_0001)
  ) lane1_prbs (
    .clk     (clk_sym),
    .rst_n   (rst_core_sym_n),
    .load    (prbs_load),
    .pattern (encode_mode[2]),
    .invert  (encode_mode[3]),
    .bits    (prbs1)
  );

  // TEST CHUNK
  // An insert event flips bit 0 of the lane in the next chunk, and only a
  // PRBS or loopback chunk takes it.
  logic [9:0] loop_q;
  logic [9:0] test_bits;
  logic [9:0] test_chunk;

  always_comb begin
    case (encode_mode[1:0])
      MODE_PRBS: test_bits = {prbs1, prbs0};
      MODE_LOOP: test_bits = loop_q;
      default:   test_bits = '0;
    endcase
    if (encode_mode[1:0] == MODE_PRBS || encode_mode[1:0] == MODE_LOOP) begin
      test_bits[0] = test_bits[0] ^ insert_event[0];
      test_bits[5] = test_bits[5] ^ insert_event[1];
    end
  end

  always_ff @(posedge clk_sym or negedge rst_core_sym_n)
    if (!rst_core_sym_n) begin
      loop_q     <= '0;
      test_chunk <= '0;
    end else begin
      loop_q     <= loop_valid ? loop_bits : '0;
      test_chunk <= test_bits;
    end

  // GEARBOX
  // A pair goes into the ring as two 5-bit halves, the first in the cycle it
  // is encoded. Outside normal mode the cells keep running underneath, so
  // the disparity and the pipeline stay as in normal mode.
  logic [9:0] cell_chunk;
  logic [9:0] chunk;

  assign cell_chunk = s2_odd ? first_halves : second_halves;
  assign chunk      = send_cells ? cell_chunk : test_chunk;

  tx_gearbox #(
    .START_STAGES (START_STAGES)
  ) gearbox (
    .clk_sym    (clk_sym),
    .rst_sym_n  (rst_core_sym_n),
    .clk_link   (clk_link),
    .rst_link_n (rst_core_link_n),
    .chunk      (chunk),
    .write_run  (write_run),
    .gear_data  (gear_data)
  );

endmodule

// Hop register, RS encoder and code form of stage 2, kept in the file of the
// transmitter core that instantiates it.
/* verilator lint_off DECLFILENAME */
module tx_parity_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  s1_byte,
  input  logic        s1_k,
  input  logic        s1_load,
  input  logic        s1_first,
  input  logic        s1_parity,
  input  logic        s1_odd,
  input  logic        s1_quiet,
  output logic [17:0] s2_form,
  output logic        s2_odd,
  output logic        s2_quiet
);

  // HOP REGISTER
  logic [7:0] hop_byte;
  logic       hop_k;
  logic       hop_load;
  logic       hop_first;
  logic       hop_parity;
  logic       hop_odd;
  logic       hop_quiet;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hop_byte   <= '0;
      hop_k      <= 1'b0;
      hop_load   <= 1'b0;
      hop_first  <= 1'b0;
      hop_parity <= 1'b0;
      hop_odd    <= 1'b0;
      hop_quiet  <= 1'b1;
    end else begin
      hop_byte   <= s1_byte;
      hop_k      <= s1_k;
      hop_load   <= s1_load;
      hop_first  <= s1_first;
      hop_parity <= s1_parity;
      hop_odd    <= s1_odd;
      hop_quiet  <= s1_quiet;
    end

  // RS PARITY AND CODE FORM
  // The symbol is registered as its disparity-independent 8b/10b form, so
  // that only the disparity logic lies between this stage and the ring.
  logic [7:0]  parity;
  logic [17:0] symbol_form;

  rs_enc encoder (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (hop_load),
    .first  (hop_first),
    .data   (hop_byte),
    .shift  (hop_parity),
    .parity (parity)
  );

  enc_8b10b_form symbol_code (
    .data (hop_parity ? parity : hop_byte),
    .k    (hop_k),
    .form (symbol_form)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2_form  <= '0;
      s2_odd   <= 1'b0;
      s2_quiet <= 1'b1;
    end else begin
      s2_form  <= symbol_form;
      s2_odd   <= hop_odd;
      s2_quiet <= hop_quiet;
    end

endmodule
/* verilator lint_on DECLFILENAME */
