-- ============================================================================
-- nfc_messages.m : message model of vector flow, crossings and resets
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- The host rule below chooses one die per page for exactly two pages, so
-- PAGES must stay 2. RESETS bounds core and channel resets together, so a run
-- has at most one reset of one domain alone. FAULTS bounds the status fails,
-- decode fails and busy timeouts of a run. Each make run changes a few of
-- these constants to stay within five minutes.

-- Left out to keep the runs short: bus CRC errors (they change no message),
-- the register block and its settings copy, cpl_ready stalls (the host takes
-- each completion at once), words within a sector, and more than one reset
-- per run. Busy periods are taken to outlast the ready/busy synchronizer.

const
  DIES            : 2;
  SLOTS           : 2;
  PAGES           : 2;
  SECTORS         : 1;
  QUEUE_DEPTH     : 1;
  CROSSING_DEPTH  : 2;
  DECODE_DEPTH    : 2;
  CODEC_REQUESTS  : 2;
  VECTORS         : 3;
  RESETS          : 0;
  FAULTS          : 0;
  PAGE_IDS        : VECTORS * PAGES;
  PHASES_MAX      : 2 * CROSSING_DEPTH + 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  die_t           : 0..DIES-1;
  die_field_t     : 0..DIES;
  slot_t          : 0..SLOTS-1;
  page_t          : 0..PAGES-1;
  sector_t        : 0..SECTORS-1;
  sector_count_t  : 0..SECTORS;
  vector_t        : 0..VECTORS-1;
  vector_count_t  : 0..VECTORS;
  buffer_t        : 0..1;
  page_id_t       : 0..PAGE_IDS;
  scan_t          : 0..SLOTS;

  opcode_t        : enum { OP_READ, OP_PROGRAM, OP_ERASE };
  rate_t          : enum { RATE_FAST, RATE_SLOW };
  branch_t        : enum { BRANCH_FAST, BRANCH_SLOW, BRANCH_OFF };
  kind_t          : enum { K_CMD_ADDR, K_CMD, K_DATA_IN, K_DATA_OUT, K_STATUS };
  outcome_t       : enum { PASSED, STATUS_FAILED, TIMED_OUT, ABORTED,
                           DECODE_FAILED, INVALID };

  tag_t : record
    slot   : slot_t;
    page   : page_t;
    sector : sector_t;
  end;

  -- host
  host_state_t : enum { UNSENT, PENDING, DONE, LOST };

  host_vector_t : record
    state  : host_state_t;
    slot   : slot_t;
    opcode : opcode_t;
    die    : array [page_t] of die_field_t;
  end;

  -- intake and scatter list
  slot_record_t : record
    busy   : boolean;
    vector : vector_t;
    opcode : opcode_t;
    die    : array [page_t] of die_field_t;
  end;

  order_t : record
    count  : 0..SLOTS;
    entry  : array [0..SLOTS-1] of slot_t;
  end;

  -- die queues and operations
  queue_entry_t : record
    slot   : slot_t;
    page   : page_t;
    vector : vector_t;
  end;

  queue_t : record
    count  : 0..QUEUE_DEPTH;
    entry  : array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  op_state_t : enum { OP_IDLE, OP_GUARD, OP_ISSUE, OP_FLIGHT, OP_POLL,
                      OP_DECODE };

  operation_t : record
    state       : op_state_t;
    guard       : boolean;
    slot        : slot_t;
    page        : page_t;
    vector      : vector_t;
    opcode      : opcode_t;
    kind        : kind_t;
    wait_ready  : boolean;
    sector      : sector_t;
    buffer      : buffer_t;
    requested   : sector_count_t;
    returned    : sector_count_t;
    decoded     : sector_count_t;
    decode_fail : boolean;
    busy_seen   : boolean;
    aborted     : boolean;
  end;

  -- data buffers and codec requests
  program_state_t : enum { PB_FREE, PB_FILLING, PB_FULL, PB_CHANNEL };

  program_buffer_t : record
    state  : program_state_t;
    tag    : tag_t;
    vector : vector_t;
    data   : page_id_t;
  end;

  read_state_t : enum { RB_FREE, RB_CHANNEL, RB_FULL };

  read_buffer_t : record
    state  : read_state_t;
    tag    : tag_t;
    vector : vector_t;
    die    : die_t;
    data   : page_id_t;
  end;

  full_order_t : record
    count  : 0..2;
    entry  : array [0..1] of buffer_t;
  end;

  request_state_t : enum { REQ_NONE, REQ_OPEN };

  request_t : record
    state  : request_state_t;
    tag    : tag_t;
    buffer : buffer_t;
    live   : boolean;
  end;

  decode_entry_t : record
    die    : die_t;
    tag    : tag_t;
    vector : vector_t;
  end;

  decode_fifo_t : record
    count  : 0..DECODE_DEPTH;
    entry  : array [0..DECODE_DEPTH-1] of decode_entry_t;
  end;

  -- crossings and channel sequencer
  descriptor_t : record
    kind   : kind_t;
    die    : die_t;
    opcode : opcode_t;
    row    : page_id_t;
    sector : sector_t;
    buffer : buffer_t;
    rate   : rate_t;
  end;

  result_t : record
    kind   : kind_t;
    die    : die_t;
    fail   : boolean;
  end;

  descriptor_fifo_t : record
    count  : 0..CROSSING_DEPTH;
    entry  : array [0..CROSSING_DEPTH-1] of descriptor_t;
  end;

  result_fifo_t : record
    count  : 0..CROSSING_DEPTH;
    entry  : array [0..CROSSING_DEPTH-1] of result_t;
  end;

  sequencer_state_t : enum { SEQ_IDLE, SEQ_RUN };

  sequencer_t : record
    state      : sequencer_state_t;
    descriptor : descriptor_t;
  end;

  -- NAND dies
  nand_state_t : enum { NAND_READY, NAND_LOADING, NAND_PRE_BUSY, NAND_BUSY };
  written_t    : enum { UNWRITTEN, WRITTEN_GOOD, WRITTEN_BAD };

  nand_t : record
    state       : nand_state_t;
    action      : opcode_t;
    row         : page_id_t;
    loaded      : sector_count_t;
    good        : boolean;
    page_row    : page_id_t;
    status_fail : boolean;
  end;

  -- codec
  codec_word_t : record
    tag    : tag_t;
    data   : page_id_t;
  end;

  codec_requests_t : record
    count  : 0..CODEC_REQUESTS;
    entry  : array [0..CODEC_REQUESTS-1] of codec_word_t;
  end;

  codec_sectors_t : record
    count  : 0..DECODE_DEPTH;
    entry  : array [0..DECODE_DEPTH-1] of codec_word_t;
  end;

  -- completion
  completion_state_t : enum { CPL_FREE, CPL_ACTIVE, CPL_HELD };

  completion_record_t : record
    state  : completion_state_t;
    vector : vector_t;
    done   : 0..PAGES;
    fails  : 0..PAGES;
    status : array [page_t] of outcome_t;
  end;

  switch_state_t : enum { SWITCH_NONE, SWITCH_DRAIN, SWITCH_ACK };
  unit_reset_t   : enum { UNIT_NONE, UNIT_CORE, UNIT_CHANNEL };

