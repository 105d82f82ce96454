// Dual-clock block RAM with a read/write port A and a read port B, for one DP16KD.
module core_ram #(
  parameter int A_WIDTH   = 18,
  parameter int A_ADDR    = 10,
  parameter int B_WIDTH   = 18,   // A_WIDTH or A_WIDTH / 2
  parameter bit A_CLEAR   = 1'b0, // port A data reads zero after an edge with en_a low
  parameter bit B_OUTREG  = 1'b0, // port B data one more cycle later, from the RAM's output register
  parameter int COLLISION = 10    // simulation time units
) (
  input  logic                  clk_a,
  input  logic                  en_a,
  input  logic                  we_a,
  input  logic [A_ADDR-1:0]     addr_a,
  input  logic [A_WIDTH-1:0]    wdata_a,
  output logic [A_WIDTH-1:0]    rdata_a,
  input  logic                  clk_b,
  input  logic                  en_b,
  input  logic [A_ADDR+A_WIDTH/B_WIDTH-2:0] addr_b,
  output logic [B_WIDTH-1:0]    rdata_b
);

  localparam int RATIO  = A_WIDTH / B_WIDTH;
  localparam int SELECT = (RATIO == 2) ? 1 : 0;
  localparam int B_ADDR = A_ADDR + SELECT;

  // yosys infers no output register, so that case takes the primitive
`ifdef SYNTHESIS
  localparam bit PRIMITIVE = B_OUTREG;
`else
  localparam bit PRIMITIVE = 1'b0;
`endif

  if ((B_OUTREG || A_CLEAR) && (A_WIDTH != 18 || B_WIDTH != 18 || A_ADDR != 10)) begin : g_bad_shape
    $error("core_ram with B_OUTREG or A_CLEAR is built only as 1024 x 18");
  end

  if (PRIMITIVE) begin : g_primitive
    logic [17:0] data_a;
    logic [17:0] data_b;

    // 1024 x 18 on both ports. The word address sits in AD[13:4], and in
    // this width AD[1:0] are the byte write enables. The synchronous read
    // reset clears port A's output latch on idle edges.
    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("READBEFOREWRITE"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("AUTO")
    ) u_dp16kd (
      .CLKA (clk_a), .CEA (en_a), .OCEA (1'b1), .WEA (we_a), .RSTA (A_CLEAR && !en_a),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (addr_a[9]), .ADA12 (addr_a[8]), .ADA11 (addr_a[7]), .ADA10 (addr_a[6]),
      .ADA9 (addr_a[5]), .ADA8 (addr_a[4]), .ADA7 (addr_a[3]), .ADA6 (addr_a[2]),
      .ADA5 (addr_a[1]), .ADA4 (addr_a[0]), .ADA3 (1'b0), .ADA2 (1'b0),
      .ADA1 (1'b1), .ADA0 (1'b1),
      .DIA17 (wdata_a[17]), .DIA16 (wdata_a[16]), .DIA15 (wdata_a[15]), .DIA14 (wdata_a[14]),
      .DIA13 (wdata_a[13]), .DIA12 (wdata_a[12]), .DIA11 (wdata_a[11]), .DIA10 (wdata_a[10]),
      .DIA9 (wdata_a[9]), .DIA8 (wdata_a[8]), .DIA7 (wdata_a[7]), .DIA6 (wdata_a[6]),
      .DIA5 (wdata_a[5]), .DIA4 (wdata_a[4]), .DIA3 (wdata_a[3]), .DIA2 (wdata_a[2]),
      .DIA1 (wdata_a[1]), .DIA0 (wdata_a[0]),
      .DOA17 (data_a[17]), .DOA16 (data_a[16]), .DOA15 (data_a[15]), .DOA14 (data_a[14]),
      .DOA13 (data_a[13]), .DOA12 (data_a[12]), .DOA11 (data_a[11]), .DOA10 (data_a[10]),
      .DOA9 (data_a[9]), .DOA8 (data_a[8]), .DOA7 (data_a[7]), .DOA6 (data_a[6]),
      .DOA5 (data_a[5]), .DOA4 (data_a[4]), .DOA3 (data_a[3]), .DOA2 (data_a[2]),
      .DOA1 (data_a[1]), .DOA0 (data_a[0]),
      .CLKB (clk_b), .CEB (en_b), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (addr_b[9]), .ADB12 (addr_b[8]), .ADB11 (addr_b[7]), .ADB10 (addr_b[6]),
      .ADB9 (addr_b[5]), .ADB8 (addr_b[4]), .ADB7 (addr_b[3]), .ADB6 (addr_b[2]),
      .ADB5 (addr_b[1]), .ADB4 (addr_b[0]), .ADB3 (1'b0), .ADB2 (1'b0),
      .ADB1 (1'b0), .ADB0 (1'b0),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (data_b[17]), .DOB16 (data_b[16]), .DOB15 (data_b[15]), .DOB14 (data_b[14]),
      .DOB13 (data_b[13]), .DOB12 (data_b[12]), .DOB11 (data_b[11]), .DOB10 (data_b[10]),
      .DOB9 (data_b[9]), .DOB8 (data_b[8]), .DOB7 (data_b[7]), .DOB6 (data_b[6]),
      .DOB5 (data_b[5]), .DOB4 (data_b[4]), .DOB3 (data_b[3]), .DOB2 (data_b[2]),
      .DOB1 (data_b[1]), .DOB0 (data_b[0])
    );

    assign rdata_a = data_a[A_WIDTH-1:0];
    assign rdata_b = data_b[B_WIDTH-1:0];

  end else begin : g_behavioural
    logic [B_WIDTH-1:0] mem [2**B_ADDR];

    initial
      for (int i = 0; i < 2**B_ADDR; i++) mem[i] = '0;

    // PORT A
    if (RATIO == 2) begin : g_wide
      always_ff @(posedge clk_a)
        if (en_a) begin
          for (int i = 0; i < 2; i++)
            if (we_a) mem[{addr_a, i[0]}] <= wdata_a[i*B_WIDTH +: B_WIDTH];
          for (int i = 0; i < 2; i++)
            rdata_a[i*B_WIDTH +: B_WIDTH] <= mem[{addr_a, i[0]}];
        end
    end else begin : g_equal
      always_ff @(posedge clk_a)
        if (en_a) begin
          if (we_a) mem[addr_a] <= wdata_a;
          rdata_a <= mem[addr_a];
        end else if (A_CLEAR) begin
          rdata_a <= '0;
        end
    end

    // PORT B
    logic [B_WIDTH-1:0] read_b;
    logic [B_WIDTH-1:0] data_b;

    always_ff @(posedge clk_b)
      if (en_b) read_b <= mem[addr_b];

`ifdef SYNTHESIS
    assign data_b = read_b;
