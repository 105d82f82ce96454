#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
WORK = os.environ.get("MGMT_MUTANT_BUILD", os.path.join(ROOT, "build", "mgmt", "mutants"))

# name, file, text, replacement
MUTANTS = [
    ("direct_read_while_running", "mgmt_stats.sv",
     "          if (dec_in_reset) begin\n            if (op == OP_CLEAR || op == OP_PAIR_CLEAR) begin",
     "          if (dec_in_reset || op == OP_COUNTER) begin\n"
     "            if (op == OP_CLEAR || op == OP_PAIR_CLEAR) begin"),
    ("port_b_read_while_running", "mgmt_stats.sv",
     "      direct_counter_en[n] = state == DISPATCH && dec_in_reset && op == OP_COUNTER",
     "      direct_counter_en[n] = state == DISPATCH && op == OP_COUNTER"),
    ("no_answer_reload", "mgmt_stats.sv",
     "    else if (reload)       answer <= request_seen;\n", ""),
    ("fabric_released_with_links", "mgmt_reset_ctrl.sv",
     "  assign fabric_wanted = fault || state != RUN;",
     "  assign fabric_wanted = link_wanted;"),
    ("lock_alone_detects_loss", "mgmt_reset_ctrl.sv",
     "  assign fault     = !ref_ok || !(&lock_ok);",
     "  assign fault     = !(&lock_ok);"),
    ("refusal_cleared_by_reads", "mgmt_regs.sv",
     "else if (state == IDLE && bus_req && bus_we) last_status[2] <= 1'b0;",
     "else if (state == IDLE && bus_req) last_status[2] <= 1'b0;"),
    ("clear_misses_last_counter", "mgmt_stats_link.sv",
     "    end else if (writing && step == 5'(COUNTERS - 1)) begin\n      clearing       <= 1'b0;",
     "    end else if (writing && step == 5'(COUNTERS - 2)) begin\n      clearing       <= 1'b0;"),
    ("link_bits_swapped", "mgmt_reset_ctrl.sv",
     "      hold_link[0] <= link_wanted || host_hold[1]",
     "      hold_link[0] <= link_wanted || host_hold[0]"),
    ("soft_reset_clears_holds", "mgmt_regs.sv",
     "  always_ff @(posedge clk or negedge rst_board_n)\n    if (!rst_board_n) begin\n      domain_hold <= '0;",
     "  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) begin\n      domain_hold <= '0;"),
    ("board_clear_read_ignored", "mgmt_stats_link.sv",
     "        host_rdata <= board_clear ? '0 : counter_dout;",
     "        host_rdata <= counter_dout;"),
    ("pair_entry_cleared_by_dec_reset", "mgmt_stats_link.sv",
     "  always_ff @(posedge clk_dec or negedge rst_board_dec_n)\n    if (!rst_board_dec_n) begin\n      pair_pending",
     "  always_ff @(posedge clk_dec or negedge rst_dec_n)\n    if (!rst_dec_n) begin\n      pair_pending"),
    ("pair_flight_cleared_by_dec_reset", "mgmt_stats_link.sv",
     "  always_ff @(posedge clk_dec or negedge rst_board_dec_n)\n    if (!rst_board_dec_n) begin\n      pair_flight",
     "  always_ff @(posedge clk_dec or negedge rst_dec_n)\n    if (!rst_dec_n) begin\n      pair_flight"),
    ("pair_entry_kept_by_board_reset", "mgmt_stats_link.sv",
     "    if (!rst_board_dec_n) begin\n      pair_pending <= 1'b0;",
     "    if (!rst_board_dec_n) begin\n      pair_pending <= pair_pending;"),
    ("pair_flight_kept_by_board_reset", "mgmt_stats_link.sv",
     "    if (!rst_board_dec_n) begin\n      pair_flight  <= 1'b0;",
     "    if (!rst_board_dec_n) begin\n      pair_flight  <= pair_flight;"),
    ("pair_late_step_missing", "mgmt_stats_link.sv",
     "  assign late_take  = reading && step == ZERO_FIRST && pair_late;",
     "  assign late_take  = 1'b0;"),
    ("code_nine_counted_idle", "mgmt_stats_link.sv",
     "out_code >= 4'd1 && out_code <= 4'd8",
     "out_code >= 4'd1"),
    ("code_nine_counted_discard", "mgmt_stats_link.sv",
     "      held_valid <= out_code == 4'd0 || out_code == 4'd4",
     "      held_valid <= out_code == 4'd0 || out_code == 4'd9 || out_code == 4'd4"),
    ("reserved_mode_accepted", "mgmt_regs.sv",
     "                local_ok    = !(bus_we && mode_reserved);",
     "                local_ok    = 1'b1;"),
    ("modes_cleared_by_soft_reset", "mgmt_lane.sv",
     "  always_ff @(posedge clk_mgmt or negedge rst_board_mgmt_n)\n    if (!rst_board_mgmt_n) begin\n"
     "      link_modes",
     "  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)\n    if (!rst_mgmt_n) begin\n"
     "      link_modes"),
    ("status_bit_ten_stuck", "mgmt_regs.sv",
     "{framed, live, 5'd0, test_mode,",
     "{framed, live, 5'd0, 1'b0,"),
    ("link_status_test_of_link_0", "mgmt_regs.sv",
     "tx_mode[2*link +: 2], rx_test[link]",
     "tx_mode[2*link +: 2], rx_test[0]"),
    ("hold_reloaded_while_open", "mgmt_lane.sv",
     "    end else if (copy_ack_seen == copy_request) begin\n      hold         <= modes_now;\n"
     "      copy_request <= !copy_request;\n    end",
     "    end else begin\n      hold <= modes_now;\n"
     "      if (copy_ack_seen == copy_request) copy_request <= !copy_request;\n    end"),
    ("config_kept_through_sym_reset", "mgmt_lane.sv",
     "  always_ff @(posedge clk_sym or negedge rst_sym_n)\n    if (!rst_sym_n) begin\n      primed",
     "  always_ff @(posedge clk_sym or negedge rst_board_sym_n)\n    if (!rst_board_sym_n) begin\n      primed"),
    ("stale_first_copy", "mgmt_lane.sv",
     "      if (primed) begin",
     "      if (1'b1) begin"),
    ("query_sampled_early", "mgmt_lane.sv",
     "REPLY_WAIT_CYCLES = 3'd4;",
     "REPLY_WAIT_CYCLES = 3'd0;"),
    ("query_take_two_links", "mgmt_lane.sv",
     "        query_take[query_held[6:4]] <= 1'b1;",
     "        query_take[query_held[6:4]] <= 1'b1;\n        query_take[7]               <= 1'b1;"),
    ("no_reply_reload", "mgmt_lane.sv",
     "    end else if (running && !settled) begin\n      reply_toggle <= query_seen;\n    end else if",
     "    end else if"),
    ("lane_read_waits_in_reset", "mgmt_lane.sv",
     "            if (!window_ok || sym_in_reset) begin",
     "            if (!window_ok) begin"),
    ("version_unchanged", "mgmt_regs.sv",
     "32'h0001_0500", "32'h0001_0400"),
    ("copy_registers_local", "mgmt_regs.sv",
     "fabric_pkg::REG_TIMER[7:0], fabric_pkg::REG_COPY_STATUS[7:0],\n            fabric_pkg::REG_COPY_FIRST[7:0]:",
     "fabric_pkg::REG_TIMER[7:0]:"),
    ("no_reset_flag", "mgmt_regs.sv",
     "last_status <= 32'h0000_0008;", "last_status <= 32'h0000_0000;"),
    ("reset_flag_kept_by_reads", "mgmt_regs.sv",
     "        last_status[31:3] <= '0;", "        last_status[31:4] <= '0;"),
    ("record_kept_by_reads", "mgmt_regs.sv",
     "        last_status[31:3] <= '0;", "        last_status[3] <= 1'b0;"),
    ("first_address_of_last_word", "mgmt_regs.sv",
     "        if (last_status[5:4] == 2'b00)\n", "        if (1'b1)\n"),
    ("fetch_outcome_at_completion", "mgmt_regs.sv",
     "else if (completed && !status_read && !(bus_burst && !bus_we))",
     "else if (completed && !status_read)"),
    ("failed_burst_write_not_recorded", "mgmt_regs.sv",
     "assign burst_write_failed = completed && bus_burst && bus_we && completion[0];",
     "assign burst_write_failed = 1'b0;"),
    ("burst_write_address_fixed", "mgmt_qspi.sv",
     "\n                address       <= address + 1'b1;", "\n                address       <= address;"),
    ("burst_write_address_ahead", "mgmt_qspi.sv",
     "                  bus_addr  <= address;\n                  bus_wdata <= shifted;",
     "                  bus_addr  <= address + 1'b1;\n                  bus_wdata <= shifted;"),
    ("burst_read_address_fixed", "mgmt_qspi.sv",
     "\n            address       <= address + 1'b1;", "\n            address       <= address;"),
    ("cut_word_not_recorded", "mgmt_qspi.sv",
     "        if (state == WRITE_DATA && burst && count != 4'd0) begin\n          burst_dropped <= 1'b1;",
     "        if (state == WRITE_DATA && burst && count != 4'd0) begin\n          burst_dropped <= 1'b0;"),
    ("cut_word_written", "mgmt_qspi.sv",
     "        if (state == WRITE_DATA && burst && count != 4'd0) begin\n          burst_dropped <= 1'b1;",
     "        if (state == WRITE_DATA && burst && count != 4'd0) begin\n          burst_dropped <= 1'b1;\n"
     "          bus_req       <= 1'b1;\n          bus_we        <= 1'b1;\n          bus_addr      <= address;\n"
     "          busy          <= 1'b1;"),
    ("burst_write_while_busy", "mgmt_qspi.sv",
     "                end else if (busy) begin\n                  write_refused <= 1'b1;",
     "                end else if (busy && !burst) begin\n                  write_refused <= 1'b1;"),
    ("busy_drop_without_bit_2", "mgmt_qspi.sv",
     "                  write_refused <= 1'b1;\n                  burst_dropped <= burst;",
     "                  write_refused <= !burst;\n                  burst_dropped <= burst;"),
    ("busy_drop_ends_burst", "mgmt_qspi.sv",
     "                  burst_dropped <= burst;\n",
     "                  burst_dropped <= burst;\n                  in_window     <= 1'b0;\n"),
    ("shadow_decode_wide", "mgmt_qspi.sv",
     "shifted[23:15] == SHADOW_FIRST[23:15]", "shifted[23:16] == SHADOW_FIRST[23:16]"),
    ("packed_write_refused", "mgmt_qspi.sv",
     "(read || start_window != WINDOW_PAGE)", "(read || start_window == WINDOW_SHADOW)"),
    ("page_write_allowed", "mgmt_qspi.sv",
     "(read || start_window != WINDOW_PAGE)", "1'b1"),
    ("page_read_refused", "mgmt_qspi.sv",
     "(read || start_window != WINDOW_PAGE)", "start_window != WINDOW_PAGE"),
    ("any_window_allowed", "mgmt_qspi.sv",
     "in_window <= start_window != WINDOW_NONE && (read || start_window != WINDOW_PAGE);",
     "in_window <= 1'b1;"),
    ("outside_read_fetched", "mgmt_qspi.sv",
     "fetch_due <= start_window != WINDOW_NONE;", "fetch_due <= 1'b1;"),
    ("first_word_not_fetched", "mgmt_qspi.sv",
     "fetch_due <= start_window != WINDOW_NONE;", "fetch_due <= 1'b0;"),
    ("write_past_end", "mgmt_qspi.sv",
     "\n                in_window     <= in_window && !window_end;", "\n                in_window     <= in_window;"),
    ("read_past_end", "mgmt_qspi.sv",
     "\n            in_window     <= in_window && !window_end;", "\n            in_window     <= in_window;"),
    ("fetch_past_end", "mgmt_qspi.sv",
     "fetch_due     <= in_window && !window_end;", "fetch_due     <= in_window;"),
    ("packed_end_missed", "mgmt_qspi.sv",
     "window_end = address[13:0] == PACKED_LAST[13:0];", "window_end = address[14:0] == SHADOW_LAST[14:0];"),
    ("page_end_missed", "mgmt_qspi.sv",
     "window_end = address[15:0] == PAGE_LAST[15:0];", "window_end = address[15:0] == PAGE_FIRST[15:0];"),
    ("outside_write_word_clean", "mgmt_qspi.sv",
     "                  outcome       <= 2'b01;", "                  outcome       <= 2'b00;"),
    ("outside_read_word_clean", "mgmt_qspi.sv",
     "word_status   <= !in_window ? 3'b001 :", "word_status   <= !in_window ? 3'b000 :"),
    ("not_ready_word_clean", "mgmt_qspi.sv",
     "ready ? {1'b0, response[1:0]} : 3'b100;", "ready ? {1'b0, response[1:0]} : 3'b000;"),
    ("read_word_in_reset_lost", "mgmt_qspi.sv",
     "              outcome       <= word_status[1:0];", "              outcome       <= {1'b0, word_status[0]};"),
    ("refused_read_word_zero", "mgmt_qspi.sv",
     "    else if (ready)      latched = {response[39:8], 8'h00};",
     "    else if (ready && !response[0]) latched = {response[39:8], 8'h00};"),
    ("burst_count_at_latch", "mgmt_qspi.sv",
     "            if (rise && burst && count == 4'd1) begin", "            if (1'b0) begin"),
    ("kept_through_burst_write", "mgmt_qspi.sv",
     "                  if (burst) kept <= 1'b0;\n", "\n"),
    ("kept_through_burst_read", "mgmt_qspi.sv",
     "                  state     <= DUMMY;\n                  kept      <= 1'b0;\n",
     "                  state     <= DUMMY;\n"),
    ("burst_fetch_kept", "mgmt_qspi.sv",
     "kept     <= !owned && !bus_we && !bus_burst && !burst;", "kept     <= !owned && !bus_we;"),
    ("never_kept", "mgmt_qspi.sv",
     "kept     <= !owned && !bus_we && !bus_burst && !burst;", "kept     <= 1'b0;"),
    ("single_read_always_ready", "mgmt_qspi.sv",
     "    if (!burst)          latched = ready ? response : '0;", "    if (!burst)          latched = response;"),
    ("joined_read_outcome_lost", "mgmt_qspi.sv",
     "        if (owned && bus_burst && !bus_we && !burst) begin", "        if (1'b0) begin"),
    ("capture_entries_kept_by_board_reset", "mgmt_stats_link.sv",
     "    if (!rst_board_dec_n) meta_written <= '0;", "    if (!rst_board_dec_n) meta_written <= '1;"),
    ("capture_entries_cleared_by_dec_reset", "mgmt_stats_link.sv",
     "  always_ff @(posedge clk_dec or negedge rst_board_dec_n)\n    if (!rst_board_dec_n) meta_written",
     "  always_ff @(posedge clk_dec or negedge rst_dec_n)\n    if (!rst_dec_n) meta_written"),
]

