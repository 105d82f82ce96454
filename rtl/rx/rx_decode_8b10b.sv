// 8b/10b code-group decoder, giving the part that does not depend on the running disparity.
module rx_decode_8b10b (
  input  logic       clk,
  input  logic [9:0] code,        // bit 0 is code bit a, outputs follow one cycle later
  output logic [7:0] data,        // 0 for a violation
  output logic       k,
  output logic       valid_neg,   // in the code table at negative disparity
  output logic       valid_pos,
  output logic       heavy,       // more ones than zeros
  output logic       light        // fewer ones than zeros
);

  // SUB-BLOCKS IN WIRE ORDER
  // Ascending ranges let the tables below read in transmission order.
  /* verilator lint_off ASCRANGE */
  logic [0:5] six;    // a b c d e i
  logic [0:3] four;   // f g h j
  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 6B/5B TABLE
  // {known, K28, value} of a 6b block, a first
  function automatic logic [6:0] six_entry(input logic [0:5] block);
    case (block)
      6'b100111, 6'b011000:  return {2'b10, 5'd0};
      6'b011101, 6'b100010:  return {2'b10, 5'd1};
      6'b101101, 6'b010010:  return {2'b10, 5'd2};
      6'b110001:             return {2'b10, 5'd3};
      6'b110101, 6'b001010:  return {2'b10, 5'd4};
      6'b101001:             return {2'b10, 5'd5};
      6'b011001:             return {2'b10, 5'd6};
      6'b111000, 6'b000111:  return {2'b10, 5'd7};
      6'b111001, 6'b000110:  return {2'b10, 5'd8};
      6'b100101:             return {2'b10, 5'd9};
      6'b010101:             return {2'b10, 5'd10};
      6'b110100:             return {2'b10, 5'd11};
      6'b001101:             return {2'b10, 5'd12};
      6'b101100:             return {2'b10, 5'd13};
      6'b011100:             return {2'b10, 5'd14};
      6'b010111, 6'b101000:  return {2'b10, 5'd15};
      6'b011011, 6'b100100:  return {2'b10, 5'd16};
      6'b100011:             return {2'b10, 5'd17};
      6'b010011:             return {2'b10, 5'd18};
      6'b110010:             return {2'b10, 5'd19};
      6'b001011:             return {2'b10, 5'd20};
      6'b101010:             return {2'b10, 5'd21};
      6'b011010:             return {2'b10, 5'd22};
      6'b111010, 6'b000101:  return {2'b10, 5'd23};
      6'b110011, 6'b001100:  return {2'b10, 5'd24};
      6'b100110:             return {2'b10, 5'd25};
      6'b010110:             return {2'b10, 5'd26};
      6'b110110, 6'b001001:  return {2'b10, 5'd27};
      6'b001110:             return {2'b10, 5'd28};
      6'b101110, 6'b010001:  return {2'b10, 5'd29};
      6'b011110, 6'b100001:  return {2'b10, 5'd30};
      6'b101011, 6'b010100:  return {2'b10, 5'd31};
      6'b001111, 6'b110000:  return {2'b11, 5'd28};
      default:               return {2'b00, 5'd0};
    endcase
  endfunction

  // The table is laid out at elaboration and read by index, because
  // synthesis maps a plain truth table into fewer LUTs than the case tree.
  function automatic logic [511:0] six_table();
    logic [511:0] entries;
    for (int index = 0; index < 64; index++)
      entries[8 * index +: 8] = {1'b0, six_entry(6'(index))};
    return entries;
  endfunction

  localparam logic [511:0] SIX_TABLE = six_table();

  logic [4:0] value5;
  logic       six_known;
  logic       six_k28;

  assign {six_known, six_k28, value5} = SIX_TABLE[{six, 3'b000} +: 7];

  // ONES COUNTS
  logic [2:0] six_ones;
  logic [3:0] code_ones;
  always_comb begin
    six_ones = 3'd0;
    for (int i = 0; i < 6; i++) six_ones = six_ones + 3'(code[i]);
    code_ones = 4'(six_ones);
    for (int i = 6; i < 10; i++) code_ones = code_ones + 4'(code[i]);
  end

  // RD AFTER THE 6B SUB-BLOCK
  // An unbalanced 6b block sets the disparity. D.07 is balanced but has one
  // form per disparity.
  logic six_ok_neg, six_ok_pos;
  logic six_rd_neg, six_rd_pos;
  always_comb begin
    six_ok_neg = six_known && (six_ones == 3'd4 || (six_ones == 3'd3 && six != 6'b000111));
    six_ok_pos = six_known && (six_ones == 3'd2 || (six_ones == 3'd3 && six != 6'b111000));
    six_rd_neg = (six_ones == 3'd4);
    six_rd_pos = (six_ones != 3'd2);
  end

  // The 4b block after K28 at positive disparity is the complement of the
  // one sent at negative disparity, so it is decoded complemented.
  logic [0:3] four_k;
  logic [0:3] four_in;
  /* verilator lint_on ASCRANGE */
  assign four_k  = (six == 6'b110000) ? ~four : four;
  assign four_in = six_k28 ? four_k : four;

  // 4B/3B TABLE
  // The value and form do not depend on the disparity. A 4b block with
  // disparity, and x.3 which is balanced, is only valid after a 6b block
  // that left the opposite disparity.
  logic [2:0] value3;
  logic       four_known;
  logic       four_after_neg;   // only valid after negative disparity
  logic       four_after_pos;
  logic       primary;          // D.x.P7 form
  logic       alternate;        // D.x.A7 or K.x.7 form

  always_comb begin
    four_known     = 1'b1;
    four_after_neg = 1'b0;
    four_after_pos = 1'b0;
    primary        = 1'b0;
    alternate      = 1'b0;
    value3         = 3'd0;
    case (four_in)
      4'b1011: begin value3 = 3'd0; four_after_neg = 1'b1; end
      4'b0100: begin value3 = 3'd0; four_after_pos = 1'b1; end
      4'b1001:       value3 = 3'd1;
      4'b0101:       value3 = 3'd2;
      4'b1100: begin value3 = 3'd3; four_after_neg = 1'b1; end
      4'b0011: begin value3 = 3'd3; four_after_pos = 1'b1; end
      4'b1101: begin value3 = 3'd4; four_after_neg = 1'b1; end
      4'b0010: begin value3 = 3'd4; four_after_pos = 1'b1; end
      4'b1010:       value3 = 3'd5;
      4'b0110:       value3 = 3'd6;
      4'b1110: begin value3 = 3'd7; four_after_neg = 1'b1; primary   = 1'b1; end
      4'b0001: begin value3 = 3'd7; four_after_pos = 1'b1; primary   = 1'b1; end
      4'b0111: begin value3 = 3'd7; four_after_neg = 1'b1; alternate = 1'b1; end
      4'b1000: begin value3 = 3'd7; four_after_pos = 1'b1; alternate = 1'b1; end
      default:       four_known = 1'b0;
    endcase
  end

  // ALTERNATE 7 RULES
  // D.x.A7 is used for x = 17, 18, 20 at negative and x = 11, 13, 14 at
  // positive disparity. K.x.7 exists for x = 23, 27, 29, 30 and 28.
  logic alt_neg_x, alt_pos_x, k_x7;
  assign alt_neg_x = (value5 == 5'd17 || value5 == 5'd18 || value5 == 5'd20);
  assign alt_pos_x = (value5 == 5'd11 || value5 == 5'd13 || value5 == 5'd14);
  assign k_x7      = (value5 == 5'd23 || value5 == 5'd27 || value5 == 5'd29 || value5 == 5'd30);

  // TABLE STAGE REGISTER
  logic [4:0] value5_q;
  logic [2:0] value3_q;
  logic       six_k28_q;
  logic       six_ok_neg_q, six_ok_pos_q;
  logic       six_rd_neg_q, six_rd_pos_q;
  logic       four_known_q, four_after_neg_q, four_after_pos_q;
  logic       primary_q, alternate_q;
  logic       alt_neg_x_q, alt_pos_x_q, k_x7_q;

  always_ff @(posedge clk) begin
    value5_q         <= value5;
    value3_q         <= value3;
    six_k28_q        <= six_k28;
    six_ok_neg_q     <= six_ok_neg;
    six_ok_pos_q     <= six_ok_pos;
    six_rd_neg_q     <= six_rd_neg;
    six_rd_pos_q     <= six_rd_pos;
    four_known_q     <= four_known;
    four_after_neg_q <= four_after_neg;
    four_after_pos_q <= four_after_pos;
    primary_q        <= primary;
    alternate_q      <= alternate;
    alt_neg_x_q      <= alt_neg_x;
    alt_pos_x_q      <= alt_pos_x;
    k_x7_q           <= k_x7;
    heavy            <= code_ones > 4'd5;
    light            <= code_ones < 4'd5;
  end

  // {4b valid, form valid} for a 6b block that left disparity rd6
  function automatic logic [1:0] four_check(input logic rd6, input logic known, input logic after_neg,
                                            input logic after_pos, input logic k28, input logic is_primary,
                                            input logic is_alternate, input logic alt_neg,
                                            input logic alt_pos, input logic k_x);
    logic wants_alternate;
    logic form_ok;
    wants_alternate = rd6 ? alt_pos : alt_neg;
    if (k28)               form_ok = !is_primary;
    else if (is_alternate) form_ok = wants_alternate || k_x;
    else if (is_primary)   form_ok = !wants_alternate;
    else                   form_ok = 1'b1;
    return {known && !(rd6 ? after_neg : after_pos), form_ok};
  endfunction

  // VALIDITY AT EITHER DISPARITY
  // K28 is decoded as if its 6b block left positive disparity.
  logic [1:0] check_neg, check_pos;

  assign check_neg = four_check(six_k28_q || six_rd_neg_q, four_known_q, four_after_neg_q,
                                four_after_pos_q, six_k28_q, primary_q, alternate_q,
                                alt_neg_x_q, alt_pos_x_q, k_x7_q);
  assign check_pos = four_check(six_k28_q || six_rd_pos_q, four_known_q, four_after_neg_q,
                                four_after_pos_q, six_k28_q, primary_q, alternate_q,
                                alt_neg_x_q, alt_pos_x_q, k_x7_q);
  assign valid_neg = six_ok_neg_q && &check_neg;
  assign valid_pos = six_ok_pos_q && &check_pos;

  // OUTPUTS
  // A violation decodes as data byte 0. Data and k do not depend on the
  // disparity, so rx_disparity can settle it a cycle later.
  logic code_error;
  assign code_error = !(valid_neg || valid_pos);
  assign data       = code_error ? 8'h00 : {value3_q, value5_q};
  assign k          = !code_error && (six_k28_q || (alternate_q && k_x7_q));

endmodule
