-- SIZES

const
  STREAMS : 2;
  PAGES : 2;               -- page p uses bank p of the one slice
  VERSIONS : 3;
  TARGET : 2;              -- version 3 is beyond the target
  FIFO_DEPTH : 1;          -- 64 in the design
  SLOTS : 2;               -- 128, no more than the bank places as at depth 16
  BANK_DEPTH : 1;          -- BANK_QUEUE_DEPTH
  MODEL_CREDITS : 2;       -- 8

type
  stream_t : 0..STREAMS-1;
  page_t : 0..PAGES-1;
  version_t : 1..VERSIONS;
  fifo_count_t : 0..FIFO_DEPTH;
  slot_count_t : 0..SLOTS;
  bank_count_t : 0..BANK_DEPTH;
  credit_count_t : 0..MODEL_CREDITS;
  page_count_t : 0..2;     -- stream 0 sends two page records, stream 1 one

  -- stream and version tell apart the data of two records of one page
  page_record_t : record
    page : page_t;
    version : version_t;
    stream : stream_t;
  end;

  kind_t : enum { PAGE_RECORD, END_RECORD };

  controller_t : enum {
    IDLE,
    WAIT_ACK_LOW,        -- start taken, frz_ack still high from the last handshake
    REQUEST,             -- frz_req high, waiting for frz_ack
    RUN,
    ABORT_EARLY,         -- abort before frz_ack, frz_req high
    ABORT_RELEASE,       -- waiting for discarded records to be released
    ABORT_CREDITS        -- waiting for model credits, bounded
  };

  clock_t : enum {
    CLOCK_RUNNING,
    CLOCK_FROZEN,        -- frz_ack high
    CLOCK_RELEASED       -- released early, waiting for frz_req to fall
  };

  status_t : record
    front_idle : boolean;
    ends_done : boolean;
    stream_error : boolean;
    credits_home : boolean;
  end;

var

  -- RESTORE CONTROLLER

  controller : controller_t;
  frz_req : boolean;
  frz_done : boolean;
  frz_error : boolean;
  aborted : boolean;
  credits_owed : boolean;
  stream_enable : array [stream_t] of boolean;
  view_fresh : boolean;              -- st_* taken after the last ctl_clear or ctl_abort
  stale_view : status_t;             -- st_* as they stood before it

  -- CLOCK CONTROLLER AND HOST

  clock : clock_t;
  abort_planned : boolean;           -- this restore may see an abort or an early release

  -- JOURNAL SOURCE

  source_pages : array [stream_t] of page_count_t;
  source_end : array [stream_t] of boolean;
  source_after_end : array [stream_t] of boolean;
  source_bad_used : boolean;

  -- FRONT END

  stream_ended : array [stream_t] of boolean;
  stream_flagged : boolean;
  input_register : page_record_t;
  input_full : boolean;
  fifo : array [0..FIFO_DEPTH-1] of page_record_t;
  fifo_count : fifo_count_t;

  -- DISTRIBUTOR

  slot_credits : slot_count_t;
  bank_credits : array [page_t] of bank_count_t;
  returns : array [page_t] of slot_count_t;   -- cr_* in flight, by bank

  -- SLICE

  bus : array [0..SLOTS-1] of page_record_t;  -- dist_* and the slice input, in order
  bus_count : slot_count_t;
  table_version : array [page_t] of version_t;
  table_valid : array [page_t] of boolean;
  queue : array [page_t] of array [0..BANK_DEPTH-1] of page_record_t;
  queue_count : array [page_t] of bank_count_t;
  picked : page_record_t;                     -- picked write, leaves at the next edge
  picked_full : boolean;
  model_credits : credit_count_t;

  -- MODEL MEMORY

  memory_owed : credit_count_t;      -- returns within the stated 24 cycles
  memory_late : 0..1;                -- held past any bound, may come back later
  memory_image : array [page_t] of page_record_t;   -- last write of this restore

  -- REFERENCE

  winner : array [page_t] of page_record_t;

-- STATUS

