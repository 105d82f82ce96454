-- Epoch flip protocol between the host, the management domain and the fabric

const
  LINKS: 3;
  SLOTS: 2;
  EPOCHS: 4;
  MAX_EPOCH: 2;                -- flips 0 to 1 and 1 to 2
  -- true models synchronizer flops cleared by the fabric reset
  SYNC_CLEARED_BY_FABRIC_RESET: false;
  -- true lets the host release the ingress cards before the fabric echoes the arm
  HOST_SKIPS_ECHO: false;

type
  link_t: scalarset(LINKS);
  slot_t: 0..SLOTS-1;
  arrival_t: enum { BAD_CELL, CARD_CELL, ROGUE_CELL };
  page_t: 0..1;
  epoch_t: 0..EPOCHS-1;

  entry_t: record
    valid: boolean;
    good: boolean;
    epoch: epoch_t;
  end;

  host_state_t: enum { H_IDLE, H_WRITING, H_ARMED, H_STAMPING };

var
  -- MANAGEMENT DOMAIN
  requested_page: page_t;
  page_epoch: array [page_t] of epoch_t;
  active_seen: page_t;         -- active_page through a two-flop synchronizer
  echo_seen: page_t;           -- fabric's copy of requested_page, echoed back
  reset_seen: boolean;         -- clk_sym reset state in clk_mgmt

  -- HOST AND INGRESS CARDS
  host: host_state_t;
  target: epoch_t;
  card_epoch: array [link_t] of epoch_t;

  -- CALENDAR CONTENT, the epoch each page was written for
  content: array [page_t] of epoch_t;

  -- FABRIC DOMAIN
  active_page: page_t;
  requested_seen: page_t;      -- requested_page through a two-flop synchronizer
  fabric_reset: boolean;
  slot: slot_t;
  live: array [link_t] of boolean;
  framed: array [link_t] of boolean;
  ring: array [link_t] of entry_t;   -- ring entry of the slot read next

  -- GHOST STATE
  last_forwarded: epoch_t;

-- FUNCTIONS

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

procedure clear_entry(l: link_t);
begin
  ring[l].valid := false;
  undefine ring[l].good;
  undefine ring[l].epoch;
end;

procedure drop_link(l: link_t);
begin
  live[l] := false;
  clear_entry(l);
end;

function voting(l: link_t): boolean;
begin
  return live[l] & ring[l].valid & ring[l].good;
end;

-- START

startstate "configured"
begin
  requested_page := 0;
  active_page := 0;
  active_seen := 0;
  requested_seen := 0;
  echo_seen := 0;
  page_epoch[0] := 0;
  page_epoch[1] := 0;
  content[0] := 0;
  content[1] := 0;
  reset_seen := false;
  fabric_reset := false;
  host := H_IDLE;
  undefine target;
  for l: link_t do
    card_epoch[l] := 0;
    live[l] := false;
    framed[l] := true;
    clear_entry(l);
  end;
  slot := 0;
  last_forwarded := 0;
end;

-- HOST

rule "host starts a new calendar"
  host = H_IDLE & page_epoch[active_seen] < MAX_EPOCH
==>
begin
  host := H_WRITING;
  target := next_epoch(page_epoch[active_seen]);
end;

rule "host writes a shadow entry"
  host = H_WRITING
==>
var page: page_t;
begin
  if requested_page = active_seen & !reset_seen then
    page := 1 - active_seen;
    assert page != active_page "shadow write lands in the active page";
    content[page] := target;
  end;
end;

-- a host may write at any time, and the element must refuse what is unsafe
rule "host writes a shadow entry out of turn"
  host != H_WRITING
==>
var page: page_t;
begin
  if requested_page = active_seen & !reset_seen then
    page := 1 - active_seen;
    assert page != active_page "shadow write lands in the active page";
    content[page] := next_epoch(content[page]);
  end;
end;

rule "host arms the flip"
  host = H_WRITING & content[1 - active_seen] = target
==>
var page: page_t;
begin
  if requested_page = active_seen & !reset_seen then
    page := 1 - active_seen;
    assert page != active_page "arm changes the epoch of the active page";
    page_epoch[page] := target;
    requested_page := page;
    host := H_ARMED;
  end;
end;

rule "host releases the ingress cards"
  host = H_ARMED & (HOST_SKIPS_ECHO | echo_seen = requested_page)
