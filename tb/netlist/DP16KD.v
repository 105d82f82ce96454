// Behavioural model of the ECP5 DP16KD block RAM in its 18 and 9 bit modes.
`timescale 1ns / 1ps
/* verilator lint_off MULTIDRIVEN */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // The array is kept as 1024 words of 18 bits. A 9-bit port takes word
  // address AD[13:4] and half AD[3], half 0 being bits 8:0, which is the
  // layout that the yosys mapping assumes. AD[1:0] are the byte write
  // enables of an 18-bit port.
  reg [17:0] memory [0:1023];

  function [319:0] initval(input integer index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer word;
  initial begin
    if ((DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9) || (DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9)) begin
      $display("%m: DP16KD model supports only 18 and 9 bit ports");
      $finish;
    end
    if (RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE != "ASYNC") begin
      $display("%m: DP16KD model supports an asynchronous reset only with asynchronous release");
      $finish;
    end
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = initval(word / 16) >> (20 * (word % 16));
  end

  // CHIP SELECT
  // Bit 0 of each ASCII digit of "0bXYZ" is the digit's value.
  localparam [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  wire        clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        active_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  wire        active_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
  wire        reset_a  = RSTA;
  wire        reset_b  = RSTB;
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // word after a write of data to a port of the given width
  function [17:0] merged(input [17:0] old, input [17:0] data, input [13:0] address, input integer width);
    begin
      merged = old;
      if (width == 9) begin
        if (address[3]) merged[17:9] = data[8:0];
        else            merged[8:0]  = data[8:0];
      end else begin
        if (address[0]) merged[8:0]  = data[8:0];
        if (address[1]) merged[17:9] = data[17:9];
      end
    end
  endfunction

  function [17:0] view(input [17:0] stored, input [13:0] address, input integer width);
    view = (width == 9) ? {9'd0, address[3] ? stored[17:9] : stored[8:0]} : stored;
  endfunction

  // PORT A
  // A synchronous reset clears the output latch whatever CE is and blocks
  // the write of that edge. An asynchronous one clears only the outputs.
  reg [17:0] latch_a;
  reg [17:0] register_a;

  initial begin
    latch_a    = 18'd0;
    register_a = 18'd0;
  end

  always @(posedge clock_a)
    if (active_a && WEA && !(RESETMODE == "SYNC" && reset_a))
      memory[address_a[13:4]] <= merged(memory[address_a[13:4]], data_in_a, address_a, DATA_WIDTH_A);

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || reset_a)
      latch_a <= 18'd0;
    else if (active_a && !WEA)
      latch_a <= view(memory[address_a[13:4]], address_a, DATA_WIDTH_A);
    else if (active_a && WRITEMODE_A == "READBEFOREWRITE")
      latch_a <= view(memory[address_a[13:4]], address_a, DATA_WIDTH_A);
    else if (active_a && WRITEMODE_A == "WRITETHROUGH")
      latch_a <= view(merged(memory[address_a[13:4]], data_in_a, address_a, DATA_WIDTH_A),
                         address_a, DATA_WIDTH_A);

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || reset_a) register_a <= 18'd0;
    else if (OCEA)               register_a <= latch_a;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0}
    = (REGMODE_A == "OUTREG") ? register_a : latch_a;

  // PORT B
  reg [17:0] latch_b;
  reg [17:0] register_b;

  initial begin
    latch_b    = 18'd0;
    register_b = 18'd0;
  end

  always @(posedge clock_b)
    if (active_b && WEB && !(RESETMODE == "SYNC" && reset_b))
      memory[address_b[13:4]] <= merged(memory[address_b[13:4]], data_in_b, address_b, DATA_WIDTH_B);

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || reset_b)
      latch_b <= 18'd0;
    else if (active_b && !WEB)
      latch_b <= view(memory[address_b[13:4]], address_b, DATA_WIDTH_B);
    else if (active_b && WRITEMODE_B == "READBEFOREWRITE")
      latch_b <= view(memory[address_b[13:4]], address_b, DATA_WIDTH_B);
    else if (active_b && WRITEMODE_B == "WRITETHROUGH")
      latch_b <= view(merged(memory[address_b[13:4]], data_in_b, address_b, DATA_WIDTH_B),
                         address_b, DATA_WIDTH_B);

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || reset_b) register_b <= 18'd0;
    else if (OCEB)               register_b <= latch_b;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0}
    = (REGMODE_B == "OUTREG") ? register_b : latch_b;

endmodule