`else
    // COLLISION MODEL
    // A port B read within COLLISION time units of a port A write to the
    // same word returns X, in either order, because the DP16KD gives
    // undefined data there and a plain behavioural array would hide it.
    // Blocking assignments let a write and a read on the same time step see
    // each other.
    realtime           write_time;
    realtime           read_time;
    logic [A_ADDR-1:0] write_word;
    logic [A_ADDR-1:0] read_word;
    logic              collided;

    initial begin
      write_time = -1.0e9;
      read_time  = -1.0e9;
      write_word = '0;
      read_word  = '0;
      collided   = 1'b0;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge clk_a)
      if (en_a && we_a) begin
        write_time = $realtime;
        write_word = addr_a;
        if (read_word === addr_a && $realtime - read_time < COLLISION) collided = 1'b1;
      end

    always @(posedge clk_b)
      if (en_b) begin
        read_time = $realtime;
        read_word = A_ADDR'(addr_b >> SELECT);
        collided  = (write_word === read_word && $realtime - write_time < COLLISION);
      end
    /* verilator lint_on BLKSEQ */

    assign data_b = collided ? 'x : read_b;
`endif

    if (B_OUTREG) begin : g_outreg
      always_ff @(posedge clk_b) rdata_b <= data_b;
    end else begin : g_direct
      assign rdata_b = data_b;
    end
  end

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 block RAM for read_slang, which sees no cell library.
// The attribute keeps it a blackbox for synth_ecp5 even without
// --empty-blackboxes.
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string RESETMODE    = "SYNC",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string GSR          = "ENABLED"
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
  input  logic ADA1, ADA0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
  input  logic DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output logic DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
  input  logic ADB1, ADB0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
  input  logic DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
  output logic DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
