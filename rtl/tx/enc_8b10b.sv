// 8b/10b encoder for one lane, with its own running disparity.
module enc_8b10b (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,   // code group taken, update the disparity
  input  logic [17:0] form,     // from enc_8b10b_form, for the symbol of this cycle
  output logic [9:0]  code      // bit 0 is code bit a, sent first
);

  logic       rd_positive;      // running disparity, negative after reset
  logic [5:0] base6;
  logic       flip6;
  logic       balanced6;
  logic       alternate_low;
  logic       alternate_high;
  logic       k;
  logic [3:0] base4;
  logic       seven;
  logic       flip4;
  logic       balanced4;
  logic [5:0] code6;            // abcdei in bits 5:0, a in bit 5
  logic [3:0] code4;            // fghj, f in bit 3
  logic       rd_middle;
  logic       alternate;
  logic [3:0] chosen4;
  logic       rd_next;

  assign {base6, flip6, balanced6, alternate_low, alternate_high, k, base4, seven, flip4, balanced4} = form;

  // 6B SUB-BLOCK
  assign code6     = (rd_positive && flip6) ? ~base6 : base6;
  assign rd_middle = balanced6 ? rd_positive : !rd_positive;

  // 4B SUB-BLOCK
  // Only D.x.7 and Kx.7 have an alternate form, and it has the same ones count.
  assign alternate = k || (!rd_middle && alternate_low) || (rd_middle && alternate_high);
  assign chosen4   = (seven && alternate) ? 4'b0111 : base4;
  assign code4     = (rd_middle && flip4) ? ~chosen4 : chosen4;
  assign rd_next   = balanced4 ? rd_middle : !rd_middle;

  // BIT ORDER
  assign code = {code4[0], code4[1], code4[2], code4[3],
                 code6[0], code6[1], code6[2], code6[3], code6[4], code6[5]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      rd_positive <= 1'b0;
    else if (enable) rd_positive <= rd_next;

endmodule

// Disparity-independent part of the 8b/10b code of one symbol, kept in the
// file of the encoder that reads it.
/* verilator lint_off DECLFILENAME */
module enc_8b10b_form (
  input  logic [7:0]  data,
  input  logic        k,        // control symbol, K28.y or Kx.7
  output logic [17:0] form      // to enc_8b10b
);

  // 5B/6B, FORM FOR NEGATIVE DISPARITY
  function automatic logic [5:0] form6(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3B/4B, FORM FOR NEGATIVE DISPARITY
  function automatic logic [3:0] form4(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;         // D.x.P7, the alternate is chosen with the disparity
    endcase
  endfunction

  function automatic logic balanced6(input logic [5:0] value);
    return $countones(value) == 3;
  endfunction

  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic [5:0] base6;
  logic [3:0] base4;
  logic       flip4;

  assign x   = data[4:0];
  assign y   = data[7:5];
  assign k28 = k && x == 5'd28;

  // 4B FORM
  // K28.y with a balanced y uses the complement of the data form.
  always_comb begin
    base4 = form4(y);
    flip4 = y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7;
    if (k28 && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6)) begin
      base4 = ~base4;
      flip4 = 1'b1;
    end
  end

  // 6B FORM
  // D.07 is balanced but still has two forms.
  assign base6 = k28 ? 6'b001111 : form6(x);

  assign form = {base6,
                 !balanced6(base6) || (!k28 && x == 5'd7),
                 balanced6(base6),
                 x == 5'd17 || x == 5'd18 || x == 5'd20,
                 x == 5'd11 || x == 5'd13 || x == 5'd14,
                 k,
                 base4,
                 y == 3'd7,
                 flip4,
                 $countones(base4) == 2};

endmodule
/* verilator lint_on DECLFILENAME */
