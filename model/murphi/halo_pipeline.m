-- ----------------------------------------------------------------------
-- halo_pipeline.m
-- Receiver and merge slot pipelines, cycle by cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Size and network behaviour
-- ======================================================================

const
  SLOTS           : 3;      -- slots per exchange
  DUPLICATE_FLITS : true;   -- network repeats flits of this and the last exchange
  RANGE_FLITS     : true;   -- network sends indices of 160 and above
  EARLY_FLITS     : false;  -- network sends a flit before its credit

  -- Stage 1 checks the slot flag only, not the slot held by stage 2.
  FAULT_NO_STAGE2_COMPARE : false;

  -- The merge takes a READ slot as ready (slot written, not slot FULL).
  FAULT_MERGE_TAKES_READ  : false;

type
  Slot      : 0..SLOTS-1;
  SlotIndex : 0..SLOTS;           -- SLOTS stands for every index >= 160
  Position  : 0..SLOTS-1;
  Exchange  : 0..3;               -- exchange number mod 4, parity is bit 0
  Parity    : 0..1;
  SlotState : enum { EMPTY, FULL, READ };
  FlitKind  : enum { GENUINE, DUPLICATE, OUT_OF_RANGE, EARLY };
  Verdict   : enum { ACCEPT, ERR_RANGE, ERR_PARITY, ERR_DUPLICATE };
  Offer     : enum { IDLE, SEND, SEND_EARLY, REPEAT_THIS, REPEAT_LAST, SEND_OUT_OF_RANGE };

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
  ni_previous : boolean;          -- an earlier exchange has been sent

  -- receiver pipeline
  stage1_valid    : boolean;
  stage1          : Flit;
  stage2_valid    : boolean;      -- halo_we
  stage2_slot     : Slot;         -- halo_addr
  stage2_exchange : Exchange;     -- halo_wdata
  slot_state      : array [Slot] of SlotState;
  rx_exchange     : Exchange;     -- expected_parity is bit 0

  -- halo bank
  bank : array [Slot] of Exchange;

  -- merge
  merge_request  : boolean;       -- halo_ce, halo_addr = read_slot(merge_position)
  merge_position : Position;
  merge_exchange : Exchange;
  merge_losses   : 0..SLOTS;      -- cycles in a row the read lost the bank
  exchange_done  : boolean;

  -- block edge
  halo_credit : boolean;          -- ni_halo_credit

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

function all_sent() : boolean;
begin
  return forall slot : Slot do ni_sent[slot] endforall;
end;

function none_sent() : boolean;
begin
  return forall slot : Slot do !ni_sent[slot] endforall;
end;

function all_read() : boolean;
begin
  return forall slot : Slot do slot_state[slot] = READ endforall;
end;

-- Network choices open in this cycle. Unused arguments are pinned to 0.
-- The network interface may spend the credit in the cycle of the pulse.
function offer_open(offer : Offer; slot : Slot; parity : Parity) : boolean;
begin
  switch offer
  case IDLE:
    return slot = 0 & parity = 0;
  case SEND:
    return parity = 0 & !ni_sent[slot] & (ni_active | ni_credit | halo_credit);
  case SEND_EARLY:
    return EARLY_FLITS & parity = 0 & ni_previous & !ni_active & !ni_credit & !halo_credit
           & none_sent();
  case REPEAT_THIS:
    return DUPLICATE_FLITS & parity = 0 & ni_sent[slot];
  case REPEAT_LAST:
    return DUPLICATE_FLITS & parity = 0 & ni_previous;
  case SEND_OUT_OF_RANGE:
    return RANGE_FLITS & slot = 0;
  endswitch;
end;

-- Receiver stage 1, in the order range, parity, duplicate
function check_stage1() : Verdict;
var
  held : boolean;
