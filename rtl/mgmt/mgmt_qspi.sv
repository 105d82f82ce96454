// QSPI register port, sampled by clk_mgmt.
module mgmt_qspi
  import fabric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_board_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_oe,
  output logic        bus_req,
  output logic        bus_we,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_burst,          // access of a burst transfer, steady like bus_addr
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic        bus_in_reset,
  input  logic [31:0] bus_rdata,
  output logic        write_refused,
  output logic        outcome_valid,      // LAST_STATUS bits 1:0 take outcome
  output logic [1:0]  outcome,            // in reset, error
  output logic        burst_refused,
  output logic        burst_dropped,
  output logic [23:0] burst_address       // word of burst_refused or burst_dropped
);

  // PIN SYNCHRONIZERS
  // CS_N resets to its active level, so a transfer that began before the
  // reset ended is ignored until CS_N has been seen high.
  logic       sclk_now;
  logic       sclk_last;
  logic       cs_n_now;
  logic [3:0] io_now;
  logic       rise;
  logic       fall;

  mgmt_sync #(.WIDTH(6)) u_pins (
    .clk   (clk),
    .rst_n (rst_board_n),
    .in    ({sclk, cs_n, io_in}),
    .out   ({sclk_now, cs_n_now, io_now})
  );

  always_ff @(posedge clk or negedge rst_board_n)
    if (!rst_board_n) sclk_last <= 1'b0;
    else              sclk_last <= sclk_now;

  assign rise = sclk_now && !sclk_last;
  assign fall = !sclk_now && sclk_last;

  // TRANSFER
  typedef enum logic [2:0] {
    WAIT_DESELECT,
    IDLE,
    COMMAND,
    ADDRESS,
    WRITE_DATA,
    DUMMY,
    READ_DATA,
    IGNORE
  } qspi_state_t;

  typedef enum logic [1:0] {WINDOW_NONE, WINDOW_SHADOW, WINDOW_PACKED, WINDOW_PAGE} window_t;

  qspi_state_t state;
  logic [3:0]  count;
  logic [27:0] shift;
  logic [31:0] shifted;
  logic [23:0] address;        // burst: next word to take or to latch
  logic        read;
  logic        burst;
  logic        busy;           // an access is in flight on the bus
  logic        owned;          // and this transfer waits for it
  logic        ready;
  logic        kept;           // finished read that no transfer took yet
  logic [11:0] kept_age;
  logic [39:0] response;
  logic [39:0] out_shift;
  logic [39:0] latched;
  logic        latch;
  window_t     start_window;
  window_t     window;
  logic        in_window;      // address lies in the window of the burst's first word
  logic        window_end;     // address is the last word of that window
  logic        fetch_due;
  logic [2:0]  word_status;    // dropped, in reset, error of the word latched last

  assign shifted = {shift, io_now};

  // BURST WINDOWS
  // Each window is an aligned block, so the address bits above its size
  // name it, and a word inside it is the last one when the bits below are
  // all ones.
  always_comb begin
    start_window = WINDOW_NONE;
    if (shifted[23:15] == SHADOW_FIRST[23:15]) start_window = WINDOW_SHADOW;
    if (shifted[23:14] == PACKED_FIRST[23:14]) start_window = WINDOW_PACKED;
    if (shifted[23:16] == PAGE_FIRST[23:16])   start_window = WINDOW_PAGE;
  end

  always_comb
    case (window)
      WINDOW_SHADOW: window_end = address[14:0] == SHADOW_LAST[14:0];
      WINDOW_PACKED: window_end = address[13:0] == PACKED_LAST[13:0];
      default:       window_end = address[15:0] == PAGE_LAST[15:0];
    endcase

  // READ DATA
  // A single read drives its data and status byte. A burst word is its
  // data, 0 when its fetch has not completed, or the error value outside
  // the window.
  assign latch = fall && count == 4'd8 && (state == DUMMY || (state == READ_DATA && burst));

  always_comb
    if (!burst)          latched = ready ? response : '0;
    else if (!in_window) latched = {ERROR_VALUE, 8'h00};
    else if (ready)      latched = {response[39:8], 8'h00};
    else                 latched = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= WAIT_DESELECT;
      count         <= '0;
      shift         <= '0;
      address       <= '0;
      read          <= 1'b0;
      burst         <= 1'b0;
      busy          <= 1'b0;
      owned         <= 1'b0;
      ready         <= 1'b0;
      kept          <= 1'b0;
      kept_age      <= '0;
      response      <= '0;
      out_shift     <= '0;
      window        <= WINDOW_NONE;
      in_window     <= 1'b0;
      fetch_due     <= 1'b0;
      word_status   <= '0;
      io_out        <= '0;
      io_oe         <= '0;
      bus_req       <= 1'b0;
      bus_we        <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
      bus_burst     <= 1'b0;
      write_refused <= 1'b0;
      outcome_valid <= 1'b0;
      outcome       <= '0;
      burst_refused <= 1'b0;
      burst_dropped <= 1'b0;
      burst_address <= '0;
    end else begin
      bus_req       <= 1'b0;
      write_refused <= 1'b0;
      outcome_valid <= 1'b0;
      burst_refused <= 1'b0;
      burst_dropped <= 1'b0;

      // bus completion
      // A read that finished after its transfer is kept for a retry of the
      // same address for up to 4096 cycles (164 us), so a slow target can
      // still be read. Nothing is kept from a burst fetch or once a burst
      // transfer has begun. A single read that joined a burst fetch reports
      // its outcome here, because the bus master leaves burst fetches out
      // of LAST_STATUS.
      if (bus_ack) begin
        busy     <= 1'b0;
        ready    <= owned;
        kept     <= !owned && !bus_we && !bus_burst && !burst;
        kept_age <= '0;
        response <= {bus_rdata, 1'b1, 5'b0, bus_in_reset, bus_err};
        if (owned && bus_burst && !bus_we && !burst) begin
          outcome_valid <= 1'b1;
          outcome       <= {bus_in_reset, bus_err};
        end
      end else if (kept) begin
        kept_age <= kept_age + 1'b1;
        if (&kept_age) kept <= 1'b0;
      end

      if (cs_n_now) begin
        state     <= IDLE;
        owned     <= 1'b0;
        fetch_due <= 1'b0;
        io_oe     <= '0;
        if (state == WRITE_DATA && burst && count != 4'd0) begin
          burst_dropped <= 1'b1;
          burst_address <= address;
        end
      end else begin
        case (state)
          IDLE: begin
            state <= COMMAND;
            count <= '0;
            ready <= 1'b0;
          end

          COMMAND:
            if (rise) begin
              shift <= shifted[27:0];
              count <= count + 1'b1;
              if (count == 4'd1) begin
                count <= '0;
                read  <= shifted[7:0] == CMD_READ || shifted[7:0] == CMD_BURST_READ;
                burst <= shifted[7:0] == CMD_BURST_WRITE || shifted[7:0] == CMD_BURST_READ;
                case (shifted[7:0])
                  CMD_WRITE, CMD_READ, CMD_BURST_WRITE, CMD_BURST_READ: state <= ADDRESS;
                  default:                                              state <= IGNORE;
                endcase
              end
            end

          ADDRESS:
            if (rise) begin
              shift <= shifted[27:0];
              count <= count + 1'b1;
              if (count == 4'd5) begin
                count     <= '0;
                address   <= shifted[23:0];
                window    <= start_window;
                in_window <= start_window != WINDOW_NONE && (read || start_window != WINDOW_PAGE);
                if (!read) begin
                  state <= WRITE_DATA;
                  if (burst) kept <= 1'b0;
                end else if (burst) begin
                  state     <= DUMMY;
                  kept      <= 1'b0;
                  fetch_due <= start_window != WINDOW_NONE;
                end else begin
                  state <= DUMMY;
                  kept  <= 1'b0;
                  if (busy && !bus_we && bus_addr == shifted[23:0]) begin
                    // join the unfinished read of the previous transfer
                    if (bus_ack) begin
                      ready         <= 1'b1;
                      outcome_valid <= bus_burst;
                      outcome       <= {bus_in_reset, bus_err};
                    end else begin
                      owned <= 1'b1;
                    end
                  end else if (!busy && kept && bus_addr == shifted[23:0]) begin
                    ready <= 1'b1;
                  end else if (!busy) begin
                    bus_req   <= 1'b1;
                    bus_we    <= 1'b0;
                    bus_addr  <= shifted[23:0];
                    bus_burst <= 1'b0;
                    busy      <= 1'b1;
                    owned     <= 1'b1;
                  end
                end
              end
            end

          // A burst write takes words until CS_N rises, word k to A + k.
          WRITE_DATA:
            if (rise) begin
              shift <= shifted[27:0];
              count <= count + 1'b1;
              if (count == 4'd7) begin
                if (!burst) begin
                  state <= IGNORE;
                  kept  <= 1'b0;
                end
                count         <= '0;
                address       <= address + 1'b1;
                in_window     <= in_window && !window_end;
                burst_address <= address;
                if (burst && !in_window) begin
                  outcome_valid <= 1'b1;
                  outcome       <= 2'b01;
                  burst_refused <= 1'b1;
                end else if (busy) begin
                  write_refused <= 1'b1;
                  burst_dropped <= burst;
                end else begin
                  bus_req   <= 1'b1;
                  bus_we    <= 1'b1;
                  bus_addr  <= address;
                  bus_wdata <= shifted;
                  bus_burst <= burst;
                  busy      <= 1'b1;
                  owned     <= 1'b1;
                end
              end
            end

          // the host has released IO, the device drives from dummy clock 2
          DUMMY:
            if (rise) begin
              count <= count + 1'b1;
            end else if (fall && count == 4'd2) begin
              io_oe  <= 4'hF;
              io_out <= '0;
            end

          // A burst word counts at the first rising edge after its latch,
          // when the host takes its first nibble. The falling edge that
          // ends every burst read latches one more word, which the host
          // never takes.
          READ_DATA:
            if (rise && burst && count == 4'd1) begin
              outcome_valid <= !word_status[2];
              outcome       <= word_status[1:0];
              burst_refused <= !word_status[2] && word_status[0];
              burst_dropped <= word_status[2];
            end else if (fall && !latch) begin
              if (count == 4'd10) begin
                state <= IGNORE;
                io_oe <= '0;
              end else begin
                count     <= count + 1'b1;
                io_out    <= out_shift[39:36];
                out_shift <= {out_shift[35:0], 4'h0};
              end
            end

          default: ;
        endcase

        // word latch, single read or burst
        if (latch) begin
          state     <= READ_DATA;
          count     <= 4'd1;
          owned     <= 1'b0;
          io_out    <= latched[39:36];
          out_shift <= {latched[35:0], 4'h0};
          if (burst) begin
            ready         <= 1'b0;
            address       <= address + 1'b1;
            in_window     <= in_window && !window_end;
            fetch_due     <= in_window && !window_end;
            burst_address <= address;
            word_status   <= !in_window ? 3'b001 : ready ? {1'b0, response[1:0]} : 3'b100;
          end
        end

        // burst fetch, as soon as the bus is free
        if (fetch_due && !busy && !latch) begin
          fetch_due <= 1'b0;
          bus_req   <= 1'b1;
          bus_we    <= 1'b0;
          bus_addr  <= address;
          bus_burst <= 1'b1;
          busy      <= 1'b1;
          owned     <= 1'b1;
        end
      end
    end

endmodule
