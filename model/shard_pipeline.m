-- SIZES

const
  SLOTS : 3;               -- staging slots, 128 in the design
  BANK_DEPTH : 2;          -- BANK_QUEUE_DEPTH
  MODEL_CREDITS : 2;       -- 8
  VERSIONS : 3;
  TARGET : 2;              -- version 3 is beyond the target

type
  -- Both pages share one table word, page p in lane p, and page p uses bank p.
  page_t : 0..1;
  version_t : 1..VERSIONS;
  lane_t : 0..VERSIONS;    -- 0 is unknown data
  applied_t : 0..TARGET;   -- 0 is none
  slot_t : 0..SLOTS-1;
  slot_count_t : 0..SLOTS;
  bank_count_t : 0..BANK_DEPTH;
  credit_count_t : 0..MODEL_CREDITS;

  record_t : record
    full : boolean;
    page : page_t;
    version : version_t;
  end;

  decision_stage_t : record
    full : boolean;
    page : page_t;
    version : version_t;
    slot : slot_t;
    word : array [page_t] of lane_t;   -- table word as read at edge 6
    expect_apply : boolean;            -- reference judgement
  end;

  decided_t : record
    applied : boolean;
    page : page_t;
    version : version_t;
  end;

  staged_t : record
    page : page_t;
    version : version_t;
    epoch : boolean;
  end;

  bank_select_t : record
    full : boolean;
    bank : page_t;
  end;

  slot_select_t : record
    full : boolean;
    slot : slot_t;
  end;

  written_t : record
    full : boolean;
    epoch : boolean;
    version : version_t;
  end;

var

  -- DISTRIBUTOR

  slot_credits : slot_count_t;
  bank_credits : array [page_t] of bank_count_t;
  dist : record_t;                         -- dist_* output register, edge 4

  -- SLICE

  input : record_t;                        -- input register, edge 5
  next_slot : slot_select_t;               -- picked from the map one cycle ahead
  busy : array [slot_t] of boolean;        -- staging slot map
  staging : array [slot_t] of staged_t;
  decision : decision_stage_t;
  decided : decided_t;                     -- registered decision, forward source
  table : array [page_t] of lane_t;        -- one macro word, four lanes in the design
  valid : array [page_t] of boolean;
  queue : array [page_t] of array [0..BANK_DEPTH-1] of slot_t;
  queue_count : array [page_t] of bank_count_t;
  round_robin : page_t;
  picked : array [0..1] of bank_select_t;  -- picks at the last two edges
  model_credits : credit_count_t;
  cr_drop : bank_select_t;
  cr_write : bank_select_t;
  aborting : boolean;                      -- ctl_abort

  -- REFERENCE

  epoch : boolean;
  reference : array [page_t] of applied_t;
  written : array [page_t] of written_t;

-- HELPERS

function queued() : slot_count_t;
begin
  return queue_count[0] + queue_count[1];
end;

