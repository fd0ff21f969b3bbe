-- ----------------------------------------------------------------------
-- halo_messages.m
-- Halo slot protocol as messages
-- ----------------------------------------------------------------------

-- ======================================================================
-- Size and network behaviour
-- ======================================================================

const
  SLOTS           : 3;      -- slots per exchange
  INGRESS_DEPTH   : 2;      -- flits in flight towards the receiver
  DUPLICATE_FLITS : true;   -- network repeats flits of this and the last exchange
  RANGE_FLITS     : true;   -- network sends indices of 160 and above
  EARLY_FLITS     : false;  -- network sends a flit before its credit
  LATE_FLITS      : false;  -- network repeats a flit two exchanges late

  -- The receiver drops the READ state and returns a read slot to EMPTY.
  FAULT_NO_READ_STATE : false;

type
  Slot      : 0..SLOTS-1;
  SlotIndex : 0..SLOTS;           -- SLOTS stands for every index >= 160
  Position  : 0..SLOTS-1;
  Exchange  : 0..3;               -- exchange number mod 4, parity is bit 0
  Parity    : 0..1;
  SlotState : enum { EMPTY, FULL, READ };
  FlitKind  : enum { GENUINE, DUPLICATE, OUT_OF_RANGE, EARLY };
  Verdict   : enum { ACCEPT, ERR_RANGE, ERR_PARITY, ERR_DUPLICATE };

  -- Exchange and kind are not carried by the hardware. The exchange
  -- stands for the payload, the kind for what the network meant to send.
  Flit : record
    slot     : SlotIndex;
    parity   : Parity;
    exchange : Exchange;
    kind     : FlitKind;
  end;

var
  -- network interface
  ni_credit   : boolean;          -- credit held, not yet spent
  ni_active   : boolean;          -- credit spent on ni_exchange
  ni_exchange : Exchange;         -- exchange being sent, or next to send
  ni_sent     : array [Slot] of boolean;
  ni_history  : 0..2;             -- exchanges sent, counted up to 2

  -- ingress, oldest first
  ingress       : array [0..INGRESS_DEPTH-1] of Flit;
  ingress_count : 0..INGRESS_DEPTH;

  -- receiver
  slot_state  : array [Slot] of SlotState;
  bank        : array [Slot] of Exchange;
  rx_exchange : Exchange;

  -- merge
  merge_exchange : Exchange;
  merge_position : Position;

  -- messages between the units
  done_pending   : boolean;       -- exchange_done, merge to receiver
  credit_pending : boolean;       -- ni_halo_credit, block to network

-- ======================================================================
-- Tables
-- ======================================================================

-- Site 0 owns slots 0 and 2, site 1 owns slot 1, so the merge reads
-- in the order 0, 2, 1 whatever order the flits arrive in.
function read_slot(position : Position) : Slot;
begin
  if position = 0 then
    return 0;
  elsif position = 1 then
    return 2;
  else
    return 1;
  endif;
end;

function next_exchange(exchange : Exchange) : Exchange;
begin
  return (exchange + 1) % 4;
end;

function previous_exchange(exchange : Exchange) : Exchange;
begin
  return (exchange + 3) % 4;
end;

-- Receiver stage 1 check, in the order range, parity, duplicate
function check_flit(flit : Flit) : Verdict;
begin
  if flit.slot >= SLOTS then
    return ERR_RANGE;
  elsif flit.parity != rx_exchange % 2 then
    return ERR_PARITY;
  elsif slot_state[flit.slot] != EMPTY then
    return ERR_DUPLICATE;
  else
    return ACCEPT;
  endif;
end;

-- ======================================================================
-- Network interface and network
-- ======================================================================

procedure send(slot : SlotIndex; parity : Parity; exchange : Exchange; kind : FlitKind);
begin
  ingress[ingress_count].slot := slot;
  ingress[ingress_count].parity := parity;
  ingress[ingress_count].exchange := exchange;
  ingress[ingress_count].kind := kind;
  ingress_count := ingress_count + 1;
end;

ruleset slot : Slot do

  rule "network sends a flit"
    !ni_sent[slot] & (ni_active | ni_credit) & ingress_count < INGRESS_DEPTH
  ==>
  begin
    if !ni_active then
      ni_active := true;
      ni_credit := false;
    endif;
    send(slot, ni_exchange % 2, ni_exchange, GENUINE);
    ni_sent[slot] := true;

    if forall other : Slot do ni_sent[other] endforall then
      ni_exchange := next_exchange(ni_exchange);
      ni_active := false;
      if ni_history < 2 then
        ni_history := ni_history + 1;
      endif;
      for other : Slot do
        ni_sent[other] := false;
      endfor;
    endif;
  end;

  -- One flit of the next exchange slips out before the credit.
  rule "network sends a flit early"
    EARLY_FLITS & ni_history > 0 & !ni_active & !ni_credit
    & (forall other : Slot do !ni_sent[other] endforall)
    & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send(slot, ni_exchange % 2, ni_exchange, EARLY);
    ni_sent[slot] := true;
  end;

  rule "network repeats a flit of this exchange"
    DUPLICATE_FLITS & ni_sent[slot] & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send(slot, ni_exchange % 2, ni_exchange, DUPLICATE);
  end;

  rule "network repeats a flit of the last exchange"
    DUPLICATE_FLITS & ni_history > 0 & ingress_count < INGRESS_DEPTH
  ==>
  var
    exchange : Exchange;
  begin
    exchange := previous_exchange(ni_exchange);
    send(slot, exchange % 2, exchange, DUPLICATE);
  end;

  rule "network repeats a flit two exchanges late"
    LATE_FLITS & ni_history = 2 & ingress_count < INGRESS_DEPTH
  ==>
  var
    exchange : Exchange;
  begin
    exchange := previous_exchange(previous_exchange(ni_exchange));
    send(slot, exchange % 2, exchange, DUPLICATE);
  end;

