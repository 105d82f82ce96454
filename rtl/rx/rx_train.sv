// Eye training that sweeps both DELAYF lines, confirms the sweep and centers each in its widest clean window.
module rx_train #(
  parameter int TRAIN_SYMBOLS = 1024,   // lane symbols counted per tap
  parameter int TAP_STEP      = 1
) (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        rst_board_n,       // clk_sym, board reset of the tap handshake
  input  logic        ring_running,
  input  logic [1:0]  lane_locked,
  input  logic [1:0]  lane_symbol_valid,
  input  logic [1:0]  lane_viol,
  input  logic [1:0]  lane_toggling,     // the lane's bits of this cycle hold both levels
  input  logic        retrain,           // pulse from the framer
  input  logic        framed,
  input  logic        suspend,           // no sweep: no valid config, a test mode or loopback
  input  logic [13:0] host_taps,         // lane 0 in 6:0, taken while suspended
  input  logic [1:0]  tap_override,
  output logic        trained,           // taps centered, alignment may start
  output logic        training,
  output logic        align_reset,       // pulse to both lanes
  output logic        command_toggle,    // to clk_link
  output logic [13:0] command_taps,      // lane 0 in 6:0
  output logic [1:0]  command_hold,      // lanes that the command leaves alone
  output logic [1:0]  command_train,     // lanes that the command trains
  output logic        command_due,       // a tap command is issued in this cycle
  input  logic        done_toggle,       // from clk_link
  input  logic [13:0] line_taps,         // from clk_link, steady while done_toggle is
  output logic [13:0] tap_report,        // taps of the lines, lane 0 in 6:0
  output logic        tap_settled,       // no command open, SETTLE_CYCLES since the last one
  output logic [13:0] eye_first,         // trained eye per lane, lane 0 in 6:0
  output logic [13:0] eye_last,
  output logic [13:0] eye_chosen,
  output logic [1:0]  eye_valid
);

  localparam int SETTLE_CYCLES = 32;    // new tap through IDDRX2F, ring and lane
  localparam int LOCK_CYCLES   = 320;   // two and a half cells to find a comma
  localparam int COUNT_BITS    = $clog2(TRAIN_SYMBOLS + 1);
  localparam int LAST_TAP      = 127;
  localparam int STEPS         = LAST_TAP / TAP_STEP + 1;   // taps measured in a sweep

  typedef enum logic [3:0] {
    WAIT_RING, SWEEP_START, COMMAND, WAIT_DONE, SETTLE, MEASURE, EVALUATE,
    SWEEP_END, SCAN, DECIDE, CENTER, CENTER_WAIT, TRAINED, SUSPENDED
  } state_t;

  // DONE SYNCHRONIZER
  // Both ends of the tap handshake follow the board reset only, like the
  // tap controller, so neither a clk_link nor a clk_sym reset can leave the
  // toggles unequal and start a command of their own.
  logic done_meta, done_sync;
  logic pending;

  always_ff @(posedge clk_sym or negedge rst_board_n)
    if (!rst_board_n) {done_sync, done_meta} <= 2'b00;
    else              {done_sync, done_meta} <= {done_meta, done_toggle};

  assign pending = done_sync != command_toggle;

  // TAP REPORT
  // The controller changes its taps only while a command is open, so they
  // are taken in every cycle without one.
  always_ff @(posedge clk_sym or negedge rst_board_n)
    if (!rst_board_n)  tap_report <= '0;
    else if (!pending) tap_report <= line_taps;

  // SETTLING
  logic [5:0] settle_count;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n)                              settle_count <= '0;
    else if (pending)                            settle_count <= '0;
    else if (settle_count != 6'(SETTLE_CYCLES))  settle_count <= settle_count + 6'd1;

  assign tap_settled = !pending && settle_count == 6'(SETTLE_CYCLES);

  // HOST TAPS
  // While suspended a lane with tap_override follows host_taps and the
  // other keeps the tap it has.
  logic [13:0] wanted_taps;

  always_comb
    for (int lane = 0; lane < 2; lane++)
      wanted_taps[7 * lane +: 7] = tap_override[lane] ? host_taps[7 * lane +: 7]
                                                      : command_taps[7 * lane +: 7];

  // SWEEP STATE
  state_t          state;
  logic [8:0]      timer;
  logic [6:0]      sweep_tap;
  logic [1:0]      lane_done;
  logic [1:0]      active;              // lanes measured at this tap
  logic            confirming;          // the tap is a line check or a probe, not a sweep tap
  logic [6:0]      chosen     [2];
  logic [COUNT_BITS-1:0] symbols [2];
  logic [1:0]      dirty;
  logic [1:0]      heard;
  logic [1:0]      absent;
  logic [7:0]      run_length [2];
  logic [6:0]      run_start  [2];
  logic [7:0]      best_length [2];
  logic [6:0]      best_start [2];
  logic [1:0]      finished;
  logic [1:0]      clean;
  logic [1:0]      found;
  logic [6:0]      center     [2];
  logic [6:0]      last_clean [2];

  // CONFIRMATION STATE
  logic [STEPS-1:0] map_clean   [2];    // one bit a measured tap, bit 0 under the scan
  logic [STEPS-1:0] map_checked [2];    // dirty taps probed dirty again
  logic [6:0]       scan_tap;
  logic             scan_last;
  logic [1:0]       line_checked;       // clean at the run's middle after the sweep
  logic [1:0]       failed;             // dirty or silent at that check
  logic [1:0]       has_target;
  logic [6:0]       target      [2];
  logic [6:0]       confirm_tap [2];
  logic [1:0]       probe_pending;
  logic [1:0]       probe_clean;
  logic [6:0]       probe_tap   [2];
  logic [7:0]       widest      [2];    // best_length of the last scan
  logic [7:0]       unprobed    [2];    // dirty taps in a row below the scan, none probed
  logic [1:0]       measure_next;
  logic [1:0]       entry_clean;
  logic [1:0]       entry_checked;
  logic [1:0]       probe_due;

  assign scan_last = scan_tap == 7'((STEPS - 1) * TAP_STEP);

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      finished[lane]   = !active[lane]
                      || symbols[lane] == COUNT_BITS'(TRAIN_SYMBOLS)
                      || (confirming && dirty[lane])
                      || (!lane_locked[lane] && timer >= 9'(LOCK_CYCLES));
      clean[lane]      = symbols[lane] == COUNT_BITS'(TRAIN_SYMBOLS) && !dirty[lane];
      found[lane]      = lane_done[lane] || (best_length[lane] != 8'd0 && !absent[lane] && !failed[lane]);
      center[lane]     = best_start[lane] + 7'(((best_length[lane] - 8'd1) * 8'(TAP_STEP)) >> 1);
      last_clean[lane] = best_start[lane] + 7'((best_length[lane] - 8'd1) * 8'(TAP_STEP));
      measure_next[lane] = !lane_done[lane] && found[lane] && (!line_checked[lane] || has_target[lane]);
    end

  // The scan takes a probe's result as its tap passes. A dirty tap is due
  // for a probe beside a clean run, and after every widest - 1 dirty taps
  // in a row, so that no run as wide as the widest can hide behind errors.
  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      logic hit, hit_above, above, below;
      hit       = probe_pending[lane] && probe_tap[lane] == scan_tap;
      hit_above = probe_pending[lane] && 8'(probe_tap[lane]) == 8'(scan_tap) + 8'(TAP_STEP);
      entry_clean[lane]   = map_clean[lane][0] || (hit && probe_clean[lane]);
      entry_checked[lane] = map_checked[lane][0] || (hit && !probe_clean[lane]);
      above = !scan_last && (map_clean[lane][1] || (hit_above && probe_clean[lane]));
      below = scan_tap != '0 && map_clean[lane][STEPS-1];
      probe_due[lane] = !entry_clean[lane] && !entry_checked[lane]
                     && (above || below || (widest[lane] != 8'd0 && unprobed[lane] + 8'd1 >= widest[lane]));
    end

  // the chosen tap of the report is the one the sweep placed
  assign eye_chosen = {chosen[1], chosen[0]};

  assign training = state != WAIT_RING && state != TRAINED && state != SUSPENDED;
  assign trained  = state == TRAINED;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      state          <= WAIT_RING;
      timer          <= '0;
      sweep_tap      <= '0;
      lane_done      <= '0;
      active         <= '0;
      confirming     <= 1'b0;
      align_reset    <= 1'b0;
      dirty          <= '0;
      heard          <= '0;
      absent         <= '0;
      scan_tap       <= '0;
      line_checked   <= '0;
      failed         <= '0;
      has_target     <= '0;
      probe_pending  <= '0;
      probe_clean    <= '0;
      eye_first      <= '0;
      eye_last       <= '0;
      eye_valid      <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        chosen[lane]      <= '0;
        symbols[lane]     <= '0;
        run_length[lane]  <= '0;
        run_start[lane]   <= '0;
        best_length[lane] <= '0;
        best_start[lane]  <= '0;
        map_clean[lane]   <= '0;
        map_checked[lane] <= '0;
        target[lane]      <= '0;
        widest[lane]      <= '0;
        unprobed[lane]    <= '0;
        confirm_tap[lane] <= '0;
        probe_tap[lane]   <= '0;
      end
    end else begin
      align_reset <= 1'b0;

      // A suspension stops any sweep at once. An open command still runs to
      // its end, and the next one waits for it.
      if (suspend) begin
        state <= SUSPENDED;
      end else if (!ring_running) begin
        state     <= WAIT_RING;
        lane_done <= '0;
      end else begin
        case (state)
          WAIT_RING:
            if (!pending) state <= SWEEP_START;

          SWEEP_START: begin
            sweep_tap     <= '0;
            absent        <= '0;
            failed        <= '0;
            line_checked  <= '0;
            probe_pending <= '0;
            confirming    <= 1'b0;
            active        <= ~lane_done;
            widest[0]     <= '0;
            widest[1]     <= '0;
            state         <= COMMAND;
          end

          COMMAND:
            state <= WAIT_DONE;

          WAIT_DONE:
            if (!pending) begin
              timer <= '0;
              state <= SETTLE;
            end

          SETTLE: begin
            timer <= timer + 9'd1;
            if (timer == 9'(SETTLE_CYCLES)) begin
              timer       <= '0;
              align_reset <= 1'b1;
              dirty       <= '0;
              heard       <= '0;
              symbols[0]  <= '0;
              symbols[1]  <= '0;
              state       <= MEASURE;
            end
          end

          // Each lane counts once it has found a comma at this tap. A check
          // or probe ends at its first violation.
          MEASURE: begin
            if (timer != '1) timer <= timer + 9'd1;
            heard <= heard | lane_toggling;
            for (int lane = 0; lane < 2; lane++)
              if (!align_reset && !finished[lane] && lane_locked[lane] && lane_symbol_valid[lane]) begin
                symbols[lane] <= symbols[lane] + 1'b1;
                if (lane_viol[lane]) dirty[lane] <= 1'b1;
              end
            if (!align_reset && &finished) state <= EVALUATE;
          end

          // A tap with a static input says nothing about the eye, and a
          // run next to it may be cut short. A lane that heard nothing at
          // some tap cannot be placed by this sweep, and once its input is
          // back the sweep starts again from tap 0.
          EVALUATE:
            if (confirming) begin
              for (int lane = 0; lane < 2; lane++)
                if (active[lane]) begin
                  if (!heard[lane] || (!line_checked[lane] && !clean[lane])) begin
                    failed[lane] <= 1'b1;
                  end else if (!line_checked[lane]) begin
                    line_checked[lane] <= 1'b1;
                  end else begin
                    probe_pending[lane] <= 1'b1;
                    probe_clean[lane]   <= clean[lane];
                    probe_tap[lane]     <= confirm_tap[lane];
                  end
                end
              state <= SWEEP_END;
            end else begin
              for (int lane = 0; lane < 2; lane++)
                if (!lane_done[lane]) begin
                  if (!heard[lane]) absent[lane] <= 1'b1;
                  map_clean[lane]   <= {clean[lane], map_clean[lane][STEPS-1:1]};
                  map_checked[lane] <= {1'b0, map_checked[lane][STEPS-1:1]};
                end
              if ((absent & heard & ~lane_done) != 2'b00) begin
                state <= SWEEP_START;
              end else if (8'(sweep_tap) + 8'(TAP_STEP) > 8'(LAST_TAP)) begin
                state <= SWEEP_END;
              end else begin
                sweep_tap <= sweep_tap + 7'(TAP_STEP);
                state     <= COMMAND;
              end
            end

          SWEEP_END: begin
            scan_tap   <= '0;
            has_target <= '0;
            for (int lane = 0; lane < 2; lane++) begin
              run_length[lane]  <= '0;
              best_length[lane] <= '0;
              unprobed[lane]    <= '0;
            end
            state <= SCAN;
          end

          // One measured tap a cycle: the widest clean run, the lowest of
          // equal width, and the lowest dirty tap due for a probe.
          SCAN: begin
            for (int lane = 0; lane < 2; lane++)
              if (!lane_done[lane]) begin
                map_clean[lane]   <= {entry_clean[lane], map_clean[lane][STEPS-1:1]};
                map_checked[lane] <= {entry_checked[lane], map_checked[lane][STEPS-1:1]};
                if (entry_clean[lane]) begin
                  run_length[lane] <= run_length[lane] + 8'd1;
                  if (run_length[lane] == 8'd0) run_start[lane] <= scan_tap;
                  if (run_length[lane] >= best_length[lane]) begin
                    best_length[lane] <= run_length[lane] + 8'd1;
                    best_start[lane]  <= run_length[lane] == 8'd0 ? scan_tap : run_start[lane];
                  end
                end else begin
                  run_length[lane] <= '0;
                end
                if (entry_clean[lane] || entry_checked[lane]) unprobed[lane] <= '0;
                else                                          unprobed[lane] <= unprobed[lane] + 8'd1;
                if (probe_due[lane] && !has_target[lane]) begin
                  has_target[lane] <= 1'b1;
                  target[lane]     <= scan_tap;
                end
              end
            if (scan_last) begin
              probe_pending <= '0;
              state         <= DECIDE;
            end else begin
              scan_tap <= scan_tap + 7'(TAP_STEP);
            end
          end

          // A lane is placed only after its run's middle measured clean
          // after the sweep and every tap due for a probe measured dirty
          // again. A clean probe joins its tap to the runs. A lane without
          // a clean tap, or dirty at the check, sweeps again while the
          // other holds.
          DECIDE:
            if (measure_next != 2'b00) begin
              for (int lane = 0; lane < 2; lane++) begin
                confirm_tap[lane] <= line_checked[lane] ? target[lane] : center[lane];
                widest[lane]      <= best_length[lane];
              end
              active     <= measure_next;
              confirming <= 1'b1;
              state      <= COMMAND;
            end else begin
              for (int lane = 0; lane < 2; lane++)
                if (!lane_done[lane] && found[lane]) begin
                  chosen[lane]              <= center[lane];
                  lane_done[lane]           <= 1'b1;
                  eye_first[7 * lane +: 7]  <= best_start[lane];
                  eye_last[7 * lane +: 7]   <= last_clean[lane];
                  eye_valid[lane]           <= 1'b1;
                end
              if (&found) state <= CENTER;
              else        state <= SWEEP_START;
            end

          CENTER:
            state <= CENTER_WAIT;

          CENTER_WAIT:
            if (!pending) state <= TRAINED;

          // a retrain pulse while suspended is seen only as the link not framed
          SUSPENDED:
            if (!pending) begin
              lane_done <= '0;
              if (framed) state <= TRAINED;
              else        state <= WAIT_RING;
            end

          default:
            if (retrain) begin
              lane_done <= '0;
              state     <= SWEEP_START;
            end
        endcase
      end
    end

  // TAP COMMANDS
  logic        command_issue;
  logic [13:0] command_next;
  logic [1:0]  hold_next;
  logic [1:0]  train_next;

  assign command_due = command_issue;

  always_comb begin
    command_issue = 1'b0;
    command_next  = command_taps;
    hold_next     = 2'b00;
    train_next    = 2'b00;
    if (suspend) begin
      command_issue = !pending && (wanted_taps != command_taps || ~tap_override != command_hold);
      command_next  = wanted_taps;
      hold_next     = ~tap_override;
    end else if (ring_running && state == COMMAND) begin
      command_issue = 1'b1;
      for (int lane = 0; lane < 2; lane++)
        if (lane_done[lane])       command_next[7 * lane +: 7] = chosen[lane];
        else if (!confirming)      command_next[7 * lane +: 7] = sweep_tap;
        else if (active[lane])     command_next[7 * lane +: 7] = confirm_tap[lane];
      train_next    = 2'b11;
    end else if (ring_running && state == CENTER) begin
      command_issue = 1'b1;
      command_next  = {chosen[1], chosen[0]};
      train_next    = 2'b11;
    end
  end

  always_ff @(posedge clk_sym or negedge rst_board_n)
    if (!rst_board_n) begin
      command_toggle <= 1'b0;
      command_taps   <= '0;
      command_hold   <= '0;
      command_train  <= '0;
    end else if (command_issue) begin
      command_toggle <= !command_toggle;
      command_taps   <= command_next;
      command_hold   <= hold_next;
      command_train  <= train_next;
    end

endmodule