# the port B mutant also needs the decision to take the direct path, and
# the latch mutant counts each burst read word at its latch edge instead
EXTRA = {
    "burst_count_at_latch": ("mgmt_qspi.sv",
                             "            burst_address <= address;\n            word_status",
                             "            burst_address <= address;\n"
                             "            outcome_valid <= ready || !in_window;\n"
                             "            outcome       <= !in_window ? 2'b01 : response[1:0];\n"
                             "            burst_refused <= !in_window || (ready && response[0]);\n"
                             "            burst_dropped <= in_window && !ready;\n"
                             "            word_status"),
    "port_b_read_while_running": ("mgmt_stats.sv",
                                  "          if (dec_in_reset) begin\n"
                                  "            if (op == OP_CLEAR || op == OP_PAIR_CLEAR) begin",
                                  "          if (dec_in_reset || op == OP_COUNTER) begin\n"
                                  "            if (op == OP_CLEAR || op == OP_PAIR_CLEAR) begin"),
}


def run(mutant):
    """Builds one mutant and runs the testbench on it."""
    name, path, old, new = mutant
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl", "mgmt"), os.path.join(folder, "rtl"))
    edits = [(path, old, new)]
    if name in EXTRA:
        edits.append(EXTRA[name])
    for file_name, text, replacement in edits:
        target = os.path.join(folder, "rtl", file_name)
        with open(target) as handle:
            source = handle.read()
        if source.count(text) != 1:
            return name, "NOT APPLIED"
        with open(target, "w") as handle:
            handle.write(source.replace(text, replacement))
    env = dict(os.environ, MGMT_RTL_DIR=os.path.join(folder, "rtl"), MGMT_QUICK="1",
               MGMT_BUILD=os.path.join(folder, "sim"))
    result = subprocess.run([os.path.join(ROOT, "tb", "unit", "mgmt", "run.sh")], env=env,
                            capture_output=True, text=True)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    first = next((line.strip() for line in result.stdout.splitlines() if "FAIL" in line
                  and "tb_mgmt_top:" not in line), "")
    return name, ("caught: " + first[:110]) if result.returncode != 0 else "MISSED"


def main():
    """Runs every mutant, MGMT_MUTANT_JOBS at a time (2 unless set), and fails if one is missed."""
    os.makedirs(WORK, exist_ok=True)
    chosen = [m for m in MUTANTS if len(sys.argv) < 2 or m[0] in sys.argv[1:]]
    with ThreadPoolExecutor(max_workers=int(os.environ.get("MGMT_MUTANT_JOBS", "2"))) as pool:
        outcomes = list(pool.map(run, chosen))
    missed = 0
    for name, outcome in outcomes:
        print(f"{name:30s} {outcome}")
        missed += not outcome.startswith("caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
