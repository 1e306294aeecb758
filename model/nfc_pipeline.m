-- ============================================================================
-- nfc_pipeline.m : cycle model of completion pipeline and queue bank
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Vector and entry numbers are ghost values kept modulo a small count, which
-- is enough because few of them are alive at once. Both dies share the one
-- queue bank, as dies 0 and 4 share bank 0 in the block. The two parts share
-- no state, so make clocks one part per run and the product is not built.

const
  CLOCK_COMPLETION: true;
  CLOCK_QUEUES    : true;
  SLOTS           : 2;
  PAGES           : 2;
  SEQUENCES       : 4;
  LATENCY_LIMIT   : 5;
  DIES            : 2;
  QUEUE_DEPTH     : 2;
  ENTRY_IDS       : 8;

-- ============================================================================
-- Types
-- ============================================================================

type
  slot_t          : 0..SLOTS-1;
  slot_field_t    : 0..SLOTS;
  page_t          : 0..PAGES-1;
  page_count_t    : 1..PAGES;
  count_t         : 0..PAGES;
  sequence_t      : 0..SEQUENCES-1;
  timer_t         : 0..LATENCY_LIMIT+1;
  die_t           : 0..DIES-1;
  die_field_t     : 0..DIES;
  entry_t         : 0..QUEUE_DEPTH-1;
  fill_t          : 0..QUEUE_DEPTH;
  entry_id_t      : 0..ENTRY_IDS-1;

  slot_state_t    : enum { SLOT_FREE, SLOT_ACTIVE, SLOT_HELD };

  -- slot table, in flops
  slot_record_t : record
    state     : slot_state_t;
    pages     : page_count_t;
    done      : count_t;
    fails     : count_t;
    bitmap    : array [page_t] of boolean;
    sequence  : sequence_t;
    presented : array [page_t] of boolean;
    failed    : array [page_t] of boolean;
    timing    : boolean;
    timer     : timer_t;
  end;

  order_t : record
    count     : 0..SLOTS;
    entry     : array [0..SLOTS-1] of slot_t;
  end;

  -- status byte lane of the register file
  status_byte_t : record
    written   : boolean;
    fail      : boolean;
  end;

  status_register_t : record
    valid     : boolean;
    slot      : slot_t;
    page      : page_t;
    fail      : boolean;
  end;

  detect_register_t : record
    valid     : boolean;
    slot      : slot_t;
  end;

  output_register_t : record
    valid     : boolean;
    slot      : slot_t;
    sequence  : sequence_t;
    fails     : count_t;
    bitmap    : array [page_t] of boolean;
  end;

  -- queue bank
  head_t : record
    valid     : boolean;
    id        : entry_id_t;
  end;

  bank_stage_t : record
    valid     : boolean;
    die       : die_t;
    id        : entry_id_t;
  end;

  push_t : record
    valid     : boolean;
    die       : die_t;
    id        : entry_id_t;
    waited    : 0..3;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- completion
  slots           : array [slot_t] of slot_record_t;
  order           : order_t;
  status_bytes    : array [slot_t] of array [page_t] of status_byte_t;
  status_register : status_register_t;
  detect_register : detect_register_t;
  output_register : output_register_t;
  next_sequence   : sequence_t;
  expected_out    : sequence_t;

  -- queue bank
  bank            : array [die_t] of array [entry_t] of entry_id_t;
  write_pointer   : array [die_t] of entry_t;
  read_pointer    : array [die_t] of entry_t;
  fill            : array [die_t] of fill_t;
  heads           : array [die_t] of head_t;
  macro_output    : bank_stage_t;
  output_stage    : bank_stage_t;
  waiting_push    : push_t;
  read_waited     : 0..3;
  next_id         : array [die_t] of entry_id_t;
  expected_id     : array [die_t] of entry_id_t;

-- ============================================================================
-- Completion helpers
-- ============================================================================