function front_idle() : boolean;
begin
  if input_full | fifo_count != 0 | slot_credits != SLOTS then
    return false;
  end;
  for b : page_t do
    if bank_credits[b] != BANK_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function ends_done() : boolean;
begin
  for s : stream_t do
    if stream_enable[s] & !stream_ended[s] then
      return false;
    end;
  end;
  return true;
end;

function live_status() : status_t;
var st : status_t;
begin
  st.front_idle := front_idle();
  st.ends_done := ends_done();
  st.stream_error := stream_flagged;
  st.credits_home := model_credits = MODEL_CREDITS;
  return st;
end;

-- Once the ctl_* change that the controller drove has come back in st_*,
-- every condition that it waits on can only go from false to true, so the
-- live values stand for the registered ones.
function status() : status_t;
begin
  if view_fresh then
    return live_status();
  end;
  return stale_view;
end;

function seen_front_idle() : boolean;
var st : status_t;
begin
  st := status();
  return st.front_idle;
end;

function seen_ends_done() : boolean;
var st : status_t;
begin
  st := status();
  return st.ends_done;
end;

function seen_stream_error() : boolean;
var st : status_t;
begin
  st := status();
  return st.stream_error;
end;

function seen_credits_home() : boolean;
var st : status_t;
begin
  st := status();
  return st.credits_home;
end;

function on_bus(b : page_t) : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for i : 0..SLOTS-1 do
    if i < bus_count then
      if bus[i].page = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slots_held() : 0..2*SLOTS;
var n : 0..2*SLOTS;
begin
  n := bus_count;
  for b : page_t do
    n := n + queue_count[b] + returns[b];
  end;
  return n;
end;

function aborting() : boolean;
begin
  return controller = ABORT_RELEASE | controller = ABORT_CREDITS;
end;

function jin_ready() : boolean;
begin
  return controller = RUN & !ends_done() & !input_full;
end;

function page_budget(s : stream_t) : page_count_t;
begin
  if s = 0 then
    return 2;
  end;
  return 1;
end;

-- CONTROLLER ACTIONS

procedure raise_request();
begin
  assert !frz_req & clock != CLOCK_FROZEN "frz_req raised while frz_ack is high";
  frz_req := true;
end;

-- The clock controller samples frz_req every cycle, and a new start needs a
-- ring update, so it always sees frz_req low before it can rise again.
procedure lower_request();
begin
  if frz_req then
    assert clock != CLOCK_RUNNING "frz_req lowered before frz_ack rose";
  end;
  frz_req := false;
  if clock = CLOCK_RELEASED then
    clock := CLOCK_RUNNING;
  end;
end;

procedure finish(with_error : boolean; by_abort : boolean);
begin
  lower_request();
  controller := IDLE;
  frz_done := true;
  frz_error := with_error;
  aborted := by_abort;
  abort_planned := false;
end;

procedure drive_control();
begin
  stale_view := live_status();
  view_fresh := false;
end;

procedure clear_restore();
begin
  drive_control();
  for s : stream_t do
    stream_ended[s] := false;
    source_pages[s] := 0;
    source_end[s] := false;
    source_after_end[s] := false;
  end;
  source_bad_used := false;
  stream_flagged := false;
  for p : page_t do
    table_valid[p] := false;
    undefine memory_image[p];
    undefine winner[p];
  end;
end;

procedure check_final_image();
begin
  for p : page_t do
    if isundefined(winner[p].page) then
      assert isundefined(memory_image[p].page) "page written that has no record within the target";
    else
      assert !isundefined(memory_image[p].page) "winning page never written";
      assert memory_image[p] = winner[p] "final image is not the newest version";
    end;
  end;
end;

