// Constants shared by the management block's statistics path.
package mgmt_pkg;

  localparam int COUNTERS = 19;                     // indexes 0 to 18
  localparam logic [4:0] CLEAR_INDEX = 5'd31;

  // PAIR COUNTERS
  // Word 32 + 8 kind + input of the counter RAM, and offset 0x20 + 8 kind +
  // input in the counter window, so the offset is the RAM address.
  localparam logic [5:0] PAIR_BASE        = 6'h20;
  localparam logic [5:0] PAIR_CLEAR_INDEX = 6'h3F;

  // STATISTICS OPERATIONS
  localparam logic [2:0] OP_COUNTER    = 3'd0;
  localparam logic [2:0] OP_CLEAR      = 3'd1;
  localparam logic [2:0] OP_RING       = 3'd2;
  localparam logic [2:0] OP_META       = 3'd3;
  localparam logic [2:0] OP_COUNT      = 3'd4;
  localparam logic [2:0] OP_PAIR_CLEAR = 3'd5;

  // largest value each pending increment must hold between two visits
  function automatic logic [8:0] pending_mask(input int index);
    case (index)
      3:       return 9'h03F;   // bytes corrected, up to 2 cells of 15
      5:       return 9'h1FF;   // code violations, up to 2 cells of 127
      default: return 9'h007;
    endcase
  endfunction

endpackage