-- ============================================================================
-- State
-- ============================================================================

var
  host             : array [vector_t] of host_vector_t;
  host_next        : vector_count_t;

  slots            : array [slot_t] of slot_record_t;
  order            : order_t;
  pending          : array [slot_t] of array [page_t] of boolean;
  blocked          : array [die_t] of boolean;
  scan             : scan_t;

  queues           : array [die_t] of queue_t;
  ops              : array [die_t] of operation_t;

  program_buffers  : array [buffer_t] of program_buffer_t;
  request          : request_t;
  read_buffers     : array [buffer_t] of read_buffer_t;
  full_order       : full_order_t;
  decode_fifo      : decode_fifo_t;

  outstanding      : 0..PHASES_MAX;
  switch_state     : switch_state_t;
  rate_request     : rate_t;
  branch           : branch_t;

  descriptors      : descriptor_fifo_t;
  results          : result_fifo_t;
  sequencer        : sequencer_t;

  unit_reset       : unit_reset_t;
  flush_pending    : boolean;
  resets           : 0..RESETS;
  faults           : 0..FAULTS;

  nand             : array [die_t] of nand_t;
  written          : array [0..PAGE_IDS-1] of written_t;
  delivered        : array [0..PAGE_IDS-1] of boolean;

  codec_requests   : codec_requests_t;
  codec_sectors    : codec_sectors_t;

  completion       : array [slot_t] of completion_record_t;
  completion_order : order_t;

-- ============================================================================
-- Functions
-- ============================================================================

-- die 1 runs at the compatibility rate
function die_rate(d: die_t): rate_t;
begin
  if d = 0 then
    return RATE_FAST;
  end;
  return RATE_SLOW;
end;

function branch_of(r: rate_t): branch_t;
begin
  if r = RATE_FAST then
    return BRANCH_FAST;
  end;
  return BRANCH_SLOW;
end;

function branch_matches(): boolean;
begin
  return branch = branch_of(rate_request);
end;

function page_id(v: vector_t; p: page_t): page_id_t;
begin
  return v * PAGES + p;
end;

function core_open(): boolean;
begin
  return !flush_pending & unit_reset != UNIT_CORE;
end;

function is_confirm(o: opcode_t; k: kind_t): boolean;
begin
  return k = K_CMD | (k = K_CMD_ADDR & o != OP_PROGRAM);
end;

-- Page the host keeps in a slot, as the codec would fetch it
function host_data(t: tag_t): page_id_t;
begin
  for v: vector_t do
    if host[v].state = PENDING & host[v].slot = t.slot then
      return page_id(v, t.page);
    end;
  end;
  return PAGE_IDS;
end;

-- Busy periods outlast the ready/busy synchronizer, so a die stays busy
-- until the core has sampled it while it waits for that edge.
function watching(d: die_t): boolean;
begin
  return (ops[d].state = OP_GUARD | ops[d].state = OP_POLL
          | (ops[d].state = OP_FLIGHT & is_confirm(ops[d].opcode, ops[d].kind)))
         & !ops[d].busy_seen;
end;

procedure see_busy(d: die_t);
begin
  ops[d].busy_seen := true;
  if ops[d].state = OP_GUARD then
    ops[d].state := OP_ISSUE;
    ops[d].wait_ready := true;
  elsif ops[d].state = OP_POLL then
    ops[d].state := OP_ISSUE;
    ops[d].kind := K_STATUS;
    ops[d].wait_ready := true;
  end;
end;

function resource_ready(d: die_t): boolean;
begin
  if ops[d].kind = K_DATA_IN then
    return exists b: buffer_t do
      program_buffers[b].state = PB_FULL
      & program_buffers[b].tag.slot = ops[d].slot
      & program_buffers[b].tag.page = ops[d].page
      & program_buffers[b].tag.sector = ops[d].sector
    end;
  end;
  if ops[d].kind = K_DATA_OUT then
    return exists b: buffer_t do read_buffers[b].state = RB_FREE end;
  end;
  return true;
end;

function phase_ready(d: die_t): boolean;
begin
  return ops[d].state = OP_ISSUE & resource_ready(d)
         & (!ops[d].wait_ready | nand[d].state != NAND_BUSY);
end;

function older_pending_on_die(d: die_t; v: vector_t; p: page_t): boolean;
begin
  for s: slot_t do
    if slots[s].busy then
      for q: page_t do
        if pending[s][q] & slots[s].die[q] = d
           & page_id(slots[s].vector, q) < page_id(v, p) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function slot_referenced(s: slot_t): boolean;
begin
  if completion[s].state != CPL_FREE then
    return true;
  end;
  for p: page_t do
    if pending[s][p] then
      return true;
    end;
  end;
  for d: die_t do
    if ops[d].state != OP_IDLE & ops[d].slot = s then
      return true;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queues[d].count & queues[d].entry[i].slot = s then
        return true;
      end;
    end;
  end;
  for b: buffer_t do
    if (program_buffers[b].state = PB_FILLING | program_buffers[b].state = PB_FULL)
       & program_buffers[b].tag.slot = s then
      return true;
    end;
    if read_buffers[b].state = RB_FULL & read_buffers[b].tag.slot = s then
      return true;
    end;
  end;
  for i: 0..DECODE_DEPTH-1 do
    if i < decode_fifo.count & decode_fifo.entry[i].tag.slot = s then
      return true;
    end;
  end;
  return false;