startstate
begin
  controller := IDLE;
  frz_req := false;
  frz_done := false;
  frz_error := false;
  aborted := false;
  credits_owed := false;
  for s : stream_t do
    stream_enable[s] := false;
    stream_ended[s] := false;
    source_pages[s] := 0;
    source_end[s] := false;
    source_after_end[s] := false;
  end;
  view_fresh := true;
  undefine stale_view;
  clock := CLOCK_RUNNING;
  abort_planned := false;
  source_bad_used := false;
  stream_flagged := false;
  undefine input_register;
  input_full := false;
  undefine fifo;
  fifo_count := 0;
  slot_credits := SLOTS;
  for p : page_t do
    bank_credits[p] := BANK_DEPTH;
    returns[p] := 0;
    undefine table_version[p];
    table_valid[p] := false;
    queue_count[p] := 0;
    undefine memory_image[p];
    undefine winner[p];
  end;
  undefine bus;
  bus_count := 0;
  undefine queue;
  undefine picked;
  picked_full := false;
  model_credits := MODEL_CREDITS;
  memory_owed := 0;
  memory_late := 0;
end;

-- HOST COMMANDS

-- mask 0 is empty, 1 enables stream 0, 2 enables both
ruleset mask : 0..2; plan : boolean do
  rule "start taken"
    controller = IDLE & seen_credits_home()
  ==>
  begin
    for s : stream_t do
      stream_enable[s] := (mask = 2) | (mask = 1 & s = 0);
    end;
    frz_done := false;
    frz_error := false;
    credits_owed := false;
    abort_planned := plan;
    if clock = CLOCK_FROZEN then
      controller := WAIT_ACK_LOW;
    else
      raise_request();
      controller := REQUEST;
    end;
  end;
endruleset;

rule "abort"
  abort_planned & (controller = WAIT_ACK_LOW | controller = REQUEST | controller = RUN)
==>
begin
  abort_planned := false;
  switch controller
  case WAIT_ACK_LOW:
    finish(true, true);
  case REQUEST:
    controller := ABORT_EARLY;
  case RUN:
    controller := ABORT_RELEASE;
    drive_control();
  end;
end;

-- CLOCK CONTROLLER

rule "frz_ack rises"
  clock = CLOCK_RUNNING & frz_req
==>
begin
  clock := CLOCK_FROZEN;
end;

rule "frz_ack falls after frz_req"
  clock = CLOCK_FROZEN & !frz_req
==>
begin
  clock := CLOCK_RUNNING;
end;

-- The controller samples frz_ack every cycle, so a release comes after it
-- has taken the acknowledge.
rule "clocks released early"
  clock = CLOCK_FROZEN & frz_req & ((controller = RUN & abort_planned) | aborting())
==>
begin
  abort_planned := false;
  clock := CLOCK_RELEASED;
end;

-- RESTORE CONTROLLER

rule "stale frz_ack falls"
  controller = WAIT_ACK_LOW & clock != CLOCK_FROZEN
==>
begin
  raise_request();
  controller := REQUEST;
end;

rule "frz_ack taken, clear"
  controller = REQUEST & clock = CLOCK_FROZEN
==>
begin
  clear_restore();
  controller := RUN;
end;

rule "early abort sees frz_ack"
  controller = ABORT_EARLY & clock = CLOCK_FROZEN
==>
begin
  finish(true, true);
end;

rule "frz_ack lost"
  controller = RUN & clock != CLOCK_FROZEN
==>
begin
  controller := ABORT_RELEASE;
  drive_control();
end;

rule "status after ctl_* arrives"
  !view_fresh
==>
begin
  view_fresh := true;
  undefine stale_view;
end;

rule "restore ends"
  controller = RUN & clock = CLOCK_FROZEN & view_fresh
  & seen_ends_done() & seen_front_idle() & seen_credits_home()
==>
begin
  check_final_image();
  finish(seen_stream_error(), false);
end;

rule "discarded records released"
  controller = ABORT_RELEASE & view_fresh & seen_front_idle()
==>
begin
  controller := ABORT_CREDITS;
end;

rule "abort credits home"
  controller = ABORT_CREDITS & view_fresh & seen_credits_home()
==>
begin
  finish(true, true);
end;