function busy_count() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for s : slot_t do
    if busy[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds(r : record_t; b : page_t) : slot_count_t;
begin
  if r.full then
    if r.page = b then
      return 1;
    end;
  end;
  return 0;
end;

function returns(c : bank_select_t; b : page_t) : slot_count_t;
begin
  if c.full then
    if c.bank = b then
      return 1;
    end;
  end;
  return 0;
end;

function decision_holds(b : page_t) : slot_count_t;
begin
  if decision.full then
    if decision.page = b then
      return 1;
    end;
  end;
  return 0;
end;

function count(b : boolean) : slot_count_t;
begin
  if b then
    return 1;
  end;
  return 0;
end;

-- A restore can start once nothing of the last one is left ahead of the
-- queues. Records of the last restore may still wait in a queue, but none
-- of the restore before it.
function clear_allowed() : boolean;
begin
  if dist.full | input.full | decision.full then
    return false;
  end;
  if aborting & (slot_credits != SLOTS | cr_drop.full | cr_write.full) then
    return false;
  end;
  for s : slot_t do
    if busy[s] then
      if staging[s].epoch != epoch then
        return false;
      end;
    end;
  end;
  return true;
end;

function bank_ready(b : page_t) : boolean;
begin
  if queue_count[b] = 0 then
    return false;
  end;
  for i : 0..1 do
    if picked[i].full then
      if picked[i].bank = b then
        return false;
      end;
    end;
  end;
  return true;
end;

function forwarding(p : page_t) : boolean;
begin
  if decided.applied then
    return decided.page = p;
  end;
  return false;
end;

procedure pop(b : page_t);
begin
  for i : 0..BANK_DEPTH-1 do
    if i + 1 < queue_count[b] then
      queue[b][i] := queue[b][i + 1];
    else
      undefine queue[b][i];
    end;
  end;
  queue_count[b] := queue_count[b] - 1;
end;

procedure release(s : slot_t);
begin
  busy[s] := false;
  undefine staging[s];
end;

procedure check_write(b : page_t; s : slot_t);
var w : written_t;
begin
  assert staging[s].page = b "staging slot holds a page of another bank";
  w := written[b];
  if w.full then
    if w.epoch = staging[s].epoch then
      assert staging[s].version > w.version "writes to one page out of acceptance order";
    else
      assert staging[s].epoch = epoch "write of an earlier restore after one of a later";
    end;
  end;
  w.full := true;
  w.epoch := staging[s].epoch;
  w.version := staging[s].version;
  written[b] := w;
end;

-- CLOCK EDGE

procedure edge(offer_page : page_t; offer_version : 0..VERSIONS; credit_in : boolean;
               clear_in : boolean; abort_in : boolean);
var
  now_decision : decision_stage_t;
  now_decided : decided_t;
  now_input : record_t;
  now_dist : record_t;
  now_next_slot : slot_select_t;
  now_busy : array [slot_t] of boolean;
  now_cr_drop : bank_select_t;
  now_cr_write : bank_select_t;
  now_table : array [page_t] of lane_t;
  p : page_t;
  v : version_t;
  apply : boolean;
  write_full : boolean;
  write_page : page_t;
  write_slot : slot_t;
  take_full : boolean;
  take_slot : slot_t;
  pop_full : boolean;
  pop_bank : page_t;
  entering : decision_stage_t;
  d : decided_t;
  returned : slot_count_t;
begin

  -- registers as they stand before the edge
  now_decision := decision;
  now_decided := decided;
  now_input := input;
  now_dist := dist;
  now_next_slot := next_slot;
  now_busy := busy;
  now_cr_drop := cr_drop;
  now_cr_write := cr_write;
  now_table := table;
  write_full := false;
  take_full := false;
  pop_full := false;

  -- decision stage: filter and newest-wins, table write at edge 7
  undefine d;
  d.applied := false;
  undefine cr_drop;
  cr_drop.full := false;
  if now_decision.full then
    p := now_decision.page;
    v := now_decision.version;
    if aborting | v > TARGET then
      apply := false;
    elsif forwarding(p) then
      apply := v > now_decided.version;
    elsif valid[p] then
      assert now_decision.word[p] != 0 "decision used an unknown table lane";
      apply := v > now_decision.word[p];
    else
      apply := true;
    end;
    if !aborting then
      assert apply = now_decision.expect_apply "record not judged against the latest applied version";
    end;
    if apply then
      table[p] := v;
      write_full := true;
      write_page := p;
      write_slot := now_decision.slot;
      d.applied := true;
      d.page := p;
      d.version := v;
    else
      release(now_decision.slot);
      cr_drop.full := true;
      cr_drop.bank := p;
    end;
  end;

  -- staging write and table read at edge 6
  undefine entering;
  entering.full := false;
  if now_input.full then
    assert now_next_slot.full "record arrives with no free staging slot";
    take_full := true;
    take_slot := now_next_slot.slot;
    assert !now_busy[take_slot] "staging slot written while it holds a record";
    busy[take_slot] := true;
    staging[take_slot].page := now_input.page;
    staging[take_slot].version := now_input.version;
    staging[take_slot].epoch := epoch;
    p := now_input.page;
    v := now_input.version;
    entering.full := true;
    entering.page := p;
    entering.version := v;
    entering.slot := take_slot;
    entering.word := now_table;
    if write_full then
      entering.word[write_page] := 0;
    end;
    entering.expect_apply := v <= TARGET & (reference[p] = 0 | v > reference[p]);
    if entering.expect_apply then
      reference[p] := v;
    end;
  end;
  decision := entering;

  -- valid bit from the registered decision at edge 8
  if clear_in then
    for q : page_t do
      valid[q] := false;
    end;
  elsif now_decided.applied then
    valid[now_decided.page] := true;
  end;
  decided := d;

  -- scheduler pick at edge 8, or discard under abort
  undefine cr_write;
  cr_write.full := false;
  if aborting then
    if queue_count[round_robin] != 0 then
      pop_full := true;
      pop_bank := round_robin;
    elsif queue_count[1 - round_robin] != 0 then
      pop_full := true;
      pop_bank := 1 - round_robin;
    end;
  elsif model_credits != 0 then
    if bank_ready(round_robin) then
      pop_full := true;
      pop_bank := round_robin;
    elsif bank_ready(1 - round_robin) then
      pop_full := true;
      pop_bank := 1 - round_robin;
    end;
  end;
  picked[1] := picked[0];
  undefine picked[0];
  picked[0].full := false;
  if pop_full then
    p := pop_bank;
    assert now_busy[queue[p][0]] "queued slot is not marked busy";
    if !aborting then
      assert !(take_full & take_slot = queue[p][0]) "staging slot read and written at one edge";
      check_write(p, queue[p][0]);
      model_credits := model_credits - 1;
      picked[0].full := true;
      picked[0].bank := p;
    end;
    release(queue[p][0]);
    pop(p);
    cr_write.full := true;
    cr_write.bank := p;
    round_robin := 1 - p;
  end;

  -- bank queue push at edge 7
  if write_full then
    assert queue_count[write_page] < BANK_DEPTH "bank queue overflow";
    queue[write_page][queue_count[write_page]] := write_slot;
    queue_count[write_page] := queue_count[write_page] + 1;
  end;

  -- next free slot, picked from the map one cycle ahead
  undefine next_slot;
  next_slot.full := false;
  for s : slot_t do
    if !next_slot.full & !now_busy[s] & !(take_full & take_slot = s) then
      next_slot.full := true;
      next_slot.slot := s;
    end;
  end;

  -- model credits
  if credit_in then
    assert model_credits < MODEL_CREDITS "model credit returned at a full count";
    model_credits := model_credits + 1;
  end;

  -- distributor: credit returns, then the send at edge 4
  returned := count(now_cr_drop.full) + count(now_cr_write.full);
  assert slot_credits + returned <= SLOTS "slot credit returned that was not owed";
  slot_credits := slot_credits + returned;
  for b : page_t do
    returned := returns(now_cr_drop, b) + returns(now_cr_write, b);
    assert bank_credits[b] + returned <= BANK_DEPTH "bank credit returned that was not owed";
    bank_credits[b] := bank_credits[b] + returned;
  end;
  input := now_dist;
  undefine dist;
  dist.full := false;
  if offer_version != 0 then
    slot_credits := slot_credits - 1;
    bank_credits[offer_page] := bank_credits[offer_page] - 1;
    dist.full := true;
    dist.page := offer_page;
    dist.version := offer_version;
  end;

  -- ctl_clear and ctl_abort
  if clear_in then
    for q : page_t do
      reference[q] := 0;
      if written[q].full then
        if written[q].epoch != epoch then
          undefine written[q];
          written[q].full := false;
        end;
      end;
    end;
    epoch := !epoch;
    aborting := false;
    undefine decided;
    decided.applied := false;
  end;
  if abort_in then
    aborting := true;
  end;
end;

startstate
begin
  slot_credits := SLOTS;
  for b : page_t do
    bank_credits[b] := BANK_DEPTH;
    queue_count[b] := 0;
    table[b] := 0;
    valid[b] := false;
    reference[b] := 0;
    undefine written[b];
    written[b].full := false;
  end;
  undefine dist;
  dist.full := false;
  undefine input;
  input.full := false;
  next_slot.full := true;
  next_slot.slot := 0;
  for s : slot_t do
    busy[s] := false;
  end;
  undefine staging;
  undefine decision;
  decision.full := false;
  undefine decided;
  decided.applied := false;
  undefine queue;
  round_robin := 0;
  for i : 0..1 do
    undefine picked[i];
    picked[i].full := false;
  end;
  model_credits := MODEL_CREDITS;
  undefine cr_drop;
  cr_drop.full := false;
  undefine cr_write;
  cr_write.full := false;
  aborting := false;
  epoch := false;
end;

-- offer_version 0 offers nothing; the distributor sends only with both credits
ruleset offer_page : page_t; offer_version : 0..VERSIONS; credit_in : boolean;
        clear_in : boolean; abort_in : boolean do
  rule "edge"
    (offer_version != 0 | offer_page = 0)
    & (offer_version = 0
       | ((!aborting | clear_in) & !abort_in
          & slot_credits != 0 & bank_credits[offer_page] != 0))
    & (!credit_in | model_credits < MODEL_CREDITS)
    & (!clear_in | clear_allowed())
    & (!abort_in | (!aborting & !clear_in))
  ==>
  begin
    edge(offer_page, offer_version, credit_in, clear_in, abort_in);
  end;
endruleset;

-- OWNERSHIP

invariant "each slot credit held by one party"
  slot_credits + count(dist.full) + count(input.full) + count(decision.full)
  + queued() + count(cr_drop.full) + count(cr_write.full) = SLOTS;

invariant "each staging slot held by one record"
  busy_count() = count(decision.full) + queued();

invariant "each bank credit held by one party"
  forall b : page_t do
    bank_credits[b] + holds(dist, b) + holds(input, b) + decision_holds(b)
    + queue_count[b] + returns(cr_drop, b) + returns(cr_write, b) = BANK_DEPTH
  end;

-- CASES REACHED

cover "forward from the record one cycle ahead"
  decision.full & forwarding(decision.page);
cover "table read with the written lane unknown"
  decision.full & decision.word[decision.page] = 0 & valid[decision.page];
cover "clear with the last record's valid bit still to be set"
  decided.applied & !decision.full & !input.full & !dist.full;
cover "bank ready but busy"
  queue_count[0] != 0 & picked[0].full & picked[0].bank = 0 & model_credits != 0;
cover "pick held for a model credit"
  queue_count[0] != 0 & queue_count[1] != 0 & model_credits = 0;
cover "abort with records queued"
  aborting & queued() != 0;
cover "records of two restores queued"
  exists s : slot_t do busy[s] & staging[s].epoch != epoch end
  & exists s : slot_t do busy[s] & staging[s].epoch = epoch end;