endruleset;

ruleset parity : Parity do
  rule "network sends an index out of range"
    RANGE_FLITS & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send(SLOTS, parity, ni_exchange, OUT_OF_RANGE);
  end;
endruleset;

rule "network interface takes the credit"
  credit_pending
==>
begin
  assert !ni_credit & !ni_active "credit while the network interface holds one";
  ni_credit := true;
  credit_pending := false;
end;

-- ======================================================================
-- Receiver
-- ======================================================================

rule "receiver takes a flit"
  ingress_count > 0
==>
var
  flit    : Flit;
  verdict : Verdict;
begin
  flit := ingress[0];
  for index : 0..INGRESS_DEPTH-2 do
    ingress[index] := ingress[index + 1];
  endfor;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;

  verdict := check_flit(flit);
  assert flit.kind != GENUINE | verdict = ACCEPT "flit of the exchange dropped";
  assert flit.kind != OUT_OF_RANGE | verdict = ERR_RANGE "index out of range not counted";

  cover verdict = ERR_DUPLICATE & slot_state[flit.slot] = READ
    | !DUPLICATE_FLITS "duplicate of a READ slot";
  cover verdict = ERR_PARITY & flit.kind = DUPLICATE
    | !DUPLICATE_FLITS "repeat after exchange_done";
  cover verdict = ERR_RANGE | !RANGE_FLITS "index out of range";
  cover verdict = ERR_PARITY & flit.kind = EARLY | !EARLY_FLITS "early flit dropped";
  cover verdict = ACCEPT & flit.kind = EARLY | !EARLY_FLITS "early flit accepted";
  cover verdict = ACCEPT & slot_state[read_slot(merge_position)] = EMPTY
    & flit.slot != read_slot(merge_position) "flit ahead of the merge order";

  if verdict = ACCEPT then
    assert flit.exchange = rx_exchange "flit of another exchange written";
    -- A repeat of a lost early flit may fill its slot.
    assert flit.kind != DUPLICATE | EARLY_FLITS "repeated flit written";
    bank[flit.slot] := flit.exchange;
    slot_state[flit.slot] := FULL;
  endif;
end;

rule "receiver takes exchange_done"
  done_pending
==>
begin
  if !FAULT_NO_READ_STATE then
    assert forall slot : Slot do slot_state[slot] = READ endforall
      "exchange_done with a slot not READ";
  endif;
  for slot : Slot do
    slot_state[slot] := EMPTY;
  endfor;
  cover ingress_count > 0 "flit in flight across exchange_done";
  rx_exchange := next_exchange(rx_exchange);
  done_pending := false;

  assert !credit_pending "credit while another is in flight";
  credit_pending := true;
end;

-- ======================================================================
-- Merge
-- ======================================================================

rule "merge reads a slot"
  slot_state[read_slot(merge_position)] = FULL
==>
var
  slot : Slot;
begin
  slot := read_slot(merge_position);
  assert !isundefined(bank[slot]) "merge read a slot never written";
  assert bank[slot] = merge_exchange "merge read a flit of another exchange";
  if FAULT_NO_READ_STATE then
    slot_state[slot] := EMPTY;
  else
    slot_state[slot] := READ;
  endif;

  if merge_position = SLOTS - 1 then
    assert !done_pending "exchange_done while the last one is pending";
    cover merge_exchange = 3 "fourth exchange read";
    done_pending := true;
    merge_position := 0;
    merge_exchange := next_exchange(merge_exchange);
  else
    merge_position := merge_position + 1;
  endif;
end;

-- ======================================================================
-- Reset
-- ======================================================================

startstate "core reset"
begin
  ni_credit := true;
  ni_active := false;
  ni_exchange := 0;
  ni_history := 0;
  for slot : Slot do
    ni_sent[slot] := false;
  endfor;

  undefine ingress;
  ingress_count := 0;

  for slot : Slot do
    slot_state[slot] := EMPTY;
  endfor;
  undefine bank;
  rx_exchange := 0;

  merge_exchange := 0;
  merge_position := 0;

  done_pending := false;
  credit_pending := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "merge and receiver one exchange apart at most"
  merge_exchange = rx_exchange
  | (done_pending & merge_exchange = next_exchange(rx_exchange));

-- The credit is with the network interface (held or spent on the exchange
-- it is sending), with the block, or in flight as exchange_done or
-- ni_halo_credit, never in two places.
invariant "one credit in the loop"
  EARLY_FLITS
  | (ni_credit ? 1 : 0) + (ni_active ? 1 : 0)
    + (done_pending ? 1 : 0) + (credit_pending ? 1 : 0) <= 1;

liveness "exchange completes"
  done_pending;
