// Block RAM with a read-write port on clk_a and a read port on clk_b.
module mgmt_stats_ram #(
  parameter int  ADDR_BITS        = 10,
  parameter int  WIDTH            = 16,
  parameter real COLLISION_WINDOW = 20.0   // ns, simulation only
) (
  input  logic                 clk_a,
  input  logic                 en_a,
  input  logic                 we_a,
  input  logic [ADDR_BITS-1:0] addr_a,
  input  logic [WIDTH-1:0]     din_a,
  output logic [WIDTH-1:0]     dout_a,
  input  logic                 clk_b,
  input  logic                 en_b,
  input  logic [ADDR_BITS-1:0] addr_b,
  output logic [WIDTH-1:0]     dout_b
);

  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];
  logic [WIDTH-1:0] read_b;

  // the bitstream configures block RAM to zero
  initial
    for (int i = 0; i < 2**ADDR_BITS; i++) memory[i] = '0;

  // Port A keeps its output during a write, so a write never disturbs the
  // value of the last read.
  always_ff @(posedge clk_a)
    if (en_a) begin
      if (we_a) memory[addr_a] <= din_a;
      else      dout_a         <= memory[addr_a];
    end

  always_ff @(posedge clk_b)
    if (en_b) read_b <= memory[addr_b];

`ifdef SYNTHESIS
  `define MGMT_STATS_RAM_SYNTHESIS
`elsif __slang__
  `define MGMT_STATS_RAM_SYNTHESIS
`endif

`ifdef MGMT_STATS_RAM_SYNTHESIS
  assign dout_b = read_b;
`else
  // COLLISION MODEL
  // A port B read within COLLISION_WINDOW of a port A write to the same
  // address returns X, whichever edge comes first. The tracking variables
  // use blocking assignments so that two edges in one time step see each
  // other.
  realtime              write_time;
  logic [ADDR_BITS-1:0] write_addr;
  realtime              read_time;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 read_hit;
  realtime              spoilt_read;
  int                   collisions;

  // Without a timescale of 1 ns or finer the window would round to zero
  // and no collision could ever be seen.
  initial begin
    if (COLLISION_WINDOW * 1ns <= 0.0)
      $fatal(1, "%m: the collision model needs a time precision of 1 ns or finer");
    write_time  = -1.0e9;
    write_addr  = '0;
    read_time   = -1.0e9;
    read_addr   = '0;
    read_hit    = 1'b0;
    spoilt_read = -2.0e9;
    collisions  = 0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_a)
    if (en_a && we_a) begin
      write_time = $realtime;
      write_addr = addr_a;
      if (read_addr == addr_a && write_time - read_time < COLLISION_WINDOW * 1ns) begin
        spoilt_read = read_time;
        collisions  = collisions + 1;
        $display("%t COLLISION %m write after read, address %0d", $realtime, addr_a);
      end
    end

  always @(posedge clk_b)
    if (en_b) begin
      read_time = $realtime;
      read_addr = addr_b;
      read_hit  = write_addr == addr_b && read_time - write_time < COLLISION_WINDOW * 1ns;
      if (read_hit) begin
        collisions = collisions + 1;
        $display("%t COLLISION %m read after write, address %0d", $realtime, addr_b);
      end
    end

  /* verilator lint_on BLKSEQ */

  assign dout_b = (read_hit || spoilt_read == read_time) ? 'x : read_b;
`endif

`undef MGMT_STATS_RAM_SYNTHESIS

endmodule
