// Transmit gearbox ring from clk_sym (5 bits a lane) to clk_link (4 bits a lane).
module tx_gearbox #(
  parameter int START_STAGES = 5        // clk_link flops from the start flag to the first read
) (
  input  logic       clk_sym,
  input  logic       rst_sym_n,         // both resets, released in clk_sym
  input  logic       clk_link,
  input  logic       rst_link_n,        // both resets, released in clk_link
  input  logic [9:0] chunk,             // lane 1 in 9:5, earliest bit in the low bit
  output logic       write_run,         // clk_sym
  output logic [7:0] gear_data          // clk_link, lane 1 in 7:4, D0 in the low bit
);

  // The ring holds 40 bits a lane, 80 ns of line time. Both pointers start at
  // bit 0 and each moves 0.5 bit/ns, so their distance is set once, by the
  // start below.
  localparam int SLOTS  = 8;            // 5-bit write slots
  localparam int GROUPS = 10;           // 4-bit read groups
  localparam int BITS   = 40;

  logic [9:0] ring [SLOTS];
  logic [2:0] write_slot;
  logic [3:0] read_group;

  // START HANDSHAKE
  // The link side raises link_ready once it is out of reset. The sym side
  // starts writing when it sees it, and the link side starts reading
  // START_STAGES clk_link cycles after it sees write_run.
  logic                    link_ready;
  logic [1:0]              ready_sync;
  logic [START_STAGES-1:0] start_pipe;
  logic                    read_run;

  always_ff @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) link_ready <= 1'b0;
    else             link_ready <= 1'b1;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) ready_sync <= '0;
    else            ready_sync <= {ready_sync[0], link_ready};

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) write_run <= 1'b0;
    else            write_run <= write_run | ready_sync[1];

  always_ff @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) start_pipe <= '0;
    else             start_pipe <= {start_pipe[START_STAGES-2:0], write_run};

  assign read_run = start_pipe[START_STAGES-1];

  // WRITE SIDE
  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      write_slot <= '0;
    end else if (write_run) begin
      write_slot <= (write_slot == 3'(SLOTS - 1)) ? '0 : write_slot + 3'd1;
    end

  // The ring itself has no reset. It is read only after the pointers restart.
  always_ff @(posedge clk_sym)
    if (write_run) ring[write_slot] <= chunk;

  // READ SIDE
  logic [BITS-1:0] lane0_bits;
  logic [BITS-1:0] lane1_bits;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      lane0_bits[5*s +: 5] = ring[s][4:0];
      lane1_bits[5*s +: 5] = ring[s][9:5];
    end

  // The ring flops change in clk_sym and are taken here in clk_link. The start
  // distance keeps every bit read at least 24 ns after it was written and
  // 34 ns before it is overwritten, whatever the phase between the clocks.
  always_ff @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) begin
      read_group <= '0;
      gear_data  <= '0;
    end else if (read_run) begin
      read_group <= (read_group == 4'(GROUPS - 1)) ? '0 : read_group + 4'd1;
      gear_data  <= {lane1_bits[4*read_group +: 4], lane0_bits[4*read_group +: 4]};
    end else begin
      gear_data  <= '0;
    end

`ifndef SYNTHESIS
  // RING DISTANCE CHECK
  // Every bit read must be between AGE_MIN and AGE_MAX ns old. The limits are
  // the designed window for this START_STAGES, so a start from the wrong
  // distance fails here even where the data would still come out right.
  // Ages are scaled by the measured clk_link period, which makes the check
  // independent of the time unit.
  localparam real AGE_MIN = 8.0 * START_STAGES - 10.0 - 6.0;
  localparam real AGE_MAX = 8.0 * START_STAGES - 2.0 + 8.0;

  realtime     write_time [SLOTS];
  realtime     last_link_edge;
  int unsigned ring_errors;             // read by testbenches
  int unsigned ring_reads;
  realtime     age_low;                 // zero until the first read
  realtime     age_high;

  always @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      for (int s = 0; s < SLOTS; s++) write_time[s] <= -1.0e12;
    end else if (write_run) begin
      write_time[write_slot] <= $realtime;
    end

  // verilator lint_off BLKSEQ
  always @(posedge clk_link) begin
    realtime    period;
    realtime    age;
    logic [2:0] slot;
    period = $realtime - last_link_edge;
    last_link_edge = $realtime;
    if (read_run && period > 0.0) begin
      ring_reads++;
      for (int b = 0; b < 4; b++) begin
        slot = 3'((4 * int'(read_group) + b) / 5);
        age  = ($realtime - write_time[slot]) * 8.0 / period;
        if (age < age_low || ring_reads == 1) age_low = age;
        if (age > age_high) age_high = age;
        if (age < AGE_MIN - 0.01 || age > AGE_MAX + 0.01) begin
          ring_errors++;
          $display("%m: ring bit %0d read %0.2f ns after its write, outside %0.1f to %0.1f ns at time %0t",
                   4 * int'(read_group) + b, age, AGE_MIN, AGE_MAX, $realtime);
        end
      end
    end
  end
  // verilator lint_on BLKSEQ
`endif

endmodule