==>
begin
  host := H_STAMPING;
end;

rule "host sees the commit"
  host = H_STAMPING & active_seen = requested_page
==>
begin
  host := H_IDLE;
  undefine target;
end;

ruleset l: link_t do
  rule "ingress card moves to the new epoch"
    host = H_STAMPING & card_epoch[l] != target
  ==>
  begin
    card_epoch[l] := target;
  end;
end;

-- SYNCHRONIZERS

rule "active page reaches clk_mgmt"
  active_seen != active_page
==>
begin
  active_seen := active_page;
end;

rule "requested page reaches clk_sym"
  !fabric_reset & requested_seen != requested_page
==>
begin
  requested_seen := requested_page;
end;

rule "requested page echo reaches clk_mgmt"
  echo_seen != requested_seen
==>
begin
  echo_seen := requested_seen;
end;

rule "reset state reaches clk_mgmt"
  reset_seen != fabric_reset
==>
begin
  reset_seen := fabric_reset;
end;

-- LINKS

ruleset l: link_t do
  rule "link lost"
    framed[l]
  ==>
  begin
    framed[l] := false;
    drop_link(l);
  end;

  rule "link retrained"
    !framed[l] & !fabric_reset
  ==>
  begin
    framed[l] := true;
  end;
end;

-- REFERENCE LOSS AND FABRIC RESET

rule "fabric reset asserted"
  !fabric_reset
==>
begin
  fabric_reset := true;
  for l: link_t do
    framed[l] := false;
    drop_link(l);
  end;
  if SYNC_CLEARED_BY_FABRIC_RESET then
    requested_seen := 0;
  end;
  slot := 0;
end;

rule "fabric reset released"
  fabric_reset
==>
begin
  fabric_reset := false;
end;

-- SLOT READ, COMMIT AND FORWARDING

-- The ring holds one entry per link, the cell of the slot read next. A link
-- that sends nothing leaves it empty.
ruleset l: link_t; kind: arrival_t do
  rule "cell arrives"
    !fabric_reset & framed[l] & !ring[l].valid
  ==>
  begin
    ring[l].valid := true;
    ring[l].good := kind != BAD_CELL;
    if kind = BAD_CELL then
      undefine ring[l].epoch;
    elsif kind = CARD_CELL then
      ring[l].epoch := card_epoch[l];
    else
      ring[l].epoch := next_epoch(next_epoch(card_epoch[l]));
    end;
  end;
end;

rule "slot read"
  !fabric_reset
==>
var vote: boolean;
    veto: boolean;
    all_new: boolean;
begin
  if slot = 0 then
    for l: link_t do
      if framed[l] & ring[l].valid & ring[l].good then
        live[l] := true;
      end;
    end;

    vote := exists l: link_t do voting(l) & ring[l].epoch = page_epoch[requested_seen] end;
    veto := exists l: link_t do voting(l) & ring[l].epoch != page_epoch[requested_seen] end;

    all_new := host = H_STAMPING & active_page != requested_page
             & (exists l: link_t do voting(l) end)
             & (forall l: link_t do !voting(l) | ring[l].epoch = target end);
    assert !all_new | requested_seen = requested_page "flip not armed in the fabric when its epoch arrives";

    if requested_seen != active_page & vote & !veto then
      active_page := requested_seen;
    end;
  end;

  for l: link_t do
    if live[l] & ring[l].valid & ring[l].good & ring[l].epoch = page_epoch[active_page] then
      assert content[active_page] = ring[l].epoch "cell leaves under a calendar written for another epoch";
      assert ring[l].epoch = last_forwarded | ring[l].epoch = next_epoch(last_forwarded)
        "forwarded epochs out of order";
      last_forwarded := ring[l].epoch;
    end;
    clear_entry(l);
  end;

  slot := (slot + 1) % SLOTS;
end;

-- INVARIANTS

invariant "armed state agrees between domains at rest"
  (active_seen = active_page & echo_seen = requested_page & requested_seen = requested_page)
  -> ((requested_page != active_seen) = (requested_seen != active_page));

invariant "the shadow page is never active while the host writes it"
  host = H_WRITING -> (requested_page = active_seen -> (1 - active_seen) != active_page);

liveness "every armed flip can commit"
  requested_page = active_page;
