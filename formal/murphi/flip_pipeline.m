-- Commit and calendar-read pipeline of the fabric core, cycle by cycle

const
  LINKS: 3;
  SLOTS: 2;
  EPOCHS: 3;                     -- 0 and 1 for one flip, 2 for a stray epoch
  -- planted faults for the self-test, all false in the design
  INVALIDATE_ON_READ: true;
  CAL_ADDR_BEFORE_COMMIT: false; -- page select latched ahead of the commit
  GATHER_SKIPS_LIVE: false;      -- gather ignores a loss after the tag stage

type
  link_t: scalarset(LINKS);
  slot_t: 0..SLOTS-1;
  page_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  -- stage cycles of the slot; REST stands for cycles 9 to 127
  -- (the calendar read and select cycles 4 to 6 change no state that the
  -- properties see, so CAL_ADDR stands for cycles 3 to 6)
  cycle_t: enum { TAG, CLASSIFY, COMMIT, CAL_ADDR, GATHER, DECIDE, REST };

  tag_t: record
    valid: boolean;
    epoch: epoch_t;
    read: boolean;               -- ghost, the tag stage has taken this cell
  end;

  host_state_t: enum { H_WRITING, H_ARMED, H_STAMPING, H_DONE };

var
  -- MANAGEMENT DOMAIN
  requested_page: page_t;
  page_epoch: array [page_t] of epoch_t;
  active_seen: page_t;
  echo_seen: page_t;
  host: host_state_t;
  content: array [page_t] of epoch_t;
  card_epoch: array [link_t] of epoch_t;

  -- SLOT TIMER
  slot: slot_t;
  cycle: cycle_t;

  -- TABLES
  tags: array [link_t] of array [slot_t] of tag_t;
  live: array [link_t] of boolean;
  lost: array [link_t] of boolean;

  -- PAGE STATE IN CLK_SYM
  active_page: page_t;
  sync_first: page_t;
  sync_second: page_t;

  -- PIPELINE REGISTERS
  present: array [link_t] of boolean;
  cell_epoch: array [link_t] of epoch_t;
  armed_sample: boolean;
  shadow_sample: epoch_t;
  calendar_page: page_t;
  active_epoch: epoch_t;
  gathered: array [link_t] of boolean;

  -- GHOST STATE
  last_forwarded: epoch_t;
  stale: array [link_t] of boolean;      -- tag stage took a cell it had taken before
  lost_early: array [link_t] of boolean; -- lost register set before the gather edge

-- FUNCTIONS

procedure clear_tag(l: link_t; e: slot_t);
begin
  tags[l][e].valid := false;
  undefine tags[l][e].epoch;
  undefine tags[l][e].read;
end;

procedure clear_present(l: link_t);
begin
  present[l] := false;
  undefine cell_epoch[l];
end;

function next_cycle(c: cycle_t): cycle_t;
begin
  switch c
    case TAG:      return CLASSIFY;
    case CLASSIFY: return COMMIT;
    case COMMIT:   return CAL_ADDR;
    case CAL_ADDR: return GATHER;
    case GATHER:   return DECIDE;
    case DECIDE:   return REST;
  else
    return TAG;
  end;
end;

-- START

startstate "running under page 0"
begin
  requested_page := 0;
  page_epoch[0] := 0;
  page_epoch[1] := 0;
  active_seen := 0;
  echo_seen := 0;
  host := H_WRITING;
  content[0] := 0;
  content[1] := 0;
  active_page := 0;
  sync_first := 0;
  sync_second := 0;
  slot := 0;
  cycle := TAG;
  for l: link_t do
    card_epoch[l] := 0;
    live[l] := true;
    lost[l] := false;
    stale[l] := false;
    lost_early[l] := false;
    gathered[l] := false;
    clear_present(l);
    for e: slot_t do clear_tag(l, e); end;
  end;
  armed_sample := false;
  undefine shadow_sample;
  undefine calendar_page;
  undefine active_epoch;
  last_forwarded := 0;
end;

-- HOST AND MANAGEMENT DOMAIN

rule "host writes the shadow page"
  host = H_WRITING
==>
var page: page_t;
begin
  if requested_page = active_seen then
    page := 1 - active_seen;
    assert page != active_page "shadow write lands in the active page";
    assert !(cycle = GATHER & page = calendar_page) "shadow write meets the calendar read";
    content[page] := 1;
  end;
end;

rule "host arms the flip to epoch 1"
  host = H_WRITING & content[1 - active_seen] = 1
==>
begin
  if requested_page = active_seen then
    page_epoch[1 - active_seen] := 1;
    requested_page := 1 - active_seen;
    host := H_ARMED;
  end;
end;

rule "host releases the ingress cards"
  host = H_ARMED & echo_seen = requested_page
==>
begin
  host := H_STAMPING;
end;

rule "host sees the commit"
  host = H_STAMPING & active_seen = requested_page
==>
begin
  host := H_DONE;
end;

ruleset l: link_t do
  rule "ingress card moves to epoch 1"
    host = H_STAMPING & card_epoch[l] = 0
  ==>
  begin
    card_epoch[l] := 1;
  end;
end;

rule "active page reaches clk_mgmt"
  active_seen != active_page
