package tb_8b10b_pkg;

  // TABLES AT NEGATIVE DISPARITY, a AND f FIRST

  function automatic logic [5:0] six_negative(input logic [4:0] x);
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

  function automatic logic [3:0] four_negative(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // K28.y at negative disparity
  function automatic logic [3:0] four_k28(input logic [2:0] y);
    case (y)
      3'd0: return 4'b0100;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b0011;
      3'd4: return 4'b0010;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1000;
    endcase
  endfunction

  function automatic int count_ones(input logic [9:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 10; i++) total += value[i];
    return total;
  endfunction

  function automatic bit is_control(input logic [7:0] value);
    return value[4:0] == 5'd28
        || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // Returns {rd_after, code}, code bit 0 being code bit a. rd is 1 for
  // positive running disparity.
  function automatic logic [10:0] encode(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;       // a in bit 5
    logic [3:0] four;      // f in bit 3
    logic [9:0] wire_order;
    logic [9:0] code;
    logic       rd_six;
    logic       alternate;
    int         six_ones;
    x = value[4:0];
    y = value[7:5];
    if (k) begin
      if (x == 5'd28) wire_order = {6'b001111, four_k28(y)};
      else            wire_order = {six_negative(x), 4'b1000};
      if (rd) wire_order = ~wire_order;
    end else begin
      six      = six_negative(x);
      six_ones = count_ones({4'b0000, six});
      if (rd && (six_ones != 3 || x == 5'd7)) six = ~six;
      six_ones = count_ones({4'b0000, six});
      rd_six   = six_ones == 4 ? 1'b1 : six_ones == 2 ? 1'b0 : rd;
      alternate = y == 3'd7 && (rd_six ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                                       : (x == 5'd17 || x == 5'd18 || x == 5'd20));
      four = four_negative(y, alternate);
      if (rd_six && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) four = ~four;
      wire_order = {six, four};
    end
    for (int i = 0; i < 10; i++) code[i] = wire_order[9 - i];
    case (count_ones(code))
      6:       return {1'b1, code};
      4:       return {1'b0, code};
      default: return {rd, code};
    endcase
  endfunction

endpackage