end;

function read_data_in_flight(v: vector_t): boolean;
begin
  for b: buffer_t do
    if read_buffers[b].state != RB_FREE & read_buffers[b].vector = v then
      return true;
    end;
  end;
  for i: 0..DECODE_DEPTH-1 do
    if i < decode_fifo.count & decode_fifo.entry[i].vector = v then
      return true;
    end;
  end;
  return false;
end;

function phases_of_die(d: die_t): 0..PHASES_MAX;
var n: 0..PHASES_MAX;
begin
  n := 0;
  for i: 0..CROSSING_DEPTH-1 do
    if i < descriptors.count & descriptors.entry[i].die = d then
      n := n + 1;
    end;
    if i < results.count & results.entry[i].die = d then
      n := n + 1;
    end;
  end;
  if sequencer.state = SEQ_RUN & sequencer.descriptor.die = d then
    n := n + 1;
  end;
  return n;
end;

function places_of_page(s: slot_t; p: page_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if pending[s][p] then
    n := n + 1;
  end;
  if !isundefined(completion[s].status[p]) then
    n := n + 1;
  end;
  for d: die_t do
    if ops[d].state != OP_IDLE & ops[d].slot = s & ops[d].page = p then
      n := n + 1;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queues[d].count & queues[d].entry[i].slot = s
         & queues[d].entry[i].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure take_completion();
var s: slot_t;
    v: vector_t;
    id: page_id_t;
    status: outcome_t;
begin
  s := completion_order.entry[0];
  for i: 0..SLOTS-1 do
    if i + 1 < completion_order.count then
      completion_order.entry[i] := completion_order.entry[i + 1];
    end;
  end;
  completion_order.count := completion_order.count - 1;
  undefine completion_order.entry[completion_order.count];
  v := completion[s].vector;

  -- order and ownership
  assert host[v].state = PENDING & host[v].slot = s "completion names the wrong vector";
  for u: vector_t do
    assert !(u < v & host[u].state = PENDING) "completion out of submission order";
  end;
  assert !read_data_in_flight(v) "completion ahead of its read data";

  -- page outcomes
  for p: page_t do
    id := page_id(v, p);
    status := completion[s].status[p];
    if host[v].die[p] = DIES then
      assert status = INVALID "page on a missing die not reported invalid";
    else
      assert status != INVALID "page on a valid die reported invalid";
    end;
    if status = PASSED then
      if host[v].opcode = OP_READ then
        assert delivered[id] "read page passed without its data";
      else
        assert written[id] = WRITTEN_GOOD "page passed without its own data";
      end;
    end;
    if status = ABORTED & host[v].opcode != OP_READ then
      assert written[id] = UNWRITTEN "written page reported as aborted";
    end;
    written[id] := UNWRITTEN;
    delivered[id] := false;
  end;

  undefine host[v];
  host[v].state := DONE;

  -- slot release or hold
  if completion[s].fails = 0 then
    undefine completion[s];
    completion[s].state := CPL_FREE;
    undefine slots[s];
    slots[s].busy := false;
  else
    undefine completion[s];
    completion[s].state := CPL_HELD;
  end;
end;

procedure report(s: slot_t; p: page_t; v: vector_t; outcome: outcome_t);
begin
  assert completion[s].state = CPL_ACTIVE & completion[s].vector = v
    "page status for a slot that does not hold the vector";
  assert isundefined(completion[s].status[p]) "page status reported twice";

  completion[s].status[p] := outcome;
  completion[s].done := completion[s].done + 1;
  if outcome != PASSED then
    completion[s].fails := completion[s].fails + 1;
  end;

  -- The host takes a completion as soon as it is released.
  while completion_order.count > 0
        & completion[completion_order.entry[0]].done = PAGES do
    take_completion();
  end;
end;

procedure free_program_buffer(b: buffer_t);
begin
  undefine program_buffers[b];
  program_buffers[b].state := PB_FREE;
end;

procedure free_read_buffer(b: buffer_t);
begin
  undefine read_buffers[b];
  read_buffers[b].state := RB_FREE;
end;

procedure set_idle(d: die_t; guard: boolean);
begin
  undefine ops[d];
  ops[d].state := OP_IDLE;
  ops[d].guard := guard;
end;

-- The head entry is taken as soon as the die is idle.
procedure start_operation(d: die_t);
var head: queue_entry_t;
    guard: boolean;
begin
  if ops[d].state = OP_IDLE & queues[d].count > 0 then
    head := queues[d].entry[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queues[d].count then
        queues[d].entry[i] := queues[d].entry[i + 1];
      end;
    end;
    queues[d].count := queues[d].count - 1;
    undefine queues[d].entry[queues[d].count];

    guard := ops[d].guard;
    undefine ops[d];
    ops[d].slot := head.slot;
    ops[d].page := head.page;
    ops[d].vector := head.vector;
    ops[d].opcode := slots[head.slot].opcode;
    ops[d].kind := K_CMD_ADDR;
    ops[d].sector := 0;
    ops[d].requested := 0;
    ops[d].returned := 0;
    ops[d].decoded := 0;
    ops[d].decode_fail := false;
    ops[d].busy_seen := false;
    ops[d].aborted := false;
    if guard then
      ops[d].state := OP_GUARD;
    else
      ops[d].state := OP_ISSUE;
      ops[d].wait_ready := true;
    end;
  end;
end;

-- An ended program gives up its buffers, and an open request for it keeps
-- discarding words until its sector has arrived.
procedure finish(d: die_t; outcome: outcome_t);
begin
  report(ops[d].slot, ops[d].page, ops[d].vector, outcome);

  for b: buffer_t do
    if program_buffers[b].state != PB_FREE
       & program_buffers[b].tag.slot = ops[d].slot
       & program_buffers[b].tag.page = ops[d].page then
      free_program_buffer(b);
    end;
  end;
  if request.state != REQ_NONE & request.tag.slot = ops[d].slot
     & request.tag.page = ops[d].page then
    request.live := false;
  end;

  set_idle(d, outcome = ABORTED);
  start_operation(d);
end;

-- A read keeps sectors already in core buffers, so it reports the abort
-- once their decode results are back.
procedure abort_read(d: die_t);
begin
  if ops[d].returned > ops[d].decoded then
    ops[d].aborted := true;
    ops[d].state := OP_DECODE;
    undefine ops[d].kind;
    undefine ops[d].sector;
    undefine ops[d].buffer;
  else
    finish(d, ABORTED);
  end;
end;

procedure note_written(row: page_id_t; good: boolean);
begin
  if host[row / PAGES].state = PENDING then
    if good then
      written[row] := WRITTEN_GOOD;
    else
      written[row] := WRITTEN_BAD;
    end;
  end;
end;

procedure clear_crossings();
begin
  undefine descriptors;
  descriptors.count := 0;
  undefine results;
  results.count := 0;
  undefine sequencer;
  sequencer.state := SEQ_IDLE;
end;

-- One bus phase on the die, as the sequencer ends it
procedure execute();
var desc: descriptor_t;
    out: result_t;
begin
  desc := sequencer.descriptor;
  undefine out;
  out.kind := desc.kind;
  out.die := desc.die;
  out.fail := false;

  alias n: nand[desc.die] do
    if desc.kind = K_CMD_ADDR then
      assert n.state = NAND_READY | n.state = NAND_LOADING "command sent to a busy die";
      undefine n;
      n.row := desc.row;
      if desc.opcode = OP_PROGRAM then
        n.state := NAND_LOADING;
        n.loaded := 0;
        n.good := true;
      else
        n.state := NAND_PRE_BUSY;
        n.action := desc.opcode;
        if desc.opcode = OP_ERASE then
          note_written(desc.row, true);
        end;
      end;

    elsif desc.kind = K_DATA_IN then
      assert n.state = NAND_LOADING & n.row = desc.row & n.loaded = desc.sector
        "data-in without its open program";
      assert program_buffers[desc.buffer].state = PB_CHANNEL
        "data-in from a buffer the channel does not own";
      n.good := n.good & program_buffers[desc.buffer].data = desc.row;
      n.loaded := n.loaded + 1;

    elsif desc.kind = K_CMD then
      assert n.state = NAND_LOADING & n.row = desc.row "confirm without its open program";
      note_written(desc.row, n.good & n.loaded = SECTORS);
      n.state := NAND_PRE_BUSY;
      n.action := OP_PROGRAM;
      undefine n.loaded;
      undefine n.good;

    elsif desc.kind = K_DATA_OUT then
      assert n.state = NAND_READY & n.page_row = desc.row
        "data-out of a page that was not read";
      assert read_buffers[desc.buffer].state = RB_CHANNEL
        "data-out into a buffer the channel does not own";
      read_buffers[desc.buffer].data := n.page_row;

    else
      assert n.state = NAND_READY | n.state = NAND_LOADING "status read of a busy die";
      out.fail := n.status_fail;
    end;
  end;

  results.entry[results.count] := out;
  results.count := results.count + 1;
  undefine sequencer;
  sequencer.state := SEQ_IDLE;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power on"
begin
  undefine host;
  for v: vector_t do
    host[v].state := UNSENT;
  end;
  host_next := 0;

  undefine slots;
  for s: slot_t do
    slots[s].busy := false;
    for p: page_t do
      pending[s][p] := false;
    end;
  end;
  undefine order;
  order.count := 0;
  for d: die_t do
    blocked[d] := false;
    undefine queues[d];
    queues[d].count := 0;
    set_idle(d, false);
    undefine nand[d];
    nand[d].state := NAND_READY;
    nand[d].status_fail := false;
  end;
  scan := 0;

  for b: buffer_t do
    free_program_buffer(b);
    free_read_buffer(b);
  end;
  undefine request;
  request.state := REQ_NONE;
  undefine full_order;
  full_order.count := 0;
  undefine decode_fifo;
  decode_fifo.count := 0;

  outstanding := 0;
  switch_state := SWITCH_NONE;
  rate_request := RATE_FAST;
  branch := BRANCH_FAST;
  clear_crossings();

  unit_reset := UNIT_NONE;
  flush_pending := false;
  resets := 0;
  faults := 0;

  for i: 0..PAGE_IDS-1 do
    written[i] := UNWRITTEN;
    delivered[i] := false;
  end;

  undefine codec_requests;
  codec_requests.count := 0;
  undefine codec_sectors;
  codec_sectors.count := 0;

  undefine completion;
  for s: slot_t do
    completion[s].state := CPL_FREE;
  end;
  undefine completion_order;
  completion_order.count := 0;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- Page 0 is always on a real die. A missing die on page 1 is enough to race
-- the dispatcher's invalid status against the statuses of real dies.
ruleset opcode: opcode_t; die_0: die_t; die_1: die_field_t do
rule "submit vector"
  host_next < VECTORS & core_open()
  & exists s: slot_t do !slots[s].busy end
==>
var s: slot_t;
    v: vector_t;
    found: boolean;
begin
  found := false;
  for t: slot_t do
    if !found & !slots[t].busy then
      s := t;
      found := true;
    end;
  end;
  assert !slot_referenced(s) "slot handed out while still in use";

  v := host_next;
  host_next := host_next + 1;

  host[v].state := PENDING;
  host[v].slot := s;
  host[v].opcode := opcode;
  host[v].die[0] := die_0;
  host[v].die[1] := die_1;

  slots[s].busy := true;
  slots[s].vector := v;
  slots[s].opcode := opcode;
  slots[s].die[0] := die_0;
  slots[s].die[1] := die_1;

  order.entry[order.count] := s;
  order.count := order.count + 1;
  for p: page_t do
    pending[s][p] := true;
  end;

  completion[s].state := CPL_ACTIVE;
  completion[s].vector := v;
  completion[s].done := 0;
  completion[s].fails := 0;
  completion_order.entry[completion_order.count] := s;
  completion_order.count := completion_order.count + 1;
end;
end;

-- A release that names a slot not held by a failed vector is ignored.
ruleset s: slot_t do
rule "release slot"
  true
==>
begin
  if completion[s].state = CPL_HELD then
    undefine completion[s];
    completion[s].state := CPL_FREE;
    undefine slots[s];
    slots[s].busy := false;
  end;
end;
end;

-- ============================================================================
-- Dispatcher
-- ============================================================================

-- One step of a pass serves every page of one vector.
procedure dispatch_vector(index: 0..SLOTS-1);
var s: slot_t;
    d: die_field_t;
    left: boolean;
begin
  s := order.entry[index];
  for p: page_t do
    if pending[s][p] then
      d := slots[s].die[p];
      if d = DIES then
        pending[s][p] := false;
        report(s, p, slots[s].vector, INVALID);
      elsif !blocked[d] & queues[d].count < QUEUE_DEPTH then
        assert !older_pending_on_die(d, slots[s].vector, p) "die queue out of submission order";
        queues[d].entry[queues[d].count].slot := s;
        queues[d].entry[queues[d].count].page := p;
        queues[d].entry[queues[d].count].vector := slots[s].vector;
        queues[d].count := queues[d].count + 1;
        pending[s][p] := false;
        start_operation(d);
      else
        blocked[d] := true;
      end;
    end;
  end;

  -- drop a fully dispatched vector
  left := false;
  for q: page_t do
    left := left | pending[s][q];
  end;
  if left then
    scan := index + 1;
  else
    for i: 0..SLOTS-1 do
      if i >= index & i + 1 < order.count then
        order.entry[i] := order.entry[i + 1];
      end;
    end;
    order.count := order.count - 1;
    undefine order.entry[order.count];
    scan := index;
  end;
end;

rule "dispatch"
  core_open() & order.count > 0
==>
begin
  if scan >= order.count then
    for e: die_t do
      blocked[e] := false;
    end;
    scan := 0;
  else
    dispatch_vector(scan);
  end;
end;

-- ============================================================================
-- Scheduler
-- ============================================================================

ruleset d: die_t do

  -- Only reached when the wait starts on a die that is already busy.
  rule "busy seen"
    watching(d) & nand[d].state = NAND_BUSY
  ==>
  begin
    see_busy(d);
  end;

  -- t_wb is longer than the die's own tWB, counted from a result or from
  -- the end of a reset, so the die has left its pre-busy window by then.
  rule "t_wb passed"
    core_open() & (ops[d].state = OP_GUARD | ops[d].state = OP_POLL)
    & !ops[d].busy_seen
    & nand[d].state != NAND_PRE_BUSY & nand[d].state != NAND_BUSY
  ==>
  begin
    if ops[d].state = OP_GUARD then
      ops[d].state := OP_ISSUE;
      ops[d].wait_ready := true;
    else
      finish(d, ABORTED);
    end;
  end;

  rule "busy timeout"
    core_open() & faults < FAULTS
    & ops[d].state = OP_ISSUE & ops[d].wait_ready & nand[d].state = NAND_BUSY
  ==>
  begin
    faults := faults + 1;
    finish(d, TIMED_OUT);
  end;

  rule "issue phase"
    core_open() & phase_ready(d) & switch_state = SWITCH_NONE
    & branch_matches() & die_rate(d) = rate_request
    & descriptors.count < CROSSING_DEPTH
  ==>
  var desc: descriptor_t;
      found: boolean;
  begin
    undefine desc;
    desc.kind := ops[d].kind;
    desc.die := d;
    desc.opcode := ops[d].opcode;
    desc.row := page_id(ops[d].vector, ops[d].page);
    desc.rate := die_rate(d);

    if ops[d].kind = K_DATA_IN then
      for b: buffer_t do
        if program_buffers[b].state = PB_FULL
           & program_buffers[b].tag.slot = ops[d].slot
           & program_buffers[b].tag.page = ops[d].page
           & program_buffers[b].tag.sector = ops[d].sector then
          program_buffers[b].state := PB_CHANNEL;
          ops[d].buffer := b;
        end;
      end;
      desc.sector := ops[d].sector;
      desc.buffer := ops[d].buffer;
    elsif ops[d].kind = K_DATA_OUT then
      found := false;
      for b: buffer_t do
        if !found & read_buffers[b].state = RB_FREE then
          found := true;
          read_buffers[b].state := RB_CHANNEL;
          read_buffers[b].tag.slot := ops[d].slot;
          read_buffers[b].tag.page := ops[d].page;
          read_buffers[b].tag.sector := ops[d].sector;
          read_buffers[b].vector := ops[d].vector;
          read_buffers[b].die := d;
          ops[d].buffer := b;
        end;
      end;
      desc.sector := ops[d].sector;
      desc.buffer := ops[d].buffer;
    end;

    if is_confirm(ops[d].opcode, ops[d].kind) then
      ops[d].busy_seen := false;
    end;

    descriptors.entry[descriptors.count] := desc;
    descriptors.count := descriptors.count + 1;
    outstanding := outstanding + 1;
    undefine ops[d].wait_ready;
    ops[d].state := OP_FLIGHT;
  end;

  -- The codec takes a request at once, since the core opens only one.
  rule "request program data"
    core_open() & request.state = REQ_NONE
    & ops[d].state != OP_IDLE & ops[d].opcode = OP_PROGRAM
    & ops[d].requested < SECTORS
    & codec_requests.count < CODEC_REQUESTS
    & exists b: buffer_t do program_buffers[b].state = PB_FREE end
  ==>
  var found: boolean;
  begin
    found := false;
    for b: buffer_t do
      if !found & program_buffers[b].state = PB_FREE then
        found := true;
        program_buffers[b].state := PB_FILLING;
        program_buffers[b].tag.slot := ops[d].slot;
        program_buffers[b].tag.page := ops[d].page;
        program_buffers[b].tag.sector := ops[d].requested;
        program_buffers[b].vector := ops[d].vector;
        request.buffer := b;
      end;
    end;
    request.state := REQ_OPEN;
    request.tag.slot := ops[d].slot;
    request.tag.page := ops[d].page;
    request.tag.sector := ops[d].requested;
    request.live := true;
    ops[d].requested := ops[d].requested + 1;

    codec_requests.entry[codec_requests.count].tag := request.tag;
    codec_requests.entry[codec_requests.count].data := host_data(request.tag);
    codec_requests.count := codec_requests.count + 1;
  end;

end;

rule "take result"
  core_open() & results.count > 0
==>
var r: result_t;
    d: die_t;
begin
  r := results.entry[0];
  for i: 0..CROSSING_DEPTH-1 do
    if i + 1 < results.count then
      results.entry[i] := results.entry[i + 1];
    end;
  end;
  results.count := results.count - 1;
  undefine results.entry[results.count];
  assert outstanding > 0 "result with no phase outstanding";
  outstanding := outstanding - 1;

  d := r.die;
  assert ops[d].state = OP_FLIGHT & ops[d].kind = r.kind "result that no operation expects";

  if r.kind = K_CMD_ADDR then
    if ops[d].opcode = OP_PROGRAM then
      ops[d].kind := K_DATA_IN;
      ops[d].state := OP_ISSUE;
      ops[d].wait_ready := false;
    else
      if ops[d].opcode = OP_READ then
        ops[d].kind := K_DATA_OUT;
      else
        ops[d].kind := K_STATUS;
      end;
      if ops[d].busy_seen then
        ops[d].state := OP_ISSUE;
        ops[d].wait_ready := true;
      else
        ops[d].state := OP_GUARD;
      end;
    end;

  elsif r.kind = K_DATA_IN then
    free_program_buffer(ops[d].buffer);
    undefine ops[d].buffer;
    if ops[d].sector + 1 < SECTORS then
      ops[d].sector := ops[d].sector + 1;
    else
      ops[d].kind := K_CMD;
      undefine ops[d].sector;
    end;
    ops[d].state := OP_ISSUE;
    ops[d].wait_ready := false;

  elsif r.kind = K_CMD then
    ops[d].kind := K_STATUS;
    if ops[d].busy_seen then
      ops[d].state := OP_ISSUE;
      ops[d].wait_ready := true;
    else
      ops[d].state := OP_GUARD;
    end;

  elsif r.kind = K_DATA_OUT then
    read_buffers[ops[d].buffer].state := RB_FULL;
    full_order.entry[full_order.count] := ops[d].buffer;
    full_order.count := full_order.count + 1;
    undefine ops[d].buffer;
    ops[d].returned := ops[d].returned + 1;
    if ops[d].sector + 1 < SECTORS then
      ops[d].sector := ops[d].sector + 1;
      ops[d].state := OP_ISSUE;
      ops[d].wait_ready := false;
    else
      undefine ops[d].kind;
      undefine ops[d].sector;
      ops[d].state := OP_DECODE;
    end;

  else
    if r.fail then
      finish(d, STATUS_FAILED);
    else
      finish(d, PASSED);
    end;
  end;
end;

-- ============================================================================
-- Rate switch
-- ============================================================================

procedure request_other_rate();
begin
  if rate_request = RATE_FAST then
    rate_request := RATE_SLOW;
  else
    rate_request := RATE_FAST;
  end;
  switch_state := SWITCH_ACK;
end;

function channel_drained(): boolean;
begin
  return outstanding = 0 & descriptors.count = 0 & results.count = 0;
end;

rule "switch begins"
  core_open() & switch_state = SWITCH_NONE & branch_matches()
  & !(exists d: die_t do phase_ready(d) & die_rate(d) = rate_request end)
  & (exists d: die_t do phase_ready(d) & die_rate(d) != rate_request end)
==>
begin
  if channel_drained() then
    request_other_rate();
  else
    switch_state := SWITCH_DRAIN;
  end;
end;

rule "switch requests rate"
  core_open() & switch_state = SWITCH_DRAIN & channel_drained()
==>
begin
  request_other_rate();
end;

-- The clock stays low between the two branches, and the acknowledge is
-- taken by the scheduler in the same step.
rule "mux switches branch"
  !branch_matches()
==>
begin
  assert sequencer.state != SEQ_RUN "channel rate changed while a phase is running";
  branch := branch_of(rate_request);
  if switch_state = SWITCH_ACK then
    switch_state := SWITCH_NONE;
  end;
end;

-- ============================================================================
-- Program data and read data
-- ============================================================================

-- Words are taken and dropped during the codec flush.
rule "program word"
  codec_requests.count > 0
==>
var word: codec_word_t;
begin
  word := codec_requests.entry[0];
  for i: 0..CODEC_REQUESTS-1 do
    if i + 1 < codec_requests.count then
      codec_requests.entry[i] := codec_requests.entry[i + 1];
    end;
  end;
  codec_requests.count := codec_requests.count - 1;
  undefine codec_requests.entry[codec_requests.count];

  if !flush_pending & request.state = REQ_OPEN & request.tag = word.tag then
    if request.live then
      assert program_buffers[request.buffer].state = PB_FILLING
             & program_buffers[request.buffer].tag = word.tag
        "program word for a buffer the request does not own";
      program_buffers[request.buffer].state := PB_FULL;
      program_buffers[request.buffer].data := word.data;
    end;
    undefine request;
    request.state := REQ_NONE;
  end;
end;

rule "stream read sector"
  !flush_pending & full_order.count > 0 & codec_sectors.count < DECODE_DEPTH
==>
var b: buffer_t;
begin
  b := full_order.entry[0];
  if full_order.count = 2 then
    full_order.entry[0] := full_order.entry[1];
  end;
  full_order.count := full_order.count - 1;
  undefine full_order.entry[full_order.count];

  alias rb: read_buffers[b] do
    assert rb.state = RB_FULL "read buffer streamed before it is full";
    assert host[rb.vector].state = PENDING "read data after its completion";
    assert rb.data = host_data(rb.tag) "read sector leaves with another page's tag";
    delivered[rb.data] := true;

    codec_sectors.entry[codec_sectors.count].tag := rb.tag;
    codec_sectors.entry[codec_sectors.count].data := rb.data;
    codec_sectors.count := codec_sectors.count + 1;

    assert decode_fifo.count < DECODE_DEPTH "decode order queue overflow";
    decode_fifo.entry[decode_fifo.count].die := rb.die;
    decode_fifo.entry[decode_fifo.count].tag := rb.tag;
    decode_fifo.entry[decode_fifo.count].vector := rb.vector;
    decode_fifo.count := decode_fifo.count + 1;
  end;
  free_read_buffer(b);
end;

ruleset fail: boolean do
rule "decode result"
  codec_sectors.count > 0 & (fail -> faults < FAULTS)
==>
var sector: codec_word_t;
    entry: decode_entry_t;
    d: die_t;
begin
  sector := codec_sectors.entry[0];
  for i: 0..DECODE_DEPTH-1 do
    if i + 1 < codec_sectors.count then
      codec_sectors.entry[i] := codec_sectors.entry[i + 1];
    end;
  end;
  codec_sectors.count := codec_sectors.count - 1;
  undefine codec_sectors.entry[codec_sectors.count];

  if !flush_pending then
    assert decode_fifo.count > 0 & decode_fifo.entry[0].tag = sector.tag
      "decode result for a sector that was not sent";
    entry := decode_fifo.entry[0];
    for i: 0..DECODE_DEPTH-1 do
      if i + 1 < decode_fifo.count then
        decode_fifo.entry[i] := decode_fifo.entry[i + 1];
      end;
    end;
    decode_fifo.count := decode_fifo.count - 1;
    undefine decode_fifo.entry[decode_fifo.count];

    d := entry.die;
    assert ops[d].state != OP_IDLE & ops[d].opcode = OP_READ
           & ops[d].slot = entry.tag.slot & ops[d].page = entry.tag.page
      "decode result that no operation expects";
    if fail then
      faults := faults + 1;
    end;
    ops[d].decoded := ops[d].decoded + 1;
    ops[d].decode_fail := ops[d].decode_fail | fail;

    if ops[d].state = OP_DECODE & ops[d].decoded = ops[d].returned then
      if ops[d].aborted then
        finish(d, ABORTED);
      elsif ops[d].decode_fail then
        finish(d, DECODE_FAILED);
      else
        finish(d, PASSED);
      end;
    end;
  end;
end;
end;

rule "codec flush"
  flush_pending
==>
begin
  undefine codec_requests;
  codec_requests.count := 0;
  undefine codec_sectors;
  codec_sectors.count := 0;
  flush_pending := false;
end;

-- ============================================================================
-- Channel sequencer
-- ============================================================================

rule "sequencer pops"
  sequencer.state = SEQ_IDLE & descriptors.count > 0
  & unit_reset != UNIT_CHANNEL
==>
begin
  sequencer.descriptor := descriptors.entry[0];
  for i: 0..CROSSING_DEPTH-1 do
    if i + 1 < descriptors.count then
      descriptors.entry[i] := descriptors.entry[i + 1];
    end;
  end;
  descriptors.count := descriptors.count - 1;
  undefine descriptors.entry[descriptors.count];
  assert branch = branch_of(sequencer.descriptor.rate) "phase at the wrong channel rate";
  sequencer.state := SEQ_RUN;
end;

-- The last channel cycle and the result push are one step, so a phase
-- does not end while the result crossing is full.
rule "phase ends"
  sequencer.state = SEQ_RUN & results.count < CROSSING_DEPTH
==>
begin
  execute();
end;

-- ============================================================================
-- NAND dies
-- ============================================================================

ruleset d: die_t do

  rule "die goes busy"
    nand[d].state = NAND_PRE_BUSY
  ==>
  begin
    nand[d].state := NAND_BUSY;
    if watching(d) then
      see_busy(d);
    end;
  end;

  ruleset fail: boolean do
  rule "die finishes"
    nand[d].state = NAND_BUSY & !watching(d)
    & (fail -> (nand[d].action != OP_READ & faults < FAULTS))
  ==>
  begin
    if nand[d].action = OP_READ then
      nand[d].page_row := nand[d].row;
      undefine nand[d].status_fail;
    else
      undefine nand[d].page_row;
      nand[d].status_fail := fail;
      if fail then
        faults := faults + 1;
      end;
    end;
    nand[d].state := NAND_READY;
    undefine nand[d].action;
    undefine nand[d].row;
  end;
  end;

end;

-- ============================================================================
-- Resets
-- ============================================================================

-- The channel stops at once. Both crossings keep their entries, with both
-- ports closed, until the core has taken the unit reset.
rule "channel reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  undefine sequencer;
  sequencer.state := SEQ_IDLE;
  if unit_reset = UNIT_NONE then
    unit_reset := UNIT_CHANNEL;
  end;
end;

rule "core takes channel reset"
  unit_reset = UNIT_CHANNEL
==>
begin
  for d: die_t do
    if ops[d].state = OP_FLIGHT then
      if ops[d].opcode = OP_READ then
        if ops[d].kind = K_DATA_OUT then
          free_read_buffer(ops[d].buffer);
        end;
        abort_read(d);
      elsif is_confirm(ops[d].opcode, ops[d].kind) then
        ops[d].state := OP_POLL;
        if ops[d].busy_seen then
          see_busy(d);
        end;
      elsif ops[d].kind = K_STATUS then
        ops[d].state := OP_ISSUE;
        ops[d].wait_ready := true;
      else
        finish(d, ABORTED);
      end;
    end;
  end;

  for b: buffer_t do
    if program_buffers[b].state = PB_CHANNEL then
      free_program_buffer(b);
    end;
    if read_buffers[b].state = RB_CHANNEL then
      free_read_buffer(b);
    end;
  end;

  clear_crossings();
  outstanding := 0;
  unit_reset := UNIT_NONE;
end;

-- The rate request is kept through a core reset, because the channel may
-- still be running a phase until it takes the unit reset.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;

  -- host loses its vectors
  for v: vector_t do
    if host[v].state = PENDING then
      for p: page_t do
        written[page_id(v, p)] := UNWRITTEN;
        delivered[page_id(v, p)] := false;
      end;
      undefine host[v];
      host[v].state := LOST;
    end;
  end;

  -- intake, dispatcher and queues
  undefine slots;
  for s: slot_t do
    slots[s].busy := false;
    for p: page_t do
      pending[s][p] := false;
    end;
  end;
  undefine order;
  order.count := 0;
  scan := 0;
  for d: die_t do
    blocked[d] := false;
    undefine queues[d];
    queues[d].count := 0;
    set_idle(d, true);
  end;

  -- buffers the channel owns wait for the unit reset
  for b: buffer_t do
    if program_buffers[b].state != PB_CHANNEL then
      free_program_buffer(b);
    end;
    if read_buffers[b].state != RB_CHANNEL then
      free_read_buffer(b);
    end;
  end;
  undefine request;
  request.state := REQ_NONE;
  undefine full_order;
  full_order.count := 0;
  undefine decode_fifo;
  decode_fifo.count := 0;

  outstanding := 0;
  switch_state := SWITCH_NONE;

  undefine completion;
  for s: slot_t do
    completion[s].state := CPL_FREE;
  end;
  undefine completion_order;
  completion_order.count := 0;

  unit_reset := UNIT_CORE;
  flush_pending := true;
end;

rule "channel takes core unit reset"
  unit_reset = UNIT_CORE
==>
begin
  for b: buffer_t do
    if program_buffers[b].state = PB_CHANNEL then
      free_program_buffer(b);
    end;
    if read_buffers[b].state = RB_CHANNEL then
      free_read_buffer(b);
    end;
  end;
  clear_crossings();
  unit_reset := UNIT_NONE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every page of a live vector is in exactly one place"
  forall s: slot_t do
    completion[s].state = CPL_ACTIVE ->
      forall p: page_t do places_of_page(s, p) = 1 end
  end;

invariant "phase counter matches phases in the crossings"
  unit_reset = UNIT_NONE ->
    outstanding = descriptors.count + results.count
                  + (sequencer.state = SEQ_IDLE ? 0 : 1);

invariant "one phase per die, and only for a die that waits on it"
  unit_reset = UNIT_NONE ->
    forall d: die_t do
      phases_of_die(d) = (ops[d].state = OP_FLIGHT ? 1 : 0)
    end;

invariant "program buffers belong to one live operation"
  forall b: buffer_t do
    (program_buffers[b].state = PB_FILLING | program_buffers[b].state = PB_FULL)
    -> (exists d: die_t do
          ops[d].state != OP_IDLE & ops[d].opcode = OP_PROGRAM
          & ops[d].slot = program_buffers[b].tag.slot
          & ops[d].page = program_buffers[b].tag.page
          & ops[d].vector = program_buffers[b].vector
        end)
  end;

invariant "no two program buffers hold one sector"
  (program_buffers[0].state != PB_FREE & program_buffers[1].state != PB_FREE)
  -> program_buffers[0].tag != program_buffers[1].tag;

invariant "read buffers belong to their read"
  unit_reset != UNIT_CORE ->
    forall b: buffer_t do
      read_buffers[b].state != RB_FREE
      -> (ops[read_buffers[b].die].state != OP_IDLE
          & ops[read_buffers[b].die].opcode = OP_READ
          & ops[read_buffers[b].die].slot = read_buffers[b].tag.slot
          & ops[read_buffers[b].die].page = read_buffers[b].tag.page
          & ops[read_buffers[b].die].vector = read_buffers[b].vector)
    end;

liveness "every vector completes once resets stop"
  host_next = VECTORS
  & forall v: vector_t do host[v].state = DONE | host[v].state = LOST end;

-- ============================================================================
-- Reachability
-- ============================================================================

-- Each cover must be hit, so that a property above is not met vacuously.

cover "slow phase on the bus"
  sequencer.state = SEQ_RUN & branch = BRANCH_SLOW;

cover "switch waits for a running phase"
  switch_state = SWITCH_DRAIN & sequencer.state = SEQ_RUN;

cover "dispatcher holds back a die"
  VECTORS = 1 | exists d: die_t do blocked[d] end;

cover "page on a missing die reported"
  exists s: slot_t do
    completion[s].state = CPL_ACTIVE
    & exists p: page_t do
        !isundefined(completion[s].status[p]) & completion[s].status[p] = INVALID
      end
  end;

cover "slot reused by a later vector"
  VECTORS = 1
  | exists v: vector_t do v > 0 & host[v].state = PENDING & host[v].slot = 0 end;

cover "read sector waits for the codec"
  codec_sectors.count > 0 & full_order.count > 0;

cover "failed vector holds its slot"
  FAULTS = 0 | exists s: slot_t do completion[s].state = CPL_HELD end;

cover "die still busy after a timeout"
  FAULTS = 0
  | exists d: die_t do
      ops[d].state = OP_ISSUE & ops[d].wait_ready & nand[d].state = NAND_BUSY
      & faults = FAULTS
    end;

cover "confirm in flight at a channel reset"
  RESETS = 0
  | (unit_reset = UNIT_CHANNEL
     & exists d: die_t do
         ops[d].state = OP_FLIGHT & is_confirm(ops[d].opcode, ops[d].kind)
         & nand[d].state = NAND_PRE_BUSY
       end);

cover "die polled after a channel reset"
  RESETS = 0
  | exists d: die_t do ops[d].state = OP_ISSUE & ops[d].kind = K_STATUS
                       & ops[d].busy_seen & resets = RESETS & faults = 0 end;

cover "channel runs a phase after a core reset"
  RESETS = 0 | (unit_reset = UNIT_CORE & sequencer.state = SEQ_RUN);

cover "stale program word during the codec flush"
  RESETS = 0 | (flush_pending & codec_requests.count > 0 & core_open() = false);

cover "guard waits out a pre-busy die"
  RESETS = 0
  | exists d: die_t do ops[d].state = OP_GUARD & nand[d].state = NAND_PRE_BUSY end;

cover "page reported aborted"
  RESETS = 0
  | exists s: slot_t do
      completion[s].state = CPL_ACTIVE
      & exists p: page_t do
          !isundefined(completion[s].status[p]) & completion[s].status[p] = ABORTED
        end
    end;

cover "cancelled request still discarding"
  RESETS = 0 | (request.state = REQ_OPEN & !request.live);

cover "aborted read waits for its decode results"
  RESETS = 0 | SECTORS = 1
  | exists d: die_t do ops[d].state = OP_DECODE & ops[d].aborted end;