-- The 256-cycle wait is far longer than a picked write's one cycle and the
-- memory's 24, so it expires only on credits held past the bound.
rule "abort credit wait expires"
  controller = ABORT_CREDITS & view_fresh & !seen_credits_home()
  & !picked_full & memory_owed = 0 & memory_late != 0
==>
begin
  credits_owed := true;
  finish(true, true);
end;

-- JOURNAL SOURCE AND ORDER CHECK

ruleset s : stream_t; kind : kind_t; page : page_t; version : version_t; in_order : boolean do
  rule "beat accepted"
    jin_ready()
    & (kind = PAGE_RECORD | (page = 0 & version = 1))
    & (in_order | (!source_bad_used & !source_end[s]))
    & ((!source_end[s] & (kind = END_RECORD | source_pages[s] < page_budget(s)))
       | (s = 0 & source_end[s] & !source_after_end[s] & kind = PAGE_RECORD))
  ==>
  var entry : page_record_t;
  begin

    -- source bookkeeping
    if source_end[s] then
      source_after_end[s] := true;
    elsif kind = END_RECORD then
      source_end[s] := true;
    else
      source_pages[s] := source_pages[s] + 1;
    end;
    if !in_order then
      source_bad_used := true;
    end;

    -- journal checks
    if !stream_enable[s] | stream_ended[s] then
      stream_flagged := true;
    elsif kind = END_RECORD then
      stream_ended[s] := true;
      if !in_order then
        stream_flagged := true;
      end;
    elsif !in_order then
      stream_flagged := true;
    else
      entry.page := page;
      entry.version := version;
      entry.stream := s;
      input_register := entry;
      input_full := true;

      -- reference merge in acceptance order
      if version <= TARGET then
        if isundefined(winner[page].page) then
          winner[page] := entry;
        elsif version > winner[page].version then
          winner[page] := entry;
        end;
      end;
    end;
  end;
endruleset;

-- FRONT END

rule "input register to fifo"
  input_full & !aborting() & fifo_count < FIFO_DEPTH
==>
begin
  fifo[fifo_count] := input_register;
  fifo_count := fifo_count + 1;
  undefine input_register;
  input_full := false;
end;

rule "front end discards"
  aborting() & (input_full | fifo_count != 0)
==>
begin
  undefine input_register;
  input_full := false;
  undefine fifo;
  fifo_count := 0;
end;

-- DISTRIBUTOR

rule "record sent to slice"
  fifo_count != 0 & !aborting()
  & slot_credits != 0 & bank_credits[fifo[0].page] != 0
==>
var head : page_record_t;
begin
  head := fifo[0];
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  slot_credits := slot_credits - 1;
  bank_credits[head.page] := bank_credits[head.page] - 1;
  assert bus_count < SLOTS "record sent without a slot";
  bus[bus_count] := head;
  bus_count := bus_count + 1;
end;

ruleset b : page_t do
  rule "credit return arrives"
    returns[b] != 0
  ==>
  begin
    assert slot_credits < SLOTS "slot credit returned that was not owed";
    assert bank_credits[b] < BANK_DEPTH "bank credit returned that was not owed";
    returns[b] := returns[b] - 1;
    slot_credits := slot_credits + 1;
    bank_credits[b] := bank_credits[b] + 1;
  end;
endruleset;

-- SLICE

rule "decision"
  bus_count != 0
==>
var r : page_record_t;
    apply : boolean;
begin
  r := bus[0];
  for i : 0..SLOTS-1 do
    if i + 1 < SLOTS then
      bus[i] := bus[i + 1];
    else
      undefine bus[i];
    end;
  end;
  bus_count := bus_count - 1;

  assert controller = RUN | aborting() "record reaches a slice outside a restore";

  apply := !aborting() & r.version <= TARGET;
  if apply & table_valid[r.page] then
    apply := r.version > table_version[r.page];
  end;
  if apply then
    table_version[r.page] := r.version;
    table_valid[r.page] := true;
    assert queue_count[r.page] < BANK_DEPTH "bank queue overflow";
    queue[r.page][queue_count[r.page]] := r;
    queue_count[r.page] := queue_count[r.page] + 1;
  else
    returns[r.page] := returns[r.page] + 1;
  end;