function pages_updated(s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: page_t do
    if slots[s].presented[p]
       & !(status_register.valid & status_register.slot = s & status_register.page = p) then
      n := n + 1;
    end;
  end;
  return n;
end;

function fails_presented(s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: page_t do
    if slots[s].presented[p] & slots[s].failed[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function last_page_open(s: slot_t): boolean;
var open: 0..PAGES;
begin
  open := 0;
  for p: page_t do
    if p < slots[s].pages & !slots[s].presented[p] then
      open := open + 1;
    end;
  end;
  return open = 1;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
  for p: page_t do
    status_bytes[s][p].written := false;
    undefine status_bytes[s][p].fail;
  end;
end;

-- ============================================================================
-- Completion pipeline, one core cycle
-- ============================================================================

-- Inputs of the cycle: a page status (slot, page, fail bit), cpl_ready, a
-- vector announce with its page count, and a slot release from the
-- register port. SLOTS as a slot input means none.

ruleset status_slot: slot_field_t; status_page: page_t; status_fail: boolean;
        cpl_ready: boolean; announce_pages: 0..PAGES; release_slot: slot_field_t do
rule "completion cycle"
  CLOCK_COMPLETION

  -- a status names a page of a vector announced in an earlier cycle
  & (status_slot = SLOTS
   | (slots[status_slot].state = SLOT_ACTIVE
      & status_page < slots[status_slot].pages
      & !slots[status_slot].presented[status_page]))
  & (status_slot = SLOTS -> (status_page = 0 & !status_fail))
  & (announce_pages > 0 -> exists s: slot_t do slots[s].state = SLOT_FREE end)
  & (release_slot = SLOTS | slots[release_slot].state = SLOT_HELD)
==>
var next_status : status_register_t;
    next_detect : detect_register_t;
    next_output : output_register_t;
    head        : slot_t;
    handshake   : boolean;
    output_moves: boolean;
    detect_moves: boolean;
    free        : slot_t;
    found       : boolean;
begin
  handshake := output_register.valid & cpl_ready;

  -- the intake sees only slots free at the start of the cycle
  found := false;
  for s: slot_t do
    if !found & slots[s].state = SLOT_FREE then
      free := s;
      found := true;
    end;
  end;

  -- latency watch
  for s: slot_t do
    if slots[s].state = SLOT_ACTIVE & slots[s].timing then
      if !cpl_ready then
        slots[s].timing := false;
        undefine slots[s].timer;
      else
        slots[s].timer := slots[s].timer + 1;
      end;
    end;
  end;

  -- output register
  output_moves := !output_register.valid | handshake;
  if handshake then
    assert output_register.sequence = expected_out "completion out of order";
    expected_out := (expected_out + 1) % SEQUENCES;
    if output_register.fails = 0 then
      free_slot(output_register.slot);
    else
      slots[output_register.slot].state := SLOT_HELD;
    end;
  end;
  next_output := output_register;
  if handshake then
    undefine next_output;
    next_output.valid := false;
  end;

  -- done detect register into output register
  detect_moves := !detect_register.valid | output_moves;
  next_detect := detect_register;
  if detect_register.valid & output_moves then
    alias s: detect_register.slot do
      assert slots[s].done = slots[s].pages "vector released before all its pages";
      assert slots[s].done = pages_updated(s) "status lost or counted twice";
      assert slots[s].fails = fails_presented(s) "fail count differs from the statuses";
      for p: page_t do
        assert slots[s].bitmap[p] = (slots[s].presented[p] & slots[s].failed[p])
          "fail bitmap differs from the statuses";
        assert p >= slots[s].pages
               | (status_bytes[s][p].written & status_bytes[s][p].fail = slots[s].failed[p])
          "status byte missing or wrong";
      end;
      if slots[s].timing then
        assert slots[s].timer + 1 <= LATENCY_LIMIT "completion later than the latency limit";
      end;
      next_output.valid := true;
      next_output.slot := s;
      next_output.sequence := slots[s].sequence;
      next_output.fails := slots[s].fails;
      next_output.bitmap := slots[s].bitmap;
      slots[s].timing := false;
      undefine slots[s].timer;
    end;
    undefine next_detect;
    next_detect.valid := false;
  end;

  -- done detect on the oldest vector
  if order.count > 0 & detect_moves then
    head := order.entry[0];
    if slots[head].done = slots[head].pages then
      next_detect.valid := true;
      next_detect.slot := head;
      for i: 0..SLOTS-1 do
        if i + 1 < order.count then
          order.entry[i] := order.entry[i + 1];
        end;
      end;
      order.count := order.count - 1;
      undefine order.entry[order.count];
    end;
  end;

  -- update from the status register
  if status_register.valid then
    alias s: status_register.slot do
      assert slots[s].state = SLOT_ACTIVE "status for a slot with no vector";
      assert !slots[s].bitmap[status_register.page] "page failed twice";
      assert slots[s].done < slots[s].pages "more statuses than pages";
      slots[s].done := slots[s].done + 1;
      if status_register.fail then
        slots[s].fails := slots[s].fails + 1;
        slots[s].bitmap[status_register.page] := true;
      end;
      status_bytes[s][status_register.page].written := true;
      status_bytes[s][status_register.page].fail := status_register.fail;
    end;
  end;

  -- status register from the input
  undefine next_status;
  next_status.valid := false;
  if status_slot != SLOTS then
    alias s: slots[status_slot] do
      if last_page_open(status_slot) then
        s.timing := order.count > 0 & order.entry[0] = status_slot;
        if s.timing then
          s.timer := 0;
        end;
      end;
      s.presented[status_page] := true;
      s.failed[status_page] := status_fail;
    end;
    next_status.valid := true;
    next_status.slot := status_slot;
    next_status.page := status_page;
    next_status.fail := status_fail;
  end;

  -- slot release from the register port
  if release_slot != SLOTS then
    free_slot(release_slot);
  end;

  -- vector announce into the lowest free slot
  if announce_pages > 0 then
    undefine slots[free];
    slots[free].state := SLOT_ACTIVE;
    slots[free].pages := announce_pages;
    slots[free].done := 0;
    slots[free].fails := 0;
    slots[free].sequence := next_sequence;
    slots[free].timing := false;
    for p: page_t do
      slots[free].bitmap[p] := false;
      slots[free].presented[p] := false;
      slots[free].failed[p] := false;
    end;
    next_sequence := (next_sequence + 1) % SEQUENCES;
    order.entry[order.count] := free;
    order.count := order.count + 1;
  end;

  status_register := next_status;
  detect_register := next_detect;
  output_register := next_output;
end;
end;

-- ============================================================================
-- Queue bank, one core cycle
-- ============================================================================

-- Inputs of the cycle: a dispatcher push for one die (DIES means none) and
-- a head take by each die's operation state machine.

ruleset push_die: die_field_t; take_0: boolean; take_1: boolean do
rule "queue cycle"
  CLOCK_QUEUES
  & (push_die = DIES
   | (!waiting_push.valid & fill[push_die] < QUEUE_DEPTH))
  & (take_0 -> heads[0].valid)
  & (take_1 -> heads[1].valid)
==>
var take      : array [die_t] of boolean;
    reader    : die_field_t;
    push      : push_t;
    read_wins : boolean;
begin
  take[0] := take_0;
  take[1] := take_1;

  -- heads taken in queue order
  for d: die_t do
    if take[d] then
      assert heads[d].id = expected_id[d] "die queue out of order";
      expected_id[d] := (expected_id[d] + 1) % ENTRY_IDS;
      undefine heads[d];
      heads[d].valid := false;
    end;
  end;

  -- registered macro output into the head flop
  if output_stage.valid then
    assert !heads[output_stage.die].valid "head refilled while full";
    heads[output_stage.die].valid := true;
    heads[output_stage.die].id := output_stage.id;
  end;
  output_stage := macro_output;

  -- refill read for an empty head, lowest die first
  reader := DIES;
  for d: die_t do
    if reader = DIES & fill[d] > 0 & !heads[d].valid & !take[d]
       & !(output_stage.valid & output_stage.die = d) then
      reader := d;
    end;
  end;

  -- push candidate
  push := waiting_push;
  if !push.valid & push_die != DIES then
    push.valid := true;
    push.die := push_die;
    push.id := next_id[push_die];
    push.waited := 0;
    next_id[push_die] := (next_id[push_die] + 1) % ENTRY_IDS;
  end;

  -- a waiting push takes the bank on its second cycle and the read waits
  read_wins := reader != DIES & !(push.valid & push.waited >= 1);

  undefine macro_output;
  macro_output.valid := false;
  if read_wins then
    macro_output.valid := true;
    macro_output.die := reader;
    macro_output.id := bank[reader][read_pointer[reader]];
    undefine bank[reader][read_pointer[reader]];
    read_pointer[reader] := (read_pointer[reader] + 1) % QUEUE_DEPTH;
    fill[reader] := fill[reader] - 1;
    read_waited := 0;
  elsif reader != DIES then
    read_waited := read_waited + 1;
  else
    read_waited := 0;
  end;

  if push.valid then
    if read_wins then
      push.waited := push.waited + 1;
      waiting_push := push;
    else
      bank[push.die][write_pointer[push.die]] := push.id;
      write_pointer[push.die] := (write_pointer[push.die] + 1) % QUEUE_DEPTH;
      fill[push.die] := fill[push.die] + 1;
      undefine waiting_push;
      waiting_push.valid := false;
    end;
  end;
end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine slots;
  for s: slot_t do
    free_slot(s);
  end;
  undefine order;
  order.count := 0;
  undefine status_register;
  status_register.valid := false;
  undefine detect_register;
  detect_register.valid := false;
  undefine output_register;
  output_register.valid := false;
  next_sequence := 0;
  expected_out := 0;

  undefine bank;
  for d: die_t do
    write_pointer[d] := 0;
    read_pointer[d] := 0;
    fill[d] := 0;
    undefine heads[d];
    heads[d].valid := false;
    next_id[d] := 0;
    expected_id[d] := 0;
  end;
  undefine macro_output;
  macro_output.valid := false;
  undefine output_stage;
  output_stage.valid := false;
  undefine waiting_push;
  waiting_push.valid := false;
  read_waited := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "done count matches the statuses taken"
  forall s: slot_t do
    slots[s].state = SLOT_ACTIVE -> slots[s].done = pages_updated(s)
  end;

invariant "latency watch within the limit"
  forall s: slot_t do
    (slots[s].state = SLOT_ACTIVE & slots[s].timing) -> slots[s].timer < LATENCY_LIMIT
  end;

invariant "held slot keeps its status bytes"
  forall s: slot_t do
    slots[s].state = SLOT_HELD ->
      exists p: page_t do status_bytes[s][p].written & status_bytes[s][p].fail end
  end;

invariant "queue entries neither lost nor repeated"
  forall d: die_t do
    (next_id[d] + ENTRY_IDS - expected_id[d]) % ENTRY_IDS
      = fill[d]
        + (heads[d].valid ? 1 : 0)
        + ((macro_output.valid & macro_output.die = d) ? 1 : 0)
        + ((output_stage.valid & output_stage.die = d) ? 1 : 0)
        + ((waiting_push.valid & waiting_push.die = d) ? 1 : 0)
  end;

invariant "push waits at most one cycle"
  waiting_push.valid -> waiting_push.waited <= 1;

invariant "refill read waits at most one cycle"
  read_waited <= 1;

-- ============================================================================
-- Reachability
-- ============================================================================

cover "two statuses of one vector in consecutive cycles"
  !CLOCK_COMPLETION
  | (status_register.valid
     & exists s: slot_t do
         slots[s].state = SLOT_ACTIVE & slots[s].done = 1 & slots[s].pages = 2
         & status_register.slot = s
       end);

cover "completion held by cpl_ready"
  !CLOCK_COMPLETION | (output_register.valid & detect_register.valid);

cover "partially failed vector holds its slot"
  !CLOCK_COMPLETION
  | exists s: slot_t do
      slots[s].state = SLOT_HELD & slots[s].fails < slots[s].pages
    end;

cover "timed completion leaves detect four cycles after its status"
  !CLOCK_COMPLETION
  | (detect_register.valid
     & slots[detect_register.slot].timing
     & slots[detect_register.slot].timer = 2);

cover "push waits for a refill read"
  !CLOCK_QUEUES | waiting_push.valid;

cover "refill waits for a push"
  !CLOCK_QUEUES | read_waited = 1;

liveness "pipeline drains once inputs stop"
  (!CLOCK_COMPLETION
   | (order.count = 0 & !status_register.valid & !detect_register.valid
      & !output_register.valid))
  & (!CLOCK_QUEUES
     | (!waiting_push.valid & !macro_output.valid & !output_stage.valid
        & forall d: die_t do fill[d] = 0 & !heads[d].valid end));
