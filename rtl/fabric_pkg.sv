// Shared constants of the cell format, calendar and register map.
package fabric_pkg;

  // CELL FORMAT
  localparam int LINKS          = 8;
  localparam int CELL_SYMBOLS   = 128;
  localparam int CELL_WORDS     = 64;   // two-byte words, one per lane pair
  localparam int CW_BYTES       = 126;  // RS codeword, cell symbols 2 to 127
  localparam int CW_WORDS       = 63;
  localparam int DATA_BYTES     = 110;  // header and payload
  localparam int DATA_WORDS     = 55;
  localparam int HDR_BYTES      = 6;
  localparam int PAYLOAD_BYTES  = 104;
  localparam int PARITY_BYTES   = 16;

  localparam logic [7:0] K28_5  = 8'hBC;
  localparam logic [7:0] K30_7  = 8'hFE;

  localparam logic [3:0] TYPE_DATA         = 4'h1;
  localparam logic [3:0] TYPE_IDLE         = 4'h2;
  localparam logic [3:0] TYPE_IDLE_UNSYNC  = 4'h3;

  localparam logic [7:0] CRC8_POLY   = 8'h07;
  localparam logic [7:0] CRC8_XOROUT = 8'h55;

  localparam logic [8:0] GF_POLY     = 9'h11D;

  // SLOT TIMING
  localparam int SLOT_CYCLES      = 128;  // clk_sym cycles per slot
  localparam int LATENCY_SLOTS    = 6;    // L, header slot in to header slot out
  localparam int DESKEW_ENTRIES   = 16;

  // CALENDAR ENTRY
  localparam int ENTRY_ENABLE     = 15;
  localparam int ENTRY_PORT_LSB   = 12;
  localparam int ENTRY_SOURCE_MSB = 11;

  // REGISTER MAP, word addresses
  localparam logic [23:0] REG_ID                = 24'h000000;
  localparam logic [23:0] REG_VERSION           = 24'h000001;
  localparam logic [23:0] REG_STATUS            = 24'h000002;
  localparam logic [23:0] REG_ALARM             = 24'h000003;
  localparam logic [23:0] REG_ALARM_MASK        = 24'h000004;
  localparam logic [23:0] REG_DOMAIN_RST        = 24'h000005;
  localparam logic [23:0] REG_LAST_STATUS       = 24'h000007;
  localparam logic [23:0] REG_FLIP              = 24'h000010;
  localparam logic [23:0] REG_TIMER             = 24'h000011;
  localparam logic [23:0] REG_COPY_STATUS       = 24'h000012;
  localparam logic [23:0] REG_COPY_FIRST        = 24'h000013;
  localparam logic [23:0] REG_LINK_BASE         = 24'h000020;  // + link
  localparam logic [23:0] REG_OFFSET_BASE       = 24'h000030;  // + link
  localparam logic [23:0] REG_LINK_MODE_BASE    = 24'h000040;  // + link
  localparam logic [23:0] REG_LANE_CONTROL_BASE = 24'h000050;  // + 2 link + lane

  localparam logic [3:0]  WIN_SHADOW      = 4'h1;  // addr[23:20]
  localparam logic [3:0]  WIN_PAGE        = 4'h2;
  localparam logic [3:0]  WIN_COUNTER     = 4'h3;
  localparam logic [3:0]  WIN_CAPTURE     = 4'h4;
  localparam logic [3:0]  WIN_LANE        = 4'h5;  // [6:4] link, [3] lane, [2:0] word

  // BURST WINDOWS, first and last word
  localparam logic [23:0] SHADOW_FIRST    = 24'h100000;
  localparam logic [23:0] SHADOW_LAST     = 24'h107FFF;
  localparam logic [23:0] PACKED_FIRST    = 24'h108000;  // [13:2] slot, [1:0] output pair
  localparam logic [23:0] PACKED_LAST     = 24'h10BFFF;
  localparam logic [23:0] PAGE_FIRST      = 24'h200000;
  localparam logic [23:0] PAGE_LAST       = 24'h20FFFF;

  // QSPI COMMANDS
  localparam logic [7:0]  CMD_WRITE       = 8'h02;
  localparam logic [7:0]  CMD_READ        = 8'h0B;
  localparam logic [7:0]  CMD_BURST_WRITE = 8'h32;
  localparam logic [7:0]  CMD_BURST_READ  = 8'h6B;

  localparam logic [31:0] ID_VALUE        = 32'h4354_444D;  // "CTDM"
  localparam logic [31:0] ERROR_VALUE     = 32'hDEAD_0BAD;  // read data of a refused access

endpackage
