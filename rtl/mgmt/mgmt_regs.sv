// Register bus master, address decode and the management registers.
module mgmt_regs (
  input  logic         clk,
  input  logic         rst_n,              // board or soft reset
  input  logic         rst_board_n,
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [23:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic         bus_burst,          // leaves bits 1:0 of LAST_STATUS to the port
  output logic         bus_ack,
  output logic         bus_err,
  output logic         bus_in_reset,
  output logic [31:0]  bus_rdata,
  input  logic         write_refused,
  input  logic         outcome_valid,
  input  logic [1:0]   outcome,            // in reset, error
  input  logic         burst_refused,
  input  logic         burst_dropped,
  input  logic [23:0]  burst_address,
  output logic         core_req,
  output logic         core_we,
  output logic [23:0]  core_addr,
  output logic [31:0]  core_wdata,
  input  logic         core_ack,
  input  logic         core_err,
  input  logic [31:0]  core_rdata,
  output logic         stats_req,
  output logic         stats_we,
  output logic [23:0]  stats_addr,
  input  logic         stats_ack,
  input  logic         stats_err,
  input  logic         stats_in_reset,
  input  logic [31:0]  stats_rdata,
  output logic         lane_req,
  output logic         lane_we,
  output logic [23:0]  lane_addr,
  input  logic         lane_ack,
  input  logic         lane_err,
  input  logic         lane_in_reset,
  input  logic [31:0]  lane_rdata,
  output logic         register_write,     // LINK_MODE or LANE_CONTROL, to mgmt_lane
  input  logic [31:0]  register_rdata,
  input  logic         mode_reserved,
  input  logic         test_mode,
  input  logic         ref_ok,
  input  logic [1:0]   lock_ok,            // right in bit 0
  input  logic [1:0]   link_in_reset,      // right in bit 0
  input  logic         sym_in_reset,
  input  logic         dec_in_reset,
  input  logic         armed,
  input  logic         active_page,        // synchronized
  input  logic [160:0] mirror,             // tx_mode, rx_test, timer_acquired, live, rx_status
  input  logic [5:0]   alarm_set,          // clk_mgmt levels or pulses
  output logic [3:0]   domain_hold,
  output logic         soft_reset,
  output logic         alarm_n,
  output logic         link_alarm_n
);

  localparam logic [31:0] VERSION_VALUE = 32'h0001_0500;

  // MIRRORED STATUS
  logic [127:0] rx_status;
  logic [7:0]   live;
  logic         timer_acquired;
  logic [7:0]   rx_test;
  logic [15:0]  tx_mode;
  logic [7:0]   framed;

  assign {tx_mode, rx_test, timer_acquired, live, rx_status} = mirror;

  always_comb
    for (int n = 0; n < 8; n++) framed[n] = rx_status[16*n];

  // ADDRESS DECODE
  typedef enum logic [2:0] {TARGET_LOCAL, TARGET_CORE, TARGET_STATS, TARGET_LANE, TARGET_NONE} target_t;

  target_t     target;
  logic        page_zero;
  logic [7:0]  register;
  logic        local_ok;
  logic [31:0] local_rdata;
  logic [31:0] status_word;
  logic [2:0]  link;
  logic        lane_register;
  logic [5:0]  alarm;
  logic [5:0]  alarm_mask;
  logic [31:0] last_status;

  assign page_zero = bus_addr[23:8] == '0;
  assign register  = bus_addr[7:0];
  assign link      = register[2:0];

  assign status_word = {framed, live, 5'd0, test_mode, active_page, armed, timer_acquired,
                        dec_in_reset, sym_in_reset, link_in_reset[0], link_in_reset[1], lock_ok[1],
                        lock_ok[0], ref_ok};

  always_comb begin
    target      = TARGET_NONE;
    local_ok    = 1'b0;
    local_rdata = fabric_pkg::ERROR_VALUE;
    case (bus_addr[23:20])
      4'h0:
        if (page_zero) begin
          target = TARGET_LOCAL;
          case (register)
            fabric_pkg::REG_ID[7:0]:          begin local_ok = !bus_we; local_rdata = fabric_pkg::ID_VALUE; end
            fabric_pkg::REG_VERSION[7:0]:     begin local_ok = !bus_we; local_rdata = VERSION_VALUE; end
            fabric_pkg::REG_STATUS[7:0]:      begin local_ok = !bus_we; local_rdata = status_word; end
            fabric_pkg::REG_ALARM[7:0]:       begin local_ok = 1'b1;    local_rdata = {26'd0, alarm}; end
            fabric_pkg::REG_ALARM_MASK[7:0]:  begin local_ok = 1'b1;    local_rdata = {26'd0, alarm_mask}; end
            fabric_pkg::REG_DOMAIN_RST[7:0]:  begin local_ok = 1'b1;    local_rdata = {28'd0, domain_hold}; end
            fabric_pkg::REG_LAST_STATUS[7:0]: begin local_ok = !bus_we; local_rdata = last_status; end
            fabric_pkg::REG_FLIP[7:0], fabric_pkg::REG_TIMER[7:0], fabric_pkg::REG_COPY_STATUS[7:0],
            fabric_pkg::REG_COPY_FIRST[7:0]:
              target = TARGET_CORE;
            default:
              if (register[7:3] == fabric_pkg::REG_LINK_BASE[7:3]) begin
                local_ok    = !bus_we;
                local_rdata = {12'd0, tx_mode[2*link +: 2], rx_test[link], live[link],
                               rx_status[16*link +: 16]};
              end else if (register[7:3] == fabric_pkg::REG_OFFSET_BASE[7:3]) begin
                target = TARGET_CORE;
              end else if (register[7:3] == fabric_pkg::REG_LINK_MODE_BASE[7:3]) begin
                local_ok    = !(bus_we && mode_reserved);
                local_rdata = register_rdata;
              end else if (lane_register) begin
                local_ok    = 1'b1;
                local_rdata = register_rdata;
              end
          endcase
        end
      fabric_pkg::WIN_SHADOW, fabric_pkg::WIN_PAGE:       target = TARGET_CORE;
      fabric_pkg::WIN_COUNTER, fabric_pkg::WIN_CAPTURE:   target = TARGET_STATS;
      fabric_pkg::WIN_LANE:                               target = TARGET_LANE;
      default: ;
    endcase
  end

  // BUS MASTER
  typedef enum logic [1:0] {IDLE, CORE, STATS, LANE} master_state_t;

  master_state_t state;
  logic          local_write;
  logic          status_read;     // reads of LAST_STATUS leave it unchanged
  logic          completed;

  assign local_write = state == IDLE && bus_req && bus_we && target == TARGET_LOCAL && local_ok;
  assign status_read = state == IDLE && bus_req && !bus_we && page_zero
                    && register == fabric_pkg::REG_LAST_STATUS[7:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      bus_ack      <= 1'b0;
      bus_err      <= 1'b0;
      bus_in_reset <= 1'b0;
      bus_rdata    <= '0;
      core_req     <= 1'b0;
      core_we      <= 1'b0;
      core_addr    <= '0;
      core_wdata   <= '0;
      stats_req    <= 1'b0;
      stats_we     <= 1'b0;
      stats_addr   <= '0;
      lane_req     <= 1'b0;
      lane_we      <= 1'b0;
      lane_addr    <= '0;
    end else begin
      bus_ack   <= 1'b0;
      core_req  <= 1'b0;
      stats_req <= 1'b0;
      lane_req  <= 1'b0;
      case (state)
        IDLE:
          if (bus_req) begin
            case (target)
              TARGET_CORE: begin
                state      <= CORE;
                core_req   <= 1'b1;
                core_we    <= bus_we;
                core_addr  <= bus_addr;
                core_wdata <= bus_wdata;
              end
              TARGET_STATS: begin
                state      <= STATS;
                stats_req  <= 1'b1;
                stats_we   <= bus_we;
                stats_addr <= bus_addr;
              end
              TARGET_LANE: begin
                state     <= LANE;
                lane_req  <= 1'b1;
                lane_we   <= bus_we;
                lane_addr <= bus_addr;
              end
              default: begin
                bus_ack      <= 1'b1;
                bus_err      <= !local_ok;
                bus_in_reset <= 1'b0;
                bus_rdata    <= !local_ok ? fabric_pkg::ERROR_VALUE : bus_we ? 32'd0 : local_rdata;
              end
            endcase
          end

        CORE:
          if (core_ack) begin
            state        <= IDLE;
            bus_ack      <= 1'b1;
            bus_err      <= core_err;
            bus_in_reset <= core_err && sym_in_reset;
            bus_rdata    <= core_rdata;
          end

        STATS:
          if (stats_ack) begin
            state        <= IDLE;
            bus_ack      <= 1'b1;
            bus_err      <= stats_err;
            bus_in_reset <= stats_in_reset;
            bus_rdata    <= stats_rdata;
          end

        LANE:
          if (lane_ack) begin
            state        <= IDLE;
            bus_ack      <= 1'b1;
            bus_err      <= lane_err;
            bus_in_reset <= lane_in_reset;
            bus_rdata    <= lane_rdata;
          end

        default: state <= IDLE;
      endcase
    end

  assign completed = (state == IDLE && bus_req && (target == TARGET_LOCAL || target == TARGET_NONE))
                  || (state == CORE && core_ack) || (state == STATS && stats_ack)
                  || (state == LANE && lane_ack);

  // LAST ACCESS OUTCOME
  // Bits 1:0 follow every completed access except reads of LAST_STATUS.
  // Bit 2 marks a refused write until the next write is accepted, so the
  // access that caused the refusal cannot hide it. The port reports a burst
  // read word when the host takes it, so the fetch's own completion is left
  // out. A burst write word that fails is older than a word the port
  // reports in the same cycle, so its address is taken first.
  logic [1:0] completion;         // in reset, error
  logic       burst_write_failed;
  logic [1:0] record_set;         // dropped, refused

  always_comb
    case (state)
      CORE:    completion = {core_err && sym_in_reset, core_err};
      STATS:   completion = {stats_in_reset, stats_err};
      LANE:    completion = {lane_in_reset, lane_err};
      default: completion = {1'b0, !local_ok};
    endcase

  assign burst_write_failed = completed && bus_burst && bus_we && completion[0];
  assign record_set         = {burst_dropped, burst_refused || burst_write_failed};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_status <= 32'h0000_0008;
    end else begin
      if (write_refused)                           last_status[2] <= 1'b1;
      else if (state == IDLE && bus_req && bus_we) last_status[2] <= 1'b0;

      if (outcome_valid)
        last_status[1:0] <= outcome;
      else if (completed && !status_read && !(bus_burst && !bus_we))
        last_status[1:0] <= completion;

      // burst record since the last read
      if (status_read) begin
        last_status[31:3] <= '0;
      end else if (record_set != 2'b00) begin
        last_status[5:4] <= last_status[5:4] | record_set;
        if (last_status[5:4] == 2'b00)
          last_status[31:8] <= burst_write_failed ? bus_addr : burst_address;
      end
    end

  // LINK MODE AND LANE CONTROL
  // The registers sit in mgmt_lane, which keeps them through a soft reset.
  assign lane_register  = register[7:4] == fabric_pkg::REG_LANE_CONTROL_BASE[7:4];
  assign register_write = local_write && (register[7:3] == fabric_pkg::REG_LINK_MODE_BASE[7:3]
                                          || lane_register);

  // ALARMS
  logic [5:0] alarm_clear;

  assign alarm_clear = (local_write && register == fabric_pkg::REG_ALARM[7:0]) ? bus_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alarm        <= '0;
      alarm_mask   <= '0;
      alarm_n      <= 1'b1;
      link_alarm_n <= 1'b1;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_set;
      if (local_write && register == fabric_pkg::REG_ALARM_MASK[7:0]) alarm_mask <= bus_wdata[5:0];
      alarm_n      <= !(|(alarm & ~alarm_mask));
      link_alarm_n <= !(alarm[2] && !alarm_mask[2]);
    end

  // DOMAIN RESETS
  // The holds are kept through a soft reset, which must not touch the
  // fabric domains.
  always_ff @(posedge clk or negedge rst_board_n)
    if (!rst_board_n) begin
      domain_hold <= '0;
      soft_reset  <= 1'b0;
    end else begin
      soft_reset <= 1'b0;
      if (local_write && register == fabric_pkg::REG_DOMAIN_RST[7:0]) begin
        domain_hold <= bus_wdata[3:0];
        soft_reset  <= bus_wdata[4];
      end
    end

endmodule
