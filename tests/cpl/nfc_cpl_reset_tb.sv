// ============================================================================
// nfc_cpl_reset_tb.sv : completion unit records around a channel reset
// ============================================================================
`timescale 1ns/1ps

module nfc_cpl_reset_tb;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================
  localparam int  RECORD_LATENCY_LIMIT = 5;
  localparam int  RECORD_GAP_LIMIT     = 1;
  localparam int  STALL_LIMIT          = 16;
  localparam int  SLOTS                = 16;
  localparam int  NUM_DIES             = 16;
  localparam real FAST_PERIOD          = 1.25;

  localparam int  BEFORE = 0;
  localparam int  DURING = 1;
  localparam int  AFTER  = 2;

  localparam int  OP_READ    = 0;
  localparam int  OP_PROGRAM = 1;
  localparam int  OP_ERASE   = 2;
  localparam int  OP_INVALID = 3;

  localparam bit [7:0] STATUS_PASS       = 8'h80;
  localparam bit [7:0] STATUS_FAIL       = 8'h83;
  localparam bit [7:0] STATUS_TIMEOUT    = 8'h85;
  localparam bit [7:0] STATUS_ABORT      = 8'h89;
  localparam bit [7:0] STATUS_CRC        = 8'h90;
  localparam bit [7:0] STATUS_DECODE     = 8'hA1;
  localparam bit [7:0] STATUS_DECODE_CRC = 8'hB1;
  localparam bit [7:0] STATUS_INVALID    = 8'hC1;

  // ==========================================================================
  // Clock
  // ==========================================================================
  // Inputs change on drive, a tenth of a period after the rising edge, as
  // flop outputs would. Driven at the edge itself they race the gated slot
  // clocks in Verilator, and a slot can miss its header.
  real  period = 1.0;
  logic clk    = 1'b0;
  logic drive  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #(0.313);
    forever begin
      clk = 1'b1;
      #(period / 10.0);
      drive = 1'b1;
      #(period * 0.4);
      clk   = 1'b0;
      drive = 1'b0;
      #(period / 2.0);
    end
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic        port_reset_n       = 1'b0;
  logic        reset_n            = 1'b0;
  logic        scan_en            = 1'b0;

  logic        vec_valid          = 1'b0;
  logic [3:0]  vec_slot           = '0;
  logic [1:0]  vec_opcode         = '0;
  logic [6:0]  vec_pages          = '0;
  logic [15:0] vec_tag            = '0;

  logic        status_a_valid     = 1'b0;
  wire         status_a_ready;
  logic [3:0]  status_a_slot      = '0;
  logic [5:0]  status_a_page      = '0;
  logic [3:0]  status_a_die       = '0;
  logic [7:0]  status_a_byte      = '0;

  logic        status_b_valid     = 1'b0;
  wire         status_b_ready;
  logic [3:0]  status_b_slot      = '0;
  logic [5:0]  status_b_page      = '0;
  logic [3:0]  status_b_die       = '0;
  logic [7:0]  status_b_byte      = '0;

  wire         cpl_valid;
  logic        cpl_ready          = 1'b0;
  wire  [95:0] cpl_data;

  wire         slot_release_valid;
  wire  [3:0]  slot_release_slot;
  wire         held_release_valid;
  wire  [3:0]  held_release_slot;

  logic        release_valid      = 1'b0;
  logic [3:0]  release_slot       = '0;
  wire  [15:0] slot_held;

  logic        status_read_valid  = 1'b0;
  logic [3:0]  status_read_slot   = '0;
  logic [5:0]  status_read_page   = '0;
  wire         status_read_done;
  wire  [7:0]  status_read_byte;

  logic        stat_read_valid    = 1'b0;
  logic [3:0]  stat_read_die      = '0;
  logic        stat_read_select   = 1'b0;
  wire         stat_read_done;
  wire  [31:0] stat_read_value;

  // Ports are connected by name, so that the bench also builds on release
  // 1.1, whose unit has no port reset and no held release port.
  nfc_completion #(
    .NUM_DIES (NUM_DIES)
  ) u_completion (.*);

  // The unit has no channel-domain input. This copy of rst_chan_n marks the
  // reset in the log and in the windows that the cases are counted in.
  logic rst_chan_n = 1'b1;

  // ==========================================================================
  // Messages and random numbers
  // ==========================================================================
  int    errors    = 0;
  string test_name = "reset_chan_unit";
  int    seed      = 1;
  bit [31:0] random_state;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // ==========================================================================
  // Record sources
  // ==========================================================================
  // Each source holds one record until it is taken and loads the next one at
  // that edge, as the scheduler's status register and the codec port do.
  typedef struct {
    int       slot;
    int       page;
    int       die;
    bit [7:0] status;
  } record_t;

  record_t scheduler_queue [$];
  record_t codec_queue     [$];
  bit      scheduler_taken = 1'b0;
  bit      codec_taken     = 1'b0;

  always @(negedge clk) begin
    scheduler_taken = status_a_valid && status_a_ready;
    codec_taken     = status_b_valid && status_b_ready;
  end

  always @(posedge drive) begin : scheduler_source
    record_t next;
    if (scheduler_taken || !status_a_valid) begin
      if (scheduler_queue.size() > 0) begin
        next = scheduler_queue.pop_front();
        status_a_valid <= 1'b1;
        status_a_slot  <= next.slot[3:0];
        status_a_page  <= next.page[5:0];
        status_a_die   <= next.die[3:0];
        status_a_byte  <= next.status;
      end else begin
        status_a_valid <= 1'b0;
      end
    end
  end

  always @(posedge drive) begin : codec_source
    record_t next;
    if (codec_taken || !status_b_valid) begin
      if (codec_queue.size() > 0) begin
        next = codec_queue.pop_front();
        status_b_valid <= 1'b1;
        status_b_slot  <= next.slot[3:0];
        status_b_page  <= next.page[5:0];
        status_b_die   <= next.die[3:0];
        status_b_byte  <= next.status;
      end else begin
        status_b_valid <= 1'b0;
      end
    end
  end

  function automatic bit sources_idle();
    return scheduler_queue.size() == 0 && codec_queue.size() == 0 && !status_a_valid && !status_b_valid;
  endfunction

  // ==========================================================================
  // Host
  // ==========================================================================
  int ready_hold = 0;

  always @(posedge drive) begin
    if (ready_hold > 0) ready_hold--;
    else if (random_below(100) < 6) ready_hold = 1 + random_below(3);
    cpl_ready <= (ready_hold == 0);
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  longint    cycle                    = 0;
  int        window                   = BEFORE;
  bit        slot_used       [SLOTS]  = '{default: 0};
  bit        slot_open       [SLOTS]  = '{default: 0};
  longint    slot_free_from  [SLOTS]  = '{default: 0};
  int        pages_total     [SLOTS]  = '{default: 0};
  int        pages_left      [SLOTS]  = '{default: 0};
  longint    last_take       [SLOTS]  = '{default: -2};
  longint    gap_open        [SLOTS]  = '{default: -1};
  bit [63:0] page_seen       [SLOTS];
  bit [63:0] expected_bitmap [SLOTS];
  int        expected_failed [SLOTS];
  bit [2:0]  expected_flags  [SLOTS];
  bit [1:0]  expected_opcode [SLOTS];
  bit [15:0] expected_tag    [SLOTS];
  bit [7:0]  expected_status [SLOTS][64];
  int        order           [$];
  int        held_queue      [$];

  int        stall_cycles             = 0;
  int        stall_slot               = -1;

  int        watch_slot               = -1;
  longint    watch_from               = 0;
  int        watch_window             = BEFORE;
  bit        watch_over               = 0;

  int        latency_worst            = -1;
  int        latency_cases            = 0;
  int        latency_window  [3]      = '{default: 0};
  int        gap_worst                = -1;
  int        gap_cases                = 0;
  int        gap_window      [3]      = '{default: 0};
  int        completions              = 0;

  // ==========================================================================
  // Last record to cpl_valid
  // ==========================================================================
  // Cycles are counted at falling edges. The cycle in which the last record
  // is taken is cycle 0, and the figure is the first cycle in which
  // cpl_valid is high for that slot. The case is only measured when the
  // vector is the oldest and cpl_ready is high, and it is dropped if
  // cpl_ready falls before cpl_valid rises.
  function automatic void close_latency(int cycles);
    latency_cases++;
    latency_window[watch_window]++;
    if (cycles > latency_worst) latency_worst = cycles;
  endfunction

  function automatic void follow_latency();
    int elapsed;
    if (watch_slot < 0) return;
    elapsed = int'(cycle - watch_from);
    if (!watch_over && elapsed > RECORD_LATENCY_LIMIT) begin
      watch_over = 1;
      fail($sformatf("slot %0d has no cpl_valid within %0d core cycles of its last page status",
                     watch_slot, RECORD_LATENCY_LIMIT));
    end
    if (cpl_valid && cpl_data[83:80] == watch_slot) begin
      close_latency(elapsed);
      watch_slot = -1;
      watch_over = 0;
    end else if (!watch_over && !cpl_ready) begin
      watch_slot = -1;
    end
  endfunction

  // The oldest vector with every page status in must show cpl_valid soon,
  // also when it became the oldest after its last record.
  function automatic void check_stall();
    if (order.size() == 0 || pages_left[order[0]] != 0 || cpl_valid) begin
      stall_cycles = 0;
      return;
    end
    stall_cycles++;
    if (stall_cycles == STALL_LIMIT && stall_slot != order[0]) begin
      stall_slot = order[0];
      fail($sformatf("slot %0d has every page status and is the oldest, but no cpl_valid for %0d core cycles",
                     order[0], STALL_LIMIT));
    end
  endfunction

  // ==========================================================================
  // Records of one vector back to back
  // ==========================================================================
  // A record offered in the cycle after a record of its vector was taken must
  // be taken in that cycle, unless a record on the other input holds it back.
  function automatic void count_gap(int gap);
    gap_cases++;
    gap_window[window]++;
    if (gap > gap_worst) gap_worst = gap;
  endfunction

  function automatic void check_offer(bit valid, bit ready, int slot, bit other_valid);
    if (!valid || last_take[slot] != cycle - 1 || other_valid) return;
    if (ready) begin
      count_gap(1);
    end else if (gap_open[slot] < 0) begin
      gap_open[slot] = last_take[slot];
      fail($sformatf("record of slot %0d offered back to back and not taken", slot));
    end
  endfunction

  function automatic void take(int slot, int page, bit [7:0] status);
    if (gap_open[slot] >= 0) begin
      count_gap(int'(cycle - gap_open[slot]));
      gap_open[slot] = -1;
    end
    last_take[slot] = cycle;

    if (!slot_open[slot] || pages_left[slot] == 0) begin
      fail($sformatf("record for slot %0d page %0d, which has no page outstanding", slot, page));
      return;
    end
    if (page >= pages_total[slot] || page_seen[slot][page]) begin
      fail($sformatf("record for slot %0d page %0d of %0d taken twice or out of range", slot, page, pages_total[slot]));
      return;
    end

    // reference slot state
    page_seen[slot][page]       = 1;
    expected_status[slot][page] = status | 8'h80;
    if (status[0]) begin
      expected_bitmap[slot][page] = 1;
      expected_failed[slot]++;
    end
    expected_flags[slot] |= {status[3], status[2], status[4]};
    pages_left[slot]--;

    if (pages_left[slot] == 0 && order.size() > 0 && order[0] == slot && cpl_ready && watch_slot < 0) begin
      watch_slot   = slot;
      watch_from   = cycle;
      watch_window = window;
      watch_over   = 0;
    end
  endfunction

  // ==========================================================================
  // Completion content
  // ==========================================================================
  function automatic void check_completion();
    int slot;
    if (order.size() == 0) begin
      fail($sformatf("completion of slot %0d with no vector outstanding", cpl_data[83:80]));
      return;
    end
    slot = order.pop_front();
    stall_slot = -1;
    completions++;
    if (cpl_data[83:80] != slot)
      fail($sformatf("completion of slot %0d, the oldest vector is in slot %0d", cpl_data[83:80], slot));
    if (pages_left[slot] != 0)
      fail($sformatf("slot %0d completed with %0d pages still without status", slot, pages_left[slot]));
    if (cpl_data[63:0] != expected_bitmap[slot])
      fail($sformatf("slot %0d: fail bitmap %016h, expected %016h", slot, cpl_data[63:0], expected_bitmap[slot]));
    if (cpl_data[79:64] != expected_tag[slot])
      fail($sformatf("slot %0d: tag %04h, expected %04h", slot, cpl_data[79:64], expected_tag[slot]));
    if (cpl_data[90:84] != expected_failed[slot])
      fail($sformatf("slot %0d: %0d failed pages, expected %0d", slot, cpl_data[90:84], expected_failed[slot]));
    if (cpl_data[92:91] != expected_opcode[slot])
      fail($sformatf("slot %0d: opcode %0d, expected %0d", slot, cpl_data[92:91], expected_opcode[slot]));
    if (cpl_data[95:93] != expected_flags[slot])
      fail($sformatf("slot %0d: flags %03b, expected %03b", slot, cpl_data[95:93], expected_flags[slot]));

    // A failed vector keeps its slot until software releases it
    if (expected_failed[slot] > 0) begin
      held_queue.push_back(slot);
    end else begin
      slot_open[slot]      = 0;
      slot_used[slot]      = 0;
      slot_free_from[slot] = cycle + 3;
    end
  endfunction

  function automatic void open_slot(int slot);
    if (slot_open[slot]) fail($sformatf("header for slot %0d, which is still in use", slot));
    slot_open[slot]       = 1;
    pages_total[slot]     = vec_pages;
    pages_left[slot]      = vec_pages;
    last_take[slot]       = -2;
    gap_open[slot]        = -1;
    page_seen[slot]       = '0;
    expected_bitmap[slot] = '0;
    expected_failed[slot] = 0;
    expected_flags[slot]  = '0;
    expected_opcode[slot] = vec_opcode;
    expected_tag[slot]    = vec_tag;
    order.push_back(slot);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(negedge clk) begin
    cycle++;
    if (reset_n) begin
      follow_latency();
      check_stall();

      check_offer(status_a_valid, status_a_ready, status_a_slot, status_b_valid);
      check_offer(status_b_valid, status_b_ready, status_b_slot, status_a_valid);
      if (status_a_valid && status_a_ready) take(status_a_slot, status_a_page, status_a_byte);
      if (status_b_valid && status_b_ready) take(status_b_slot, status_b_page, status_b_byte);

      if (cpl_valid && cpl_ready) check_completion();
      if (vec_valid) open_slot(vec_slot);
    end
  end

  // ==========================================================================
  // Status bytes and release of held slots
  // ==========================================================================
  bit service_busy = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic read_status(input int slot, input int page);
    int waited;
    @(posedge drive);
    status_read_valid <= 1'b1;
    status_read_slot  <= slot[3:0];
    status_read_page  <= page[5:0];
    @(posedge drive);
    status_read_valid <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!status_read_done && waited < 8);
    if (!status_read_done)
      fail($sformatf("no status_read_done for slot %0d page %0d", slot, page));
    else if (status_read_byte != expected_status[slot][page])
      fail($sformatf("slot %0d page %0d: status byte %02h, expected %02h", slot, page, status_read_byte,
                     expected_status[slot][page]));
  endtask

  task automatic release_held(input int slot);
    if (!slot_held[slot]) fail($sformatf("SLOT_HELD %04h does not hold failed slot %0d", slot_held, slot));
    @(posedge drive);
    release_valid <= 1'b1;
    release_slot  <= slot[3:0];
    @(posedge drive);
    release_valid <= 1'b0;
    wait_cycles(3);
    if (slot_held[slot]) fail($sformatf("SLOT_HELD %04h still holds slot %0d after its release", slot_held, slot));
    slot_open[slot]      = 0;
    slot_used[slot]      = 0;
    slot_free_from[slot] = cycle + 1;
  endtask

  initial begin
    int slot;
    forever begin
      while (held_queue.size() == 0) @(negedge clk);
      service_busy = 1;
      slot = held_queue[0];
      wait_cycles(2 + random_below(40));
      for (int page = 0; page < pages_total[slot]; page++) read_status(slot, page);
      release_held(slot);
      void'(held_queue.pop_front());
      service_busy = 0;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  int next_tag = 16'h3A00;

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++) if (!slot_used[s] && cycle >= slot_free_from[s]) return s;
    return -1;
  endfunction

  // Headers leave intake at most once per 1 + ceil(n/2) cycles
  task automatic open_vector(input int opcode, input int pages, output int slot);
    int waited;
    waited = 0;
    slot   = free_slot();
    while (slot < 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
      slot = free_slot();
    end
    if (slot < 0) begin
      fail("no slot came free within 5000 cycles");
      report();
      $finish;
    end
    slot_used[slot] = 1;
    next_tag        = (next_tag + 16'h0107) & 16'hFFFF;
    @(posedge drive);
    vec_valid  <= 1'b1;
    vec_slot   <= slot[3:0];
    vec_opcode <= opcode[1:0];
    vec_pages  <= pages[6:0];
    vec_tag    <= next_tag[15:0];
    @(posedge drive);
    vec_valid  <= 1'b0;
    wait_cycles((pages + 1) / 2);
  endtask

  function automatic record_t make_record(int slot, int page, int die, bit [7:0] status);
    record_t record;
    record.slot   = slot;
    record.page   = page;
    record.die    = die;
    record.status = status;
    return record;
  endfunction

  function automatic bit [7:0] program_status();
    int pick;
    pick = random_below(100);
    if (pick < 80) return STATUS_PASS;
    if (pick < 94) return STATUS_FAIL;
    return STATUS_TIMEOUT;
  endfunction

  function automatic bit [7:0] read_status_byte();
    int pick;
    pick = random_below(100);
    if (pick < 70) return STATUS_PASS;
    if (pick < 80) return STATUS_CRC;
    if (pick < 92) return STATUS_DECODE;
    return STATUS_DECODE_CRC;
  endfunction

  // The scheduler offers the records that wait together lowest die first
  task automatic offer_scheduler(ref record_t batch[$]);
    batch.sort(record) with (record.die);
    foreach (batch[i]) scheduler_queue.push_back(batch[i]);
    batch.delete();
  endtask

  task automatic offer_codec(ref record_t batch[$]);
    foreach (batch[i]) codec_queue.push_back(batch[i]);
    batch.delete();
  endtask

  task automatic wait_sources_idle();
    int waited;
    waited = 0;
    while (!sources_idle() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!sources_idle()) fail("records still waiting after 2000 cycles");
  endtask

  task automatic chan_reset(input int fast_cycles, input int round);
    rst_chan_n = 1'b0;
    note($sformatf("round %0d: rst_chan_n asserted for %0d fast cycles", round, fast_cycles));
    #(fast_cycles * FAST_PERIOD);
    rst_chan_n = 1'b1;
    note($sformatf("round %0d: rst_chan_n released", round));
  endtask

  // ==========================================================================
  // Round
  // ==========================================================================
  // Each round opens, in this order, a short read on dies 12 up, an erase on
  // dies 0 up, a program on dies 4 up and a read on dies 8 up, two pages per
  // die (page k * dies + i on the vector's i-th die), and sometimes a vector
  // of the reserved opcode. Pages of one die report in the order their
  // vectors were opened. The erase commands and up to five phases in all are
  // in flight when the channel reset falls.
  task automatic run_round(input int round);
    int      short_slot;
    int      erase_slot;
    int      program_slot;
    int      read_slot;
    int      invalid_slot;
    int      short_pages;
    int      erase_dies;
    int      program_dies;
    int      read_dies;
    int      invalid_pages;
    int      program_early;
    int      read_early;
    int      spare;
    int      pick;
    bit      erase_polled  [4];
    bit      program_hit   [4];
    bit      program_poll  [4];
    bit      read_hit      [8];
    record_t batch         [$];

    short_pages   = 1 + random_below(4);
    erase_dies    = 1 + random_below(4);
    program_dies  = 2 + random_below(3);
    read_dies     = 3 + random_below(6);
    invalid_pages = (random_below(2) == 0) ? 0 : 2 + random_below(4);
    program_early = 1 + random_below(program_dies);
    read_early    = 1 + random_below(read_dies);

    // Phases in flight besides the erase commands: a program command or
    // data in on the second page of an early program die, the confirm of a
    // later first page, or the read command of a second read page.
    for (int i = 0; i < 4; i++) begin
      erase_polled[i] = random_below(4) == 0;
      program_hit[i]  = 0;
      program_poll[i] = 0;
    end
    for (int i = 0; i < 8; i++) read_hit[i] = 0;
    spare = random_below(6 - erase_dies);
    for (int k = 0; k < spare; k++) begin
      pick = random_below(program_dies + read_dies);
      if (pick < program_dies) program_hit[pick] = 1;
      else read_hit[pick - program_dies] = 1;
    end
    for (int i = program_early; i < program_dies; i++) program_poll[i] = program_hit[i] && random_below(2) == 0;

    window = BEFORE;
    open_vector(OP_READ, short_pages, short_slot);
    open_vector(OP_ERASE, erase_dies, erase_slot);
    open_vector(OP_PROGRAM, 2 * program_dies, program_slot);
    open_vector(OP_READ, 2 * read_dies, read_slot);
    if (invalid_pages > 0) open_vector(OP_INVALID, invalid_pages, invalid_slot);

    // before the reset
    wait_cycles(20 + random_below(20));
    for (int i = 0; i < short_pages; i++) batch.push_back(make_record(short_slot, i, 12 + i, read_status_byte()));
    offer_codec(batch);
    wait_cycles(random_below(8));
    for (int i = 0; i < program_early; i++) batch.push_back(make_record(program_slot, i, 4 + i, program_status()));
    offer_scheduler(batch);
    wait_cycles(random_below(8));
    for (int i = 0; i < read_early; i++) batch.push_back(make_record(read_slot, i, 8 + i, read_status_byte()));
    offer_codec(batch);
    wait_sources_idle();
    wait_cycles(random_below(6));

    // During the reset, sectors already in the core and invalid pages go on.
    // The core sees the reset once the unit reset of the crossings is done.
    window = DURING;
    fork
      chan_reset(4 + random_below(4), round);
    join_none
    wait_cycles(random_below(3));
    for (int i = read_early; i < read_dies; i++) batch.push_back(make_record(read_slot, i, 8 + i, read_status_byte()));
    offer_codec(batch);
    if (invalid_pages > 0) begin
      for (int p = 0; p < invalid_pages; p++) batch.push_back(make_record(invalid_slot, p, p, STATUS_INVALID));
      offer_scheduler(batch);
    end
    wait_cycles(10 + random_below(15));
    wait (rst_chan_n);

    for (int i = 0; i < erase_dies; i++)
      if (!erase_polled[i]) batch.push_back(make_record(erase_slot, i, i, STATUS_ABORT));
    for (int i = 0; i < program_early; i++)
      if (program_hit[i]) batch.push_back(make_record(program_slot, program_dies + i, 4 + i, STATUS_ABORT));
    for (int i = program_early; i < program_dies; i++)
      if (program_hit[i] && !program_poll[i]) batch.push_back(make_record(program_slot, i, 4 + i, STATUS_ABORT));
    for (int i = 0; i < read_dies; i++)
      if (read_hit[i]) batch.push_back(make_record(read_slot, read_dies + i, 8 + i, STATUS_ABORT));
    offer_scheduler(batch);
    wait_sources_idle();

    // after the reset: polled confirms, later pages and data out run again
    window = AFTER;
    wait_cycles(5 + random_below(20));
    for (int i = 0; i < erase_dies; i++)
      if (erase_polled[i]) batch.push_back(make_record(erase_slot, i, i, program_status()));
    for (int i = 0; i < program_early; i++)
      if (!program_hit[i]) batch.push_back(make_record(program_slot, program_dies + i, 4 + i, program_status()));
    for (int i = program_early; i < program_dies; i++)
      if (!program_hit[i] || program_poll[i]) batch.push_back(make_record(program_slot, i, 4 + i, program_status()));
    offer_scheduler(batch);
    wait_cycles(random_below(8));
    for (int i = 0; i < read_dies; i++)
      if (!read_hit[i]) batch.push_back(make_record(read_slot, read_dies + i, 8 + i, read_status_byte()));
    offer_codec(batch);
    wait_sources_idle();

    wait_cycles(10 + random_below(20));
    for (int i = program_early; i < program_dies; i++)
      batch.push_back(make_record(program_slot, program_dies + i, 4 + i, program_status()));
    offer_scheduler(batch);
    wait_sources_idle();
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  bit reported = 0;

  task automatic report();
    string names [3];
    names = '{"before", "during", "after"};
    if (reported) return;
    reported = 1;
    if (watch_slot >= 0 && watch_over) close_latency(int'(cycle - watch_from));
    $display("FIGURE cpl_unit_latency_cycles %0d", latency_worst);
    $display("FIGURE cpl_unit_latency_cases %0d", latency_cases);
    $display("FIGURE cpl_unit_record_gap_cycles %0d", gap_worst);
    $display("FIGURE cpl_unit_record_gap_cases %0d", gap_cases);
    for (int w = 0; w < 3; w++) $display("FIGURE cpl_unit_record_gap_cases_%s %0d", names[w], gap_window[w]);
    note($sformatf("%0d completions, latency cases before %0d, during %0d, after %0d the channel reset",
                   completions, latency_window[BEFORE], latency_window[DURING], latency_window[AFTER]));

    if (latency_cases == 0) fail("no last page status was measured to cpl_valid");
    if (gap_cases == 0) fail("no records of one vector were offered back to back");
    for (int w = 0; w < 3; w++)
      if (gap_window[w] == 0) fail($sformatf("no records of one vector were offered back to back %s a channel reset", names[w]));
    if (latency_worst > RECORD_LATENCY_LIMIT)
      fail($sformatf("cpl_valid %0d core cycles after the last page status, limit %0d", latency_worst, RECORD_LATENCY_LIMIT));
    if (gap_worst > RECORD_GAP_LIMIT)
      fail($sformatf("%0d core cycles between records of one vector offered back to back, limit %0d", gap_worst, RECORD_GAP_LIMIT));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  int rounds = 100;

  initial begin
    int waited;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("test=%s", test_name));
    random_state = 32'h9E37_79B9 ^ seed;
    if (test_name != "reset_chan_unit") fail($sformatf("unknown test %s", test_name));

    // core reset: the ports open one edge ahead of the logic
    repeat (8) @(posedge drive);
    port_reset_n <= 1'b1;
    @(posedge drive);
    reset_n <= 1'b1;
    wait_cycles(4);
    note($sformatf("%s: %0d rounds at %0.3f ns, seed %0d", test_name, rounds, period, seed));

    for (int round = 0; round < rounds; round++) run_round(round);

    waited = 0;
    while ((order.size() > 0 || held_queue.size() > 0 || service_busy) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (order.size() > 0) fail($sformatf("%0d vectors never completed, oldest in slot %0d", order.size(), order[0]));
    if (held_queue.size() > 0 || service_busy) fail("held slots were never released");
    report();
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog: run still going after 2 ms");
    report();
    $finish;
  end

endmodule