==>
begin
  active_seen := active_page;
end;

rule "requested page echo reaches clk_mgmt"
  echo_seen != sync_second
==>
begin
  echo_seen := sync_second;
end;

-- CELL EVENTS AND LOSSES
-- A cell event for slot s + 1 lands in slot s. It writes an entry that no
-- stage of slot s reads, so it is taken in the cycles after the decision.
-- Only good cells of type data or idle make events.

ruleset l: link_t; stray: boolean do
  rule "cell event"
    cycle = REST & !lost[l] & !tags[l][(slot + 1) % SLOTS].valid
  ==>
  var e: slot_t;
  begin
    e := (slot + 1) % SLOTS;
    tags[l][e].valid := true;
    tags[l][e].read := false;
    if stray then
      tags[l][e].epoch := 2;
    else
      tags[l][e].epoch := card_epoch[l];
    end;
  end;
end;

ruleset l: link_t do
  rule "loss pulse"
    !lost[l]
  ==>
  begin
    lost[l] := true;
  end;

  -- retraining and framing take many cells, so a lost link is framed again
  -- only between slots
  rule "link framed again"
    lost[l] & cycle = REST
  ==>
  begin
    lost[l] := false;
  end;
end;

-- CLK_SYM CYCLE
-- Every stage reads the values before the edge, as the flops do, and the lost
-- register clears live and the link's tags on the same edge.

ruleset settle: boolean do
  rule "clk_sym edge"
    true
  ==>
  var vote: boolean;
      veto: boolean;
      forward: boolean;
      all_new: boolean;
      lost_before: array [link_t] of boolean;
  begin
    for l: link_t do lost_before[l] := lost[l]; end;

    switch cycle
    case TAG:
      for l: link_t do
        present[l] := tags[l][slot].valid;
        if tags[l][slot].valid then
          cell_epoch[l] := tags[l][slot].epoch;
          stale[l] := tags[l][slot].read;
          tags[l][slot].read := true;
        else
          undefine cell_epoch[l];
          stale[l] := false;
        end;
        if INVALIDATE_ON_READ then clear_tag(l, slot); end;
      end;

    case CLASSIFY:
      if slot = 0 then
        for l: link_t do
          if present[l] & !lost[l] then live[l] := true; end;
        end;
      end;
      armed_sample := sync_second != active_page;
      shadow_sample := page_epoch[sync_second];
      if CAL_ADDR_BEFORE_COMMIT then
        calendar_page := active_page;
        active_epoch := page_epoch[active_page];
      end;

    case COMMIT:
      if slot = 0 then
        vote := exists l: link_t do live[l] & present[l] & cell_epoch[l] = shadow_sample end;
        veto := exists l: link_t do live[l] & present[l] & cell_epoch[l] != shadow_sample end;

        -- an arm that reached clk_sym in time must not miss a slot 0 carrying its epoch
        all_new := host = H_STAMPING & active_page != requested_page
                 & (exists l: link_t do live[l] & present[l] end)
                 & (forall l: link_t do !(live[l] & present[l]) | cell_epoch[l] = 1 end);
        assert !all_new | armed_sample "arm seen by the fabric but missed at slot 0";

        if armed_sample & vote & !veto then
          active_page := 1 - active_page;
        end;
      end;

    case CAL_ADDR:
      if !CAL_ADDR_BEFORE_COMMIT then
        calendar_page := active_page;
        active_epoch := page_epoch[active_page];
      end;

    case GATHER:
      for l: link_t do
        gathered[l] := (live[l] | GATHER_SKIPS_LIVE) & present[l];
      end;

    case DECIDE:
      for l: link_t do
        forward := gathered[l] & cell_epoch[l] = active_epoch;
        assert forward | !gathered[l] | cell_epoch[l] != page_epoch[active_page]
          "cell carrying the active epoch discarded";
        if forward then
          assert !stale[l] "old cell sent twice";
          assert !lost_early[l] "cell of a link lost before the gather was sent";
          assert content[calendar_page] = cell_epoch[l] "cell leaves under a calendar written for another epoch";
          assert calendar_page = active_page "calendar read from a page that is not active";
          assert cell_epoch[l] = last_forwarded | cell_epoch[l] = last_forwarded + 1 "forwarded epochs out of order";
          last_forwarded := cell_epoch[l];
        end;
        gathered[l] := false;
      end;

    case REST:
      for l: link_t do
        clear_present(l);
        stale[l] := false;
      end;
      undefine calendar_page;
      undefine active_epoch;
      armed_sample := false;
      undefine shadow_sample;
      slot := (slot + 1) % SLOTS;
    end;

    -- lost register
    for l: link_t do
      if cycle = REST then
        lost_early[l] := lost_before[l];
      elsif cycle != GATHER & cycle != DECIDE then
        lost_early[l] := lost_early[l] | lost_before[l];
      end;
      if lost_before[l] then
        live[l] := false;
        for e: slot_t do clear_tag(l, e); end;
      end;
    end;

    -- two-flop synchronizer; the first flop may miss a change by one edge
    if settle then sync_first := requested_page; end;
    sync_second := sync_first;

    cycle := next_cycle(cycle);
  end;
end;

-- PROPERTIES

liveness "the flip commits"
  active_page = 1;
