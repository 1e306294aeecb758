// ============================================================================
// nfc_tb_host.sv : command source and completion checker
// ============================================================================
`timescale 1ns/1ps

module nfc_tb_host
  import nfc_tb_pkg::*;
(
  input  logic         clk_core,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [95:0]  cpl_data
);

  localparam real DRIVE_NS      = 0.1;

  // The intake may wait one cycle for every dispatcher read of the bank pair
  // it must write, and a dispatcher pass can read many entries of one pair.
  localparam int  READY_LOW_MAX = 64;

  // ==========================================================================
  // State
  // ==========================================================================
  int          sending          = -1;
  int          beat             = 0;
  bit          command_taken    = 0;
  bit          completion_taken = 0;
  logic [95:0] completion       = '0;
  bit          cpl_waiting      = 0;
  logic [95:0] cpl_held         = '0;
  bit          cpl_seen         = 0;
  longint      cpl_first        = 0;
  int          ready_low        = 0;
  bit          intake_opened    = 0;
  bit          ready_seen       = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_data  = '0;
    cpl_ready = 1'b0;
  end

  // ==========================================================================
  // Beats
  // ==========================================================================
  function automatic logic [63:0] page_entry(int id);
    return {random32(), 10'(random32()), pages[id].die[3:0], pages[id].row[17:0]};
  endfunction

  function automatic logic [127:0] make_beat(int vector, int number);
    logic [127:0] word;
    int           first;
    word = {random32(), random32(), random32(), random32()};
    if (number == 0) begin
      word[1:0]   = vectors[vector].opcode[1:0];
      word[7:2]   = 6'(vectors[vector].count - 1);
      word[31:16] = vectors[vector].tag[15:0];
      return word;
    end
    first      = vectors[vector].first + 2 * (number - 1);
    word[63:0] = page_entry(first);
    if (2 * (number - 1) + 1 < vectors[vector].count) word[127:64] = page_entry(first + 1);
    return word;
  endfunction

  function automatic int beats_of(int vector);
    return 1 + (vectors[vector].count + 1) / 2;
  endfunction

  // ==========================================================================
  // Header accepted
  // ==========================================================================
  // The block gives a header the lowest free slot. With every slot in use,
  // only the slot of a SLOT_RELEASE still in flight can serve it.
  function automatic void accept_header(int vector);
    int slot;
    int id;
    slot = lowest_free_slot();
    if (slot < 0 && release_pending && release_slot >= 0) begin
      slot         = release_slot;
      release_slot = -1;
    end
    if (slot < 0) begin
      fail($sformatf("vector %0d header taken with all %0d slots in use", vector, SLOTS));
      slot = 0;
    end
    vectors[vector].slot  = slot;
    vectors[vector].state = V_ACCEPTED;
    slot_vector[slot]     = vector;
    accepted_order.push_back(vector);
    if (!core_reset_low) header_taken = 1;
    for (int p = 0; p < vectors[vector].count; p++) begin
      id = vectors[vector].first + p;
      if (pages[id].opcode != OP_INVALID) die_queue[pages[id].die].push_back(id);
    end
    header_offered = 0;
  endfunction

  // ==========================================================================
  // Completion check
  // ==========================================================================
  function automatic int popcount64(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += value[i];
    return count;
  endfunction

  function automatic void check_completion(logic [95:0] record);
    int          vector;
    int          id;
    int          expected;
    logic [63:0] bitmap;
    bit          crc_flag;
    bit          timeout_flag;
    string       name;

    while (accepted_order.size() > 0 && vectors[accepted_order[0]].state != V_ACCEPTED) void'(accepted_order.pop_front());
    if (accepted_order.size() == 0) begin
      fail($sformatf("completion %024h with no vector outstanding", record));
      return;
    end
    vector = accepted_order.pop_front();
    name   = $sformatf("vector %0d (tag %04h)", vector, vectors[vector].tag);
    bitmap = record[63:0];

    // identity
    if (record[79:64] != vectors[vector].tag[15:0])
      fail($sformatf("%s: completion tag %04h, out of order or lost", name, record[79:64]));
    if (record[83:80] != vectors[vector].slot)
      fail($sformatf("%s: completion slot %0d, expected %0d", name, record[83:80], vectors[vector].slot));
    if (record[92:91] != vectors[vector].opcode)
      fail($sformatf("%s: completion opcode %0d, expected %0d", name, record[92:91], vectors[vector].opcode));
    if (record[90:84] != popcount64(bitmap))
      fail($sformatf("%s: fail count %0d with %0d bits set in the bitmap", name, record[90:84], popcount64(bitmap)));

    // pages
    crc_flag     = 0;
    timeout_flag = 0;
    for (int p = 0; p < 64; p++) begin
      if (p >= vectors[vector].count) begin
        if (bitmap[p]) fail($sformatf("%s: fail bit %0d past the last page", name, p));
        continue;
      end
      id       = vectors[vector].first + p;
      expected = fail_expected(id);
      if (expected != 2 && bitmap[p] != expected)
        fail($sformatf("%s: page %0d fail bit %0d, expected %0d (die %0d row %05h status %02h)",
                       name, p, bitmap[p], expected, pages[id].die, pages[id].row, planned_status(id)));
      if (pages[id].opcode == OP_READ && pages[id].crc) crc_flag = 1;
      if (pages[id].timeout) timeout_flag = 1;

      // a completion never precedes its page's data or status
      if (!vectors[vector].reset_hit && !pages[id].timeout) begin
        if (pages[id].opcode == OP_READ && pages[id].results != pages[id].sectors)
          fail($sformatf("%s: completed with %0d of %0d decode results of page %0d", name, pages[id].results, pages[id].sectors, p));
        if ((pages[id].opcode == OP_PROGRAM || pages[id].opcode == OP_ERASE) && pages[id].progress != P_FINISHED)
          fail($sformatf("%s: completed before the status read of page %0d", name, p));
      end
    end
    if (!vectors[vector].reset_hit) begin
      if (record[93] != crc_flag) fail($sformatf("%s: CRC flag %0d, expected %0d", name, record[93], crc_flag));
      if (record[95]) fail($sformatf("%s: abort flag set with no reset", name));
    end
    if (record[94] != timeout_flag) fail($sformatf("%s: timeout flag %0d, expected %0d", name, record[94], timeout_flag));

    // latency
    if (check_latency && vectors[vector].opcode == OP_READ) begin
      latency_seen = int'(cpl_first - vectors[vector].last_result_cycle);
      if (latency_seen > LATENCY_LIMIT)
        fail($sformatf("%s: cpl_valid %0d core cycles after the last decode result, limit %0d", name, latency_seen, LATENCY_LIMIT));
    end

    // slot
    vectors[vector].state     = V_DONE;
    vectors[vector].cpl_cycle = core_cycle;
    vectors[vector].bitmap    = bitmap;
    vectors[vector].flags     = record[95:93];
    if (record[90:84] != 0) begin
      vectors[vector].failed = 1;
      if (!vectors[vector].hold) service_queue.push_back(vector);
    end else begin
      slot_vector[vectors[vector].slot] = -1;
      note_release();
      for (int p = 0; p < vectors[vector].count; p++) begin
        id = vectors[vector].first + p;
        expected_ops[pages[id].die]++;
        if (pages[id].crc) expected_crc[pages[id].die]++;
      end
    end
  endfunction

  // ==========================================================================
  // Falling edge: sample
  // ==========================================================================
  always @(negedge clk_core) begin
    command_taken    = cmd_valid && cmd_ready;
    completion_taken = cpl_valid && cpl_ready;
    completion       = cpl_data;

    if (cpl_valid && !cpl_seen) cpl_first = core_cycle;
    cpl_seen = cpl_valid && !cpl_ready;

    // closed ports
    if (checks_on && !core_open) begin
      if (cmd_ready) fail("cmd_ready while the core is in reset");
      if (cpl_valid) fail("cpl_valid while the core is in reset");
    end
    ready_seen = checks_on && cmd_ready;

    // held completion
    if (checks_on && core_open && cpl_waiting && (!cpl_valid || cpl_data != cpl_held))
      fail("completion dropped or changed before it was taken");
    cpl_waiting = cpl_valid && !cpl_ready;
    cpl_held    = cpl_data;

    // intake takes work while a slot is free
    if (!core_open) intake_opened = 0;
    else if (cmd_ready) intake_opened = 1;
    if (checks_on && intake_opened && cmd_valid && !cmd_ready && (beat > 0 || slots_used() < SLOTS)) begin
      ready_low++;
      if (strict_intake) fail($sformatf("cmd_ready low on beat %0d with every earlier vector dispatched", beat));
      if (ready_low == READY_LOW_MAX + 1)
        fail($sformatf("cmd_ready low for %0d cycles with %0d slots free (beat %0d)", ready_low, SLOTS - slots_used(), beat));
    end else begin
      ready_low = 0;
    end
  end

  // ==========================================================================
  // Rising edge: act and drive
  // ==========================================================================
  always @(posedge clk_core) begin
    #(DRIVE_NS);

    // The codec model sees the flush end at the same falling edge, so the
    // check waits until both have sampled it.
    if (ready_seen && !flush_done) fail("cmd_ready before the codec flush completed");

    // commands, taken ahead of a completion on the same edge because a slot
    // freed by that completion serves headers from the next cycle only
    if (host_restart) begin
      host_restart   = 0;
      sending        = -1;
      cmd_valid      = 1'b0;
      header_offered = 0;
      command_taken  = 0;
    end
    if (command_taken) begin
      if (beat == 0) accept_header(sending);
      beat++;
      cmd_valid = 1'b0;
      if (beat == beats_of(sending)) sending = -1;
    end
    if (completion_taken) check_completion(completion);
    if (sending < 0 && submit_queue.size() > 0 && !release_pending) begin
      sending = submit_queue.pop_front();
      beat    = 0;
      vectors[sending].state = V_SENDING;
    end
    if (sending >= 0 && !cmd_valid && (beat > 0 || !release_pending) && !chance(stall_percent)) begin
      cmd_valid = 1'b1;
      cmd_data  = make_beat(sending, beat);
      if (beat == 0) begin
        header_offered      = 1;
        header_started_full = slots_used() == SLOTS;
        releases_in_offer   = 0;
      end
    end

    // A completion that frees a slot waits while a waiting header could take
    // either that slot or one being released over the register port.
    cpl_ready = checks_on && !hold_cpl && !chance(stall_percent);
    if (cpl_valid && cpl_data[90:84] == 0 && header_offered && release_pending) cpl_ready = 1'b0;
  end

endmodule