end;

procedure pop(b : page_t);
begin
  for i : 0..BANK_DEPTH-1 do
    if i + 1 < BANK_DEPTH then
      queue[b][i] := queue[b][i + 1];
    else
      undefine queue[b][i];
    end;
  end;
  queue_count[b] := queue_count[b] - 1;
  returns[b] := returns[b] + 1;
end;

ruleset b : page_t do
  rule "scheduler pick"
    queue_count[b] != 0 & !aborting() & model_credits != 0 & !picked_full
  ==>
  begin
    picked := queue[b][0];
    picked_full := true;
    model_credits := model_credits - 1;
    pop(b);
  end;

  rule "abort discards a queued record"
    queue_count[b] != 0 & aborting()
  ==>
  begin
    pop(b);
  end;
endruleset;

rule "model write"
  picked_full
==>
var p : page_t;
begin
  p := picked.page;
  assert frz_req "model write after frz_req fell";
  assert controller = RUN | aborting() "model write before frz_ack was taken";
  if !isundefined(memory_image[p].page) then
    assert picked.version > memory_image[p].version "writes to one page out of acceptance order";
  end;
  memory_image[p] := picked;
  memory_owed := memory_owed + 1;
  undefine picked;
  picked_full := false;
end;

-- MODEL MEMORY

rule "model credit returned"
  memory_owed != 0
==>
begin
  assert model_credits < MODEL_CREDITS "model credit returned at a full count";
  memory_owed := memory_owed - 1;
  model_credits := model_credits + 1;
end;

rule "model credit held past the bound"
  memory_owed != 0 & memory_late = 0
==>
begin
  memory_owed := memory_owed - 1;
  memory_late := 1;
end;

-- Kept out of aborts, so that an abort must end on its own bound.
rule "late model credit returned"
  memory_late != 0 & controller != ABORT_EARLY & !aborting()
==>
begin
  assert model_credits < MODEL_CREDITS "model credit returned at a full count";
  memory_late := 0;
  model_credits := model_credits + 1;
end;

-- OWNERSHIP

invariant "each slot credit held by one party"
  slot_credits + slots_held() = SLOTS;

invariant "each bank credit held by one party"
  forall b : page_t do
    bank_credits[b] + on_bus(b) + queue_count[b] + returns[b] = BANK_DEPTH
  end;

invariant "each model credit held by one party"
  model_credits + (picked_full ? 1 : 0) + memory_owed + memory_late = MODEL_CREDITS;

invariant "start taken only with every model credit home"
  (controller = WAIT_ACK_LOW | controller = REQUEST) -> model_credits = MODEL_CREDITS;

invariant "nothing in flight outside a restore"
  (controller = IDLE | controller = WAIT_ACK_LOW | controller = REQUEST | controller = ABORT_EARLY)
  -> (!input_full & fifo_count = 0 & !picked_full & slots_held() = 0);

invariant "frz_req follows the controller"
  frz_req = (controller = REQUEST | controller = RUN | controller = ABORT_EARLY | aborting());

-- CASES REACHED

cover "abort while a write is picked" aborting() & picked_full;
cover "abort while records are queued" aborting() & (queue_count[0] != 0 | queue_count[1] != 0);
cover "abort before frz_ack" controller = ABORT_EARLY & clock = CLOCK_FROZEN;
cover "frz_ack lost" controller = ABORT_RELEASE & clock = CLOCK_RELEASED;
cover "abort ends with credits owed" controller = IDLE & credits_owed;
cover "start refused while a credit is owed" controller = IDLE & model_credits != MODEL_CREDITS;
cover "restart after an abort" controller = RUN & aborted & bus_count != 0;
cover "end record accepted with its page record still in the fifo" controller = RUN & ends_done() & fifo_count != 0;
cover "duplicate reaches the decision"
  bus_count != 0 & table_valid[bus[0].page] & bus[0].version = table_version[bus[0].page];
