#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/core/mutants}
mkdir -p "$OUT"

# name|file|test|original text|replacement, more pairs of them for a fault
# at several sites, with a literal | written as \| and a newline as \n
MUTANTS=$(cat <<'EOF'
payload_shift|fabric_core.sv|basic|BYTE_SHIFT = CYC_READ_FIRST - 7'd6;|BYTE_SHIFT = CYC_READ_FIRST - 7'd5;
no_abstain|fabric_core.sv|flip|assign voters = live & present;|assign voters = live;
no_echo|core_host.sv|basic|assign echo_seen    = echo_sync[1] == requested_page;|assign echo_seen    = 1'b0;
arm_while_armed|core_host.sv|flip|assign refuse       = armed \|\| sym_in_reset \|\| copy_busy;|assign refuse       = sym_in_reset \|\| copy_busy;
late_fill|fabric_core.sv|loss|cut_now[o] = cur_forward[o] && (cur_cut[o] \|\| !whole[cur_port[o]]);|cut_now[o] = cur_forward[o] && cur_cut[o];
dec_reset_events|fabric_core.sv|decreset|assign dec_ok   = dec_ready[3];|assign dec_ok   = rst_dec_n;
dec_reset_keeps_tags|fabric_core.sv|decreset|assign clear_mask = (!dec_ok \|\| absent[i] \|\| acquire_now) ? '1|assign clear_mask = (absent[i] \|\| acquire_now) ? '1
no_offset|fabric_core.sv|reacquire|+ (offset_valid[i] ? POS_BITS'(signed'(offset[i])) : '0);|;
page_in_sym_reset|fabric_core.sv|symreset|if (!rst_board_sym_n) active_page <= 1'b0;|if (!rst_sym_n) active_page <= 1'b0;
read_next_entry|fabric_core.sv|basic@224|read_entry[i]  <= tag_word[i][32:29];|read_entry[i]  <= tag_word[i][32:29] + 4'd1;
entry_from_slot|core_deskew_write.sv|ringfar|assign entry_now = in_start ? next_entry : cell_entry;|assign entry_now = in_start ? hdr_slot[3:0] : cell_entry;|cell_entry  <= next_entry;|cell_entry  <= hdr_slot[3:0];
write_at_slot_entry|core_deskew_write.sv|ringfar|assign entry_now = in_start ? next_entry : cell_entry;|assign entry_now = in_start ? hdr_slot[3:0] : cell_slot[3:0];
entry_stuck|core_deskew_write.sv|basic|next_entry <= next_entry + 4'd1;|next_entry <= next_entry;
event_next_entry|core_deskew_write.sv|basic|event_entry  <= cell_entry;|event_entry  <= next_entry;
tag_entry_from_slot|fabric_core.sv|ringfar|tag_mem[event_slot[i][3:0]] <= {event_entry[i],|tag_mem[event_slot[i][3:0]] <= {event_slot[i][3:0],
read_entry_bits|fabric_core.sv|basic|read_entry[i]  <= tag_word[i][32:29];|read_entry[i]  <= tag_word[i][31:28];
test_mid_slot|fabric_core.sv|rxtest|assign test_next = rx_test_request & (rx_test \| {LINKS{!acquired \|\| before_tag}});|assign test_next = rx_test_request;
test_exit_at_slot|fabric_core.sv|rxtest|assign test_next = rx_test_request & (rx_test \| {LINKS{!acquired \|\| before_tag}});|assign test_next = (rx_test_request & (rx_test \| {LINKS{!acquired \|\| before_tag}})) \| (rx_test & ~{LINKS{before_tag}});
test_cuts_cells|fabric_core.sv|rxtest|cut_now[o] = cur_forward[o] && (cur_cut[o] \|\| !whole[cur_port[o]]);|cut_now[o] = cur_forward[o] && (cur_cut[o] \|\| !live[cur_port[o]]);
test_stays_live|fabric_core.sv|rxtest|absent  <= rx_loss \| ~rx_framed \| test_next;|absent  <= rx_loss \| ~rx_framed;
test_acquires|fabric_core.sv|rxtest|assign acquire_candidates = cell_event & ~absent & in_wrap;|assign acquire_candidates = cell_event & ~(absent & ~rx_test) & in_wrap;
acquire_highest|fabric_core.sv|stale@245|&& (acquire_candidates & LINKS'((1 << i) - 1)) == '0;|&& (acquire_candidates & ~LINKS'((2 << i) - 1)) == '0;
acquire_untracked|fabric_core.sv|decidle|assign acquire_request    = dec_ok && !acquired|assign acquire_request    = !acquired
stale_drops_early|fabric_core.sv|threshold@245|localparam int LATEST_OFFSET = LEAD - 1;|localparam int LATEST_OFFSET = LEAD - 2;
stale_drops_late|fabric_core.sv|threshold@245|localparam int LATEST_OFFSET = LEAD - 1;|localparam int LATEST_OFFSET = LEAD;
stale_never_drops|fabric_core.sv|stale@245|if (drop \|\| stale) begin|if (drop) begin
stale_keeps_offsets|fabric_core.sv|stale@245|if (stale) offset_valid <= '0;|if (1'b0) offset_valid <= '0;
stale_keeps_live|fabric_core.sv|staledrop@245|{LINKS{dec_ok && !stale}}|{LINKS{dec_ok}}
stale_far_late|fabric_core.sv|threshold@400|late[i] = offset_take[i] && offset_diff[i][POS_BITS-1:9] == '0|late[i] = offset_take[i] && offset_diff[i][POS_BITS-1:8] == '0
code9_below_8|fabric_core.sv|txmode|if (!normal[o])           out_code[o] = 4'd9;|if (!normal[o] && slot_usable) out_code[o] = 4'd9;
mode_without_valid|fabric_core.sv|txmode|mode_request[o] <= lane_config_valid ? tx_mode_request[2*o +: 2] : 2'd3;|mode_request[o] <= tx_mode_request[2*o +: 2];
test_output_names|fabric_core.sv|txmode|if (normal[o] && g_parity_ok[o] && g_enable[o]) named[g_port[o]] = 1'b1;|if (g_parity_ok[o] && g_enable[o]) named[g_port[o]] = 1'b1;
unsync_as_missing|fabric_core.sv|idlecode|else if (!g_present[o])   out_code[o] = g_unsync[o] ? 4'd5 : 4'd4;|else if (!g_present[o])   out_code[o] = 4'd4;
copy_parity_regenerated|core_calendar.sv|copy|.wdata_a (store_data[o*18 +: 18]),|.wdata_a ({^store_data[o*18 + 8 +: 8], ^store_data[o*18 +: 8], store_data[o*18 +: 16]}),
copy_gathers_both_pages|core_calendar.sv|copy|any = any \| a_data[fetched_page][o][b];|any = any \| a_data[0][o][b] \| a_data[1][o][b];
copy_counts_slots|core_copy.sv|copy|error_count <= error_count + 16'(corrupt_count);|error_count <= error_count + 16'(corrupt != '0);
copy_count_stuck|core_copy.sv|copyboard|error_count <= error_count + 16'(corrupt_count);|error_count <= error_count;
copy_first_highest|core_copy.sv|copy|for (int o = LINKS - 1; o >= 0; o--)|for (int o = 0; o < LINKS; o++)
copy_first_not_kept|core_copy.sv|copy|if (!first_found && corrupt != '0) begin|if (corrupt != '0) begin
copy_first_fetch_slot|core_copy.sv|copysym|first_entry <= {store_slot, corrupt_output};|first_entry <= {fetch_slot, corrupt_output};
copy_ends_early|core_copy.sv|copy|fetch_en   <= fetch_slot != '1;|fetch_en   <= fetch_slot != 12'd4000;
copy_busy_late|core_copy.sv|copy|assign busy = fetch_en \|\| in_flight \|\| store_en;|assign busy = in_flight \|\| store_en;
copy_store_slot|core_copy.sv|copy|        store_slot <= '0;|        store_slot <= 12'd1;
copy_into_active|core_host.sv|copy|assign store_page    = copy_busy ? shadow_page : cal_page;|assign store_page    = copy_busy ? active_seen : cal_page;
arm_during_copy|core_host.sv|copy|\|\| (bus_wdata[8] && refuse);|\|\| (bus_wdata[8] && (armed \|\| sym_in_reset));
second_copy|core_host.sv|copy|(bus_wdata[9] && (bus_wdata[8] \|\| refuse \|\| copy_unknown))|(bus_wdata[9] && (bus_wdata[8] \|\| armed \|\| sym_in_reset \|\| copy_unknown))
copy_while_armed|core_host.sv|copy|(bus_wdata[9] && (bus_wdata[8] \|\| refuse \|\| copy_unknown))|(bus_wdata[9] && (bus_wdata[8] \|\| sym_in_reset \|\| copy_busy \|\| copy_unknown))
copy_in_sym_reset|core_host.sv|copysym|(bus_wdata[9] && (bus_wdata[8] \|\| refuse \|\| copy_unknown))|(bus_wdata[9] && (bus_wdata[8] \|\| armed \|\| copy_busy \|\| copy_unknown))
copy_while_unknown|core_host.sv|copyboard|(bus_wdata[9] && (bus_wdata[8] \|\| refuse \|\| copy_unknown))|(bus_wdata[9] && (bus_wdata[8] \|\| refuse))
arm_and_copy|core_host.sv|copy|(bus_wdata[9] && (bus_wdata[8] \|\| refuse \|\| copy_unknown))|(bus_wdata[9] && (refuse \|\| copy_unknown))
refused_start_runs|core_host.sv|copy|&& bus_wdata[9] && !flip_refused;|&& bus_wdata[9];
flip_write_refused_in_copy|core_host.sv|copy|\|\| (bus_wdata[8] && refuse);|\|\| (bus_wdata[8] && refuse) \|\| copy_busy;
shadow_during_copy|core_host.sv|copy|if (((is_shadow \|\| is_packed) && refuse) \|\||if (((is_shadow \|\| is_packed) && (armed \|\| sym_in_reset)) \|\|
packed_never_refused|core_host.sv|packed|if (((is_shadow \|\| is_packed) && refuse) \|\||if ((is_shadow && refuse) \|\|
page_read_during_copy|core_host.sv|copy|(is_page && (bus_we \|\| copy_busy))|(is_page && bus_we)
copy_register_write|core_host.sv|copy|bus_err <= bus_we;|bus_err <= 1'b0;
copy_registers_in_copy|core_host.sv|copy|bus_err <= bus_we;|bus_err <= bus_we \|\| copy_busy;
timer_refused_in_copy|core_host.sv|copy|if (bus_we \|\| sym_in_reset) begin|if (bus_we \|\| sym_in_reset \|\| copy_busy) begin
flip_without_busy|core_host.sv|copy|{11'd0, copy_busy, echo_seen|{12'd0, echo_seen
flip_busy_stuck|core_host.sv|copy|{11'd0, copy_busy, echo_seen|{11'd0, 1'b1, echo_seen
status_layout|core_host.sv|copy|copy_unknown, copy_unfinished, copy_busy}|copy_unknown, copy_busy, copy_unfinished}
first_layout|core_host.sv|copy|{copy_found, 16'd0, copy_first}|{1'b1, 16'd0, copy_first}
packed_outputs|core_host.sv|packed|8'b11 << {bus_addr[1:0], 1'b0}|8'b11 << bus_addr[1:0]
packed_halves|core_host.sv|packed|{4{high_word, low_word}}|{4{low_word, high_word}}
packed_read_halves|core_host.sv|packed|{odd_word[15:0], even_word[15:0]}|{even_word[15:0], odd_word[15:0]}
packed_read_flag|core_host.sv|packed|{odd_word[15:0], even_word[15:0]}|{odd_word[15] \| ^{odd_word[17], odd_word[15:8]}, odd_word[14:0], even_word[15:0]}
packed_no_parity|core_host.sv|packed|assign high_word = {^cal_entries[31:24], ^cal_entries[23:16], cal_entries[31:16]};|assign high_word = {2'b00, cal_entries[31:16]};
packed_decode_short|core_host.sv|packed|bus_addr[23:14] == PACKED_FIRST[23:14]|bus_addr[23:15] == PACKED_FIRST[23:15]
packed_decode_loose|core_host.sv|packed|bus_addr[23:14] == PACKED_FIRST[23:14]|bus_addr[23:20] == WIN_SHADOW && bus_addr[15:14] == 2'b10
shadow_decode_loose|core_host.sv|packed|bus_addr[19:15] == '0;|bus_addr[19:17] == '0;
shadow_flag_lost|core_host.sv|packed|: {^{entry_word[17], entry_word[15:8]} \| ^{entry_word[16], entry_word[7:0]},|: {1'b0,
unknown_clear_after_reset|core_copy.sv|copyboard|unknown     <= 1'b1;|unknown     <= 1'b0;
unknown_sticky|core_copy.sv|copy|if (active_seen != page_before) unknown <= 1'b0;|if (1'b0) unknown <= 1'b0;
copy_without_board_reset|core_host.sv|copyboard|.rst_board_mgmt_n (rst_board_mgmt_n),|.rst_board_mgmt_n (1'b1),
copy_on_soft_reset|core_host.sv|copysoft|.rst_board_mgmt_n (rst_board_mgmt_n),|.rst_board_mgmt_n (rst_mgmt_n),
sym_reset_ignored|core_copy.sv|copysym|end else if (sym_in_reset) begin|end else if (1'b0) begin
sym_reset_drains|core_copy.sv|copysym|      store_en  <= 1'b0;|      store_en  <= in_flight;
unfinished_never_set|core_copy.sv|copysym|if (sym_in_reset && busy)                unfinished <= 1'b1;|if (1'b0) unfinished <= 1'b1;
unfinished_kept|core_copy.sv|copysym|else if (store_en && store_slot == '1)   unfinished <= 1'b0;|else if (1'b0) unfinished <= 1'b0;
copy_never_ends|core_copy.sv|copy|fetch_en   <= fetch_slot != '1;|fetch_en   <= 1'b1;
packed_always_refused|core_host.sv|packed|if (((is_shadow \|\| is_packed) && refuse) \|\||if ((is_packed \|\| (is_shadow && refuse)) \|\|
packed_in_sym_reset|core_host.sv|copysym|if (((is_shadow \|\| is_packed) && refuse) \|\||if (((is_shadow && refuse) \|\| (is_packed && (armed \|\| copy_busy))) \|\|
refused_start_runs_in_reset|core_host.sv|copysym|&& bus_wdata[9] && !flip_refused;|&& bus_wdata[9];
flip_busy_stuck_in_reset|core_host.sv|copysym|{11'd0, copy_busy, echo_seen|{11'd0, 1'b1, echo_seen
copy_through_board_reset|core_copy.sv|copyboard|    if (!rst_board_mgmt_n) begin\n      fetch_en|    if (!rst_board_mgmt_n && busy !== 1'b1) begin\n      fetch_en|end else if (sym_in_reset) begin|end else if (sym_in_reset && busy !== 1'b1) begin
packed_flag_sticky|core_host.sv|packed|cal_packed  <= is_packed;|cal_packed  <= cal_packed \|\| is_packed;
live_never_expires|fabric_core.sv|renumber|assign live_next    = ((live & ~expire) \| (present & {LINKS{wrap_check}}))|assign live_next    = (live \| (present & {LINKS{wrap_check}}))
present_keeps_count|fabric_core.sv|renumber|missing[i] <= (live[i] && !present[i]) ? missing[i] + SLOT_BITS'(1) : '0;|missing[i] <= live[i] ? missing[i] + SLOT_BITS'(1) : '0;
expire_a_slot_early|fabric_core.sv|renumber|&& !present[i] && missing[i] == '1;|&& !present[i] && missing[i] == ~SLOT_BITS'(1);
arm_refused_after_corrupt_copy|core_host.sv|copy|assign refuse       = armed \|\| sym_in_reset \|\| copy_busy;|assign refuse       = armed \|\| sym_in_reset \|\| copy_busy \|\| copy_found;
outside_kept_by_inside|fabric_core.sv|outsidecount|if (live == '0 \|\| live[i] \|\| absent[i] \|\| inside_seen[i])|if (live == '0 \|\| live[i] \|\| absent[i])
outside_keeps_offsets|fabric_core.sv|outside|logic                outside_drop;   // an outside count reached a whole wrap|logic                outside_drop;   // an outside count reached a whole wrap\n  logic                outside_stale;|stale <= (late != '0 \|\| outside_drop) && !stale;|stale <= (late != '0 \|\| outside_drop) && !stale;\n      outside_stale <= outside_drop;|if (stale) offset_valid <= '0;|if (stale && !outside_stale) offset_valid <= '0;
outside_counts_unlive|fabric_core.sv|outsidecount|if (live == '0 \|\| live[i] \|\| absent[i] \|\| inside_seen[i])|if (live[i] \|\| absent[i] \|\| inside_seen[i])|outside_drop <= decide_check && live != '0 && !stale|outside_drop <= decide_check && !stale
outside_counts_live|fabric_core.sv|outside|if (live == '0 \|\| live[i] \|\| absent[i] \|\| inside_seen[i])|if (live == '0 \|\| absent[i] \|\| inside_seen[i])|outside_step[i]  = !live[i] && !absent[i]|outside_step[i]  = !absent[i]
outside_counts_lost_cell|fabric_core.sv|outsidecount|else if (outside_seen[i])|else
outside_counts_eleven|fabric_core.sv|outsidefar|from_behind[3:0] <= 4'd12|from_behind[3:0] <= 4'd13
outside_misses_late|fabric_core.sv|outsidelate@400|(from_behind[3:1] == 3'd0 \|\| (from_behind|(1'b0 \|\| (from_behind
EOF
)

status=0
pids=()

run_mutant() {
  local name=$1 file=$2 test=$3
  shift 3
  local dir="$OUT/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/core/*.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$@" <<'PY'
import sys
path, sites = sys.argv[1], sys.argv[2:]
if not sites or len(sites) % 2:
    sys.exit("fault sites and replacements do not pair up")
text = open(path).read()
for old, new in zip(sites[0::2], sites[1::2]):
    old = old.replace("\\|", "|").replace("\\n", "\n")
    new = new.replace("\\|", "|").replace("\\n", "\n")
    if text.count(old) != 1:
        sys.exit("fault site found %d times" % text.count(old))
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  then
    echo "FAIL $name: cannot plant in $file"
    return 1
  fi
  local delay=400
  local tname=${test%@*}
  [[ $test == *@* ]] && delay=${test#*@}
  if ! iverilog -g2012 -P tb_core.READ_DELAY=$delay -o "$dir/tb.vvp" -s tb_core \
         "$ROOT/rtl/fabric_pkg.sv" "$ROOT/tb/unit/core/tb_core.sv" "$ROOT/rtl/clocking/dec_phase.sv" \
         "$dir/rtl/core_ram.sv" "$dir/rtl/core_deskew_write.sv" "$dir/rtl/core_calendar.sv" \
         "$dir/rtl/core_copy.sv" "$dir/rtl/core_host.sv" "$dir/rtl/fabric_core.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: mutant does not build"
    return 1
  fi
  timeout 1800 vvp -n "$dir/tb.vvp" +test="$tname" > "$dir/sim.log" 2>&1
  if grep -q "^PASS " "$dir/sim.log"; then
    echo "MISSED $name by $test"
    return 1
  fi
  echo "CAUGHT $name by $test: $(grep -m 1 ERROR "$dir/sim.log" | cut -c 1-110)"
  return 0
}

while IFS= read -r line; do
  [[ -z $line ]] && continue
  fields=$(python3 -c 'import re,sys; print("\n".join(re.split(r"(?<!\\)\|", sys.argv[1])))' "$line")
  mapfile -t f <<< "$fields"
  [[ -n ${ONLY:-} && " $ONLY " != *" ${f[0]} "* ]] && continue
  if [[ ${#pids[@]} -ge ${JOBS:-2} ]]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
  run_mutant "${f[@]}" &
  pids+=($!)
done <<< "$MUTANTS"
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# The RAM model must show X on a collision.
mkdir -p "$OUT/no_collision_model"
sed "s/assign data_b = collided ? 'x : read_b;/assign data_b = read_b;/" "$ROOT/rtl/core/core_ram.sv" \
  > "$OUT/no_collision_model/core_ram.sv"
if cmp -s "$ROOT/rtl/core/core_ram.sv" "$OUT/no_collision_model/core_ram.sv"; then
  echo "FAIL no_collision_model: cannot plant in core_ram.sv"
  status=1
elif iverilog -g2012 -o "$OUT/no_collision_model/tb.vvp" -s tb_ram "$ROOT/tb/unit/core/tb_ram.sv" \
       "$OUT/no_collision_model/core_ram.sv" > "$OUT/no_collision_model/sim.log" 2>&1 \
     && vvp -n "$OUT/no_collision_model/tb.vvp" >> "$OUT/no_collision_model/sim.log" 2>&1 \
     && grep -q "^FAIL ram" "$OUT/no_collision_model/sim.log"; then
  echo "CAUGHT no_collision_model by ram: $(grep -m 1 ERROR "$OUT/no_collision_model/sim.log")"
else
  echo "MISSED no_collision_model by ram"
  status=1
fi

exit $status
