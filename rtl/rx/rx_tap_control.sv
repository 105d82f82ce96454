// Steps the two DELAYF lines at clk_link to the taps asked for from clk_sym.
module rx_tap_control (
  input  logic        clk_link,
  input  logic        rst_board_n,       // board reset, synchronized to clk_link
  input  logic        rst_link_n,        // clk_link reset of the link, taken as a level
  input  logic        command_toggle,    // clk_sym, toggles with each new command
  input  logic [13:0] command_taps,      // clk_sym, steady while a command is open, lane 0 in 6:0
  input  logic [1:0]  command_hold,      // clk_sym, with command_taps, lanes left where they are
  input  logic [1:0]  command_train,     // clk_sym, with command_taps, lanes under training
  output logic        done_toggle,       // equals command_toggle once both taps are reached
  output logic [13:0] line_taps,         // taps of the lines, steady while done_toggle is
  output logic [1:0]  delay_loadn,
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction
);

  typedef enum logic [2:0] {IDLE, LOAD, SETUP, PULSE, RELEASE} state_t;

  // COMMAND SYNCHRONIZER
  logic command_meta, command_sync;
  always_ff @(posedge clk_link or negedge rst_board_n)
    if (!rst_board_n) {command_sync, command_meta} <= 2'b00;
    else              {command_sync, command_meta} <= {command_meta, command_toggle};

  // LINK RESET SYNCHRONIZER
  // The link reset asserts without a clock edge, so it is taken through two
  // flops before it marks the lines for a reload.
  logic link_reset_meta, link_reset_seen;
  always_ff @(posedge clk_link or negedge rst_board_n)
    if (!rst_board_n) {link_reset_seen, link_reset_meta} <= 2'b00;
    else              {link_reset_seen, link_reset_meta} <= {link_reset_meta, !rst_link_n};

  // STEPPING
  // The DELAYF keeps its tap through every reset but the configuration, so
  // the controller follows the board reset only and keeps counting through
  // clk_link and clk_sym resets. After a board reset it loads tap 0 into
  // both lines before it takes a command, and from then on the count and the
  // line agree. A held lane is neither loaded nor stepped. The comparisons of
  // the taps with their targets are registered in RELEASE, which a new
  // command also passes through, and SETUP decides from them.
  state_t     state;
  logic       loaded;
  logic [1:0] held;
  logic       accepted;
  logic [6:0] target [2];
  logic [6:0] tap    [2];
  logic [1:0] moving;
  logic [1:0] down;
  logic [1:0] load_count;
  logic [1:0] reload_due;
  logic [1:0] reload_lanes;

  assign line_taps = {tap[1], tap[0]};

  // RELOAD
  // A runt clk_link edge in a reference outage can step a line without a
  // count, so after every clk_link reset each lane is due a load. The load
  // is carried out by the first command that trains the lane, which starts
  // its sweep from tap 0 anyway. A lane whose training is suspended keeps its
  // line and its count until then. While the reset lasts a lane stays due,
  // also when a command loads it meanwhile.
  assign reload_lanes = reload_due & command_train;

  always_ff @(posedge clk_link or negedge rst_board_n)
    if (!rst_board_n) begin
      state           <= IDLE;
      loaded          <= 1'b0;
      held            <= '0;
      accepted        <= 1'b0;
      done_toggle     <= 1'b0;
      target[0]       <= '0;
      target[1]       <= '0;
      tap[0]          <= '0;
      tap[1]          <= '0;
      moving          <= '0;
      down            <= '0;
      load_count      <= '0;
      reload_due      <= '0;
      delay_loadn     <= 2'b11;
      delay_move      <= 2'b00;
      delay_direction <= 2'b00;
    end else begin
      case (state)
        // the lines return to tap 0 on this falling edge of LOADN
        IDLE:
          if (!loaded) begin
            delay_loadn <= 2'b00;
            loaded      <= 1'b1;
            state       <= LOAD;
          end else if (command_sync != done_toggle) begin
            target[0] <= command_taps[6:0];
            target[1] <= command_taps[13:7];
            held      <= command_hold;
            accepted  <= command_sync;
            if (reload_lanes != 2'b00) begin
              delay_loadn <= ~reload_lanes;
              reload_due  <= reload_due & ~reload_lanes;
              for (int lane = 0; lane < 2; lane++)
                if (reload_lanes[lane]) tap[lane] <= '0;
              state <= LOAD;
            end else begin
              state <= RELEASE;
            end
          end

        // a load from IDLE after the board reset has no command, and RELEASE
        // then finds both lines at their targets
        LOAD: begin
          load_count <= load_count + 2'd1;
          if (load_count == 2'd3) begin
            delay_loadn <= 2'b11;
            state       <= RELEASE;
          end
        end

        SETUP:
          if (moving == 2'b00) begin
            done_toggle <= accepted;
            state       <= IDLE;
          end else begin
            delay_direction <= down;
            state           <= PULSE;
          end

        // The line steps when MOVE falls, and the step is counted on the
        // edge that raises MOVE. A board reset that cuts the pulse short
        // still steps the line, and the load that follows sets both to 0.
        PULSE: begin
          delay_move <= moving;
          for (int lane = 0; lane < 2; lane++)
            if (moving[lane])
              tap[lane] <= delay_direction[lane] ? tap[lane] - 7'd1 : tap[lane] + 7'd1;
          state <= RELEASE;
        end

        default: begin
          delay_move <= 2'b00;
          for (int lane = 0; lane < 2; lane++) begin
            moving[lane] <= !held[lane] && tap[lane] != target[lane];
            down[lane]   <= target[lane] < tap[lane];
          end
          state <= SETUP;
        end
      endcase

      if (link_reset_seen) reload_due <= 2'b11;
    end

endmodule