begin
  if stage1.slot >= SLOTS then
    return ERR_RANGE;
  endif;
  if stage1.parity != rx_exchange % 2 then
    return ERR_PARITY;
  endif;
  held := stage2_valid & stage2_slot = stage1.slot & !FAULT_NO_STAGE2_COMPARE;
  if slot_state[stage1.slot] != EMPTY | held then
    return ERR_DUPLICATE;
  endif;
  return ACCEPT;
end;

function last_position() : boolean;
begin
  return merge_position = SLOTS - 1;
end;

function merge_ready(slot : Slot) : boolean;
begin
  if FAULT_MERGE_TAKES_READ then
    return slot_state[slot] != EMPTY;
  else
    return slot_state[slot] = FULL;
  endif;
end;

-- ======================================================================
-- One core_clk cycle
-- ======================================================================

-- Every register takes its next value from the values of this cycle.
-- The offer is the flit that the network puts into stage 1 at the end
-- of the cycle, and hold stands for a merge that has no hop sum yet.
ruleset offer : Offer; slot : Slot; parity : Parity; hold : boolean do
  rule "cycle"
    offer_open(offer, slot, parity)
  ==>
  var
    halo_we       : boolean;
    granted       : boolean;
    reading       : Slot;
    verdict       : Verdict;
    accepted      : boolean;
    last_read     : boolean;
    next_position : Position;
    next_request  : boolean;
  begin
    -- halo bank owner
    halo_we := stage2_valid;
    granted := merge_request & !halo_we;
    reading := read_slot(merge_position);

    if halo_we then
      assert slot_state[stage2_slot] = EMPTY "receiver writes a slot that is not EMPTY";
    endif;
    if granted then
      assert slot_state[reading] = FULL "merge reads a slot that is not FULL";
      assert !isundefined(bank[reading]) "merge reads a slot never written";
      assert bank[reading] = merge_exchange "merge reads a flit of another exchange";
    endif;
    if merge_request & !granted then
      assert merge_losses < SLOTS - 1 "merge read starved by the receiver";
      cover merge_losses = SLOTS - 2 "merge read loses the bank twice";
    endif;
    if exchange_done then
      assert all_read() "exchange_done with a slot not READ";
      assert !halo_we & !granted "two slot flag updates in one cycle";
      cover merge_exchange = 0 "fourth exchange completes";
    endif;
    cover granted & last_position() & stage1_valid & stage1.kind = DUPLICATE
      | !DUPLICATE_FLITS "repeat in stage 1 during the last read";

    -- receiver stage 1
    accepted := false;
    if stage1_valid then
      verdict := check_stage1();
      cover verdict = ERR_DUPLICATE & stage2_valid & stage2_slot = stage1.slot
        | !DUPLICATE_FLITS "duplicate behind its first copy";
      cover verdict = ERR_DUPLICATE & slot_state[stage1.slot] = READ
        | !DUPLICATE_FLITS "duplicate of a READ slot";
      cover verdict = ERR_PARITY & stage1.kind = DUPLICATE
        | !DUPLICATE_FLITS "repeat after exchange_done";
      cover verdict = ERR_PARITY & stage1.kind = EARLY & exchange_done
        | !EARLY_FLITS "early flit dropped in the exchange_done cycle";
      cover verdict = ACCEPT & stage1.kind = EARLY & halo_credit
        | !EARLY_FLITS "early flit accepted in the credit cycle";
      cover exchange_done "flit in stage 1 during exchange_done";
      assert stage1.kind != GENUINE | verdict = ACCEPT "flit of the exchange dropped";
      assert stage1.kind != OUT_OF_RANGE | verdict = ERR_RANGE "index out of range not counted";
      if verdict = ACCEPT then
        assert stage1.exchange = rx_exchange "flit of another exchange accepted";
        assert stage1.kind != DUPLICATE | EARLY_FLITS "repeated flit accepted";
        accepted := true;
      endif;
    endif;

    -- merge read sequencer
    last_read := granted & last_position();
    if granted then
      next_position := (merge_position + 1) % SLOTS;
    else
      next_position := merge_position;
    endif;
    if merge_request & !granted then
      next_request := true;
    else
      next_request := !hold & merge_ready(read_slot(next_position));
    endif;

    -- halo bank and slot flags
    if halo_we then
      bank[stage2_slot] := stage2_exchange;
    endif;
    if exchange_done then
      for other : Slot do
        slot_state[other] := EMPTY;
      endfor;
      rx_exchange := next_exchange(rx_exchange);
    else
      if halo_we then
        slot_state[stage2_slot] := FULL;
      endif;
      if granted then
        slot_state[reading] := READ;
      endif;
    endif;

    -- receiver stage 2
    if accepted then
      stage2_valid := true;
      stage2_slot := stage1.slot;
      stage2_exchange := stage1.exchange;
    else
      stage2_valid := false;
      undefine stage2_slot;
      undefine stage2_exchange;
    endif;

    -- merge registers
    if merge_request & !granted then
      merge_losses := merge_losses + 1;
    else
      merge_losses := 0;
    endif;
    merge_request := next_request;
    merge_position := next_position;
    if last_read then
      merge_exchange := next_exchange(merge_exchange);
    endif;

    -- credit pulse, one cycle after exchange_done
    if halo_credit then
      assert !ni_credit & !ni_active "credit while the network interface holds one";
      ni_credit := true;
    endif;
    halo_credit := exchange_done;
    exchange_done := last_read;

    -- network interface and receiver stage 1
    stage1_valid := offer != IDLE;
    switch offer
    case IDLE:
      undefine stage1;
    case SEND:
      if !ni_active then
        ni_active := true;
        ni_credit := false;
      endif;
      stage1.slot := slot;
      stage1.parity := ni_exchange % 2;
      stage1.exchange := ni_exchange;
      stage1.kind := GENUINE;
      ni_sent[slot] := true;
      if all_sent() then
        ni_exchange := next_exchange(ni_exchange);
        ni_active := false;
        ni_previous := true;
        for other : Slot do
          ni_sent[other] := false;
        endfor;
      endif;
    case SEND_EARLY:
      stage1.slot := slot;
      stage1.parity := ni_exchange % 2;
      stage1.exchange := ni_exchange;
      stage1.kind := EARLY;
      ni_sent[slot] := true;
    case REPEAT_THIS:
      stage1.slot := slot;
      stage1.parity := ni_exchange % 2;
      stage1.exchange := ni_exchange;
      stage1.kind := DUPLICATE;
    case REPEAT_LAST:
      stage1.slot := slot;
      stage1.parity := previous_exchange(ni_exchange) % 2;
      stage1.exchange := previous_exchange(ni_exchange);
      stage1.kind := DUPLICATE;
    case SEND_OUT_OF_RANGE:
      stage1.slot := SLOTS;
      stage1.parity := parity;
      stage1.exchange := ni_exchange;
      stage1.kind := OUT_OF_RANGE;
    endswitch;
  end;
endruleset;

-- ======================================================================
-- Reset
-- ======================================================================

startstate "core reset"
begin
  ni_credit := true;
  ni_active := false;
  ni_exchange := 0;
  ni_previous := false;
  for slot : Slot do
    ni_sent[slot] := false;
  endfor;

  stage1_valid := false;
  undefine stage1;
  stage2_valid := false;
  undefine stage2_slot;
  undefine stage2_exchange;
  for slot : Slot do
    slot_state[slot] := EMPTY;
  endfor;
  rx_exchange := 0;

  undefine bank;

  merge_request := false;
  merge_position := 0;
  merge_exchange := 0;
  merge_losses := 0;
  exchange_done := false;

  halo_credit := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "merge and receiver in the same exchange"
  merge_exchange = rx_exchange
  | (exchange_done & merge_exchange = next_exchange(rx_exchange));

liveness "exchange completes"
  exchange_done;
