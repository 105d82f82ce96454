// Receive gearbox ring from clk_link (4 bits a lane) to clk_sym (5 bits a lane).
module rx_ring #(
  parameter int DEPTH = 4               // 20-bit entries per lane
) (
  input  logic       clk_link,
  input  logic       rst_link_n,
  input  logic [7:0] write_data,        // IDDRX2F Q3..Q0 of lane 0 in 3:0, Q0 earliest
  input  logic       clk_sym,
  input  logic       rst_sym_n,
  output logic [9:0] read_bits,         // lane 0 in 4:0, bit 0 earliest
  output logic       read_valid,
  output logic       running            // clk_sym, ring started and no reset seen since
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // The read starts START_WAIT cycles after it sees the write start. An entry
  // is written every 40 ns and overwritten DEPTH entries later, so the read
  // trails the write by 20 ns x DEPTH, plus or minus 10 ns of synchronizer
  // uncertainty.
  localparam int START_WAIT = 2 * DEPTH + 1;
  localparam int WAIT_BITS  = $clog2(START_WAIT);

  // SHARED RESET
  // Either side's reset stops both pointers. Each side takes the other's
  // reset through its own synchronizer, so the ring always restarts from the
  // handshake below with both pointers at zero.
  logic both_n;
  logic link_n;
  logic sym_n;

  assign both_n = rst_link_n && rst_sym_n;

  reset_sync link_reset (.clk(clk_link), .rst_in_n(both_n), .rst_out_n(link_n));
  reset_sync sym_reset  (.clk(clk_sym),  .rst_in_n(both_n), .rst_out_n(sym_n));

  // START HANDSHAKE
  logic sym_ready;
  logic ready_meta, ready_sync;
  logic write_running;
  logic running_meta, running_sync;

  always_ff @(posedge clk_sym or negedge sym_n)
    if (!sym_n) sym_ready <= 1'b0;
    else        sym_ready <= 1'b1;

  always_ff @(posedge clk_link or negedge link_n)
    if (!link_n) {ready_sync, ready_meta} <= 2'b00;
    else         {ready_sync, ready_meta} <= {ready_meta, sym_ready};

  always_ff @(posedge clk_link or negedge link_n)
    if (!link_n)         write_running <= 1'b0;
    else if (ready_sync) write_running <= 1'b1;

  always_ff @(posedge clk_sym or negedge sym_n)
    if (!sym_n) {running_sync, running_meta} <= 2'b00;
    else        {running_sync, running_meta} <= {running_meta, write_running};

  // WRITE SIDE
  logic [39:0]             ring [DEPTH];
  logic [2:0]              nibble;
  logic [15:0]             gather0, gather1;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    write_strobe;

  assign write_strobe = write_running && nibble == 3'd4;

  always_ff @(posedge clk_link or negedge link_n)
    if (!link_n) begin
      nibble        <= '0;
      gather0       <= '0;
      gather1       <= '0;
      write_pointer <= '0;
    end else if (write_running) begin
      nibble <= write_strobe ? 3'd0 : nibble + 3'd1;
      case (nibble)
        3'd0:    begin gather0[3:0]   <= write_data[3:0]; gather1[3:0]   <= write_data[7:4]; end
        3'd1:    begin gather0[7:4]   <= write_data[3:0]; gather1[7:4]   <= write_data[7:4]; end
        3'd2:    begin gather0[11:8]  <= write_data[3:0]; gather1[11:8]  <= write_data[7:4]; end
        3'd3:    begin gather0[15:12] <= write_data[3:0]; gather1[15:12] <= write_data[7:4]; end
        default: write_pointer <= write_pointer + 1'b1;
      endcase
    end

  always_ff @(posedge clk_link)
    if (write_strobe)
      ring[write_pointer] <= {write_data[7:4], gather1, write_data[3:0], gather0};

  // READ SIDE
  // ring[read_pointer] is a mesochronous path. It is safe by the distance
  // set above, not by static timing.
  logic [WAIT_BITS-1:0]          wait_count;
  logic                          read_running;
  logic [1:0]                    phase;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic                          read_strobe;
  logic                          loaded;
  logic [39:0]                   hold;

  assign read_strobe = read_running && phase == 2'd0;
  assign running     = read_running;

  always_ff @(posedge clk_sym or negedge sym_n)
    if (!sym_n) begin
      wait_count   <= '0;
      read_running <= 1'b0;
    end else if (running_sync && !read_running) begin
      wait_count <= wait_count + 1'b1;
      if (wait_count == WAIT_BITS'(START_WAIT - 1))
        read_running <= 1'b1;
    end

  always_ff @(posedge clk_sym or negedge sym_n)
    if (!sym_n) begin
      phase        <= '0;
      read_pointer <= '0;
      loaded       <= 1'b0;
      hold         <= '0;
      read_bits    <= '0;
      read_valid   <= 1'b0;
    end else if (read_running) begin
      phase <= phase + 2'd1;
      if (read_strobe) begin
        hold         <= ring[read_pointer];
        read_pointer <= read_pointer + 1'b1;
        loaded       <= 1'b1;
      end
      case (phase)
        2'd1:    read_bits <= {hold[24:20], hold[4:0]};
        2'd2:    read_bits <= {hold[29:25], hold[9:5]};
        2'd3:    read_bits <= {hold[34:30], hold[14:10]};
        default: read_bits <= {hold[39:35], hold[19:15]};
      endcase
      read_valid <= loaded;
    end

endmodule
