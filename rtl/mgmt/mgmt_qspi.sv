// QSPI register port, sampled by clk_mgmt.
module mgmt_qspi (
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
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic        bus_in_reset,
  input  logic [31:0] bus_rdata,
  output logic        write_refused
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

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

  qspi_state_t state;
  logic [3:0]  count;
  logic [27:0] shift;
  logic [31:0] shifted;
  logic [23:0] address;
  logic        read;
  logic        busy;           // an access is in flight on the bus
  logic        owned;          // and this transfer waits for it
  logic        ready;
  logic        kept;           // finished read that no transfer took yet
  logic [11:0] kept_age;
  logic [39:0] response;
  logic [39:0] out_shift;

  assign shifted = {shift, io_now};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= WAIT_DESELECT;
      count         <= '0;
      shift         <= '0;
      address       <= '0;
      read          <= 1'b0;
      busy          <= 1'b0;
      owned         <= 1'b0;
      ready         <= 1'b0;
      kept          <= 1'b0;
      kept_age      <= '0;
      response      <= '0;
      out_shift     <= '0;
      io_out        <= '0;
      io_oe         <= '0;
      bus_req       <= 1'b0;
      bus_we        <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
      write_refused <= 1'b0;
    end else begin
      bus_req       <= 1'b0;
      write_refused <= 1'b0;

      // bus completion
      // A read that finished after its transfer is kept for a retry of the
      // same address for up to 4096 cycles (164 us), so a slow target can
      // still be read.
      if (bus_ack) begin
        busy     <= 1'b0;
        ready    <= owned;
        kept     <= !owned && !bus_we;
        kept_age <= '0;
        response <= {bus_rdata, 1'b1, 5'b0, bus_in_reset, bus_err};
      end else if (kept) begin
        kept_age <= kept_age + 1'b1;
        if (&kept_age) kept <= 1'b0;
      end

      if (cs_n_now) begin
        state <= IDLE;
        owned <= 1'b0;
        io_oe <= '0;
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
                read  <= shifted[7:0] == CMD_READ;
                if (shifted[7:0] == CMD_WRITE || shifted[7:0] == CMD_READ) state <= ADDRESS;
                else                                                       state <= IGNORE;
              end
            end

          ADDRESS:
            if (rise) begin
              shift <= shifted[27:0];
              count <= count + 1'b1;
              if (count == 4'd5) begin
                count   <= '0;
                address <= shifted[23:0];
                if (!read) begin
                  state <= WRITE_DATA;
                end else begin
                  state <= DUMMY;
                  kept  <= 1'b0;
                  if (busy && !bus_we && bus_addr == shifted[23:0]) begin
                    // join the unfinished read of the previous transfer
                    if (bus_ack) ready <= 1'b1;
                    else         owned <= 1'b1;
                  end else if (!busy && kept && bus_addr == shifted[23:0]) begin
                    ready <= 1'b1;
                  end else if (!busy) begin
                    bus_req  <= 1'b1;
                    bus_we   <= 1'b0;
                    bus_addr <= shifted[23:0];
                    busy     <= 1'b1;
                    owned    <= 1'b1;
                  end
                end
              end
            end

          WRITE_DATA:
            if (rise) begin
              shift <= shifted[27:0];
              count <= count + 1'b1;
              if (count == 4'd7) begin
                state <= IGNORE;
                kept  <= 1'b0;
                if (!busy) begin
                  bus_req   <= 1'b1;
                  bus_we    <= 1'b1;
                  bus_addr  <= address;
                  bus_wdata <= shifted;
                  busy      <= 1'b1;
                  owned     <= 1'b1;
                end else begin
                  write_refused <= 1'b1;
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
            end else if (fall && count == 4'd8) begin
              state     <= READ_DATA;
              count     <= 4'd1;
              owned     <= 1'b0;
              io_out    <= ready ? response[39:36] : 4'h0;
              out_shift <= ready ? {response[35:0], 4'h0} : '0;
            end

          READ_DATA:
            if (fall) begin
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
      end
    end

endmodule
