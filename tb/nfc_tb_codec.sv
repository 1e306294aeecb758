// ============================================================================
// nfc_tb_codec.sv : LDPC codec model on the codec streams
// ============================================================================
`timescale 1ns/1ps

module nfc_tb_codec
  import nfc_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        ldpc_wr_req_valid,
  output logic        ldpc_wr_req_ready,
  input  logic [13:0] ldpc_wr_req_tag,
  output logic        ldpc_wr_valid,
  input  logic        ldpc_wr_ready,
  output logic [63:0] ldpc_wr_data,
  output logic [13:0] ldpc_wr_tag,
  input  logic        ldpc_rd_valid,
  output logic        ldpc_rd_ready,
  input  logic [63:0] ldpc_rd_data,
  input  logic [13:0] ldpc_rd_tag,
  input  logic        ldpc_rd_last,
  input  logic        ldpc_rd_crc_err,
  output logic        ldpc_res_valid,
  input  logic        ldpc_res_ready,
  output logic        ldpc_res_fail,
  output logic [13:0] ldpc_res_tag,
  input  logic        ldpc_flush_req,
  output logic        ldpc_flush_ack
);

  localparam real DRIVE_NS = 0.1;

  // ==========================================================================
  // State
  // ==========================================================================
  // program data requests
  int            request_tag     [$];
  int            request_page    [$];
  longint        request_start   [$];
  int            fill_index      = 0;
  int            open_words      = CODEC_WORDS;
  int            stale_words     = 0;
  int            extra_tag       = -1;
  bit            offer_stray     = 0;
  int            replay_tag      = -1;
  int            replay_page     = -1;
  int            replay_index    = 0;
  bit            offer_replay    = 0;

  // read sector being received
  int            sector_page     = -1;
  int            sector_number   = 0;
  int            sector_tag      = 0;
  int            sector_words    = 0;
  bit            sector_crc      = 0;
  bit            sector_check    = 0;
  codec_sector_t sector_data;
  sector_t       sector_bus;
  int            waiting_results = 0;
  real           hold_until      = 0.0;
  bit            hold_done       = 0;

  // decode results
  int            result_tag      [$];
  bit            result_fail     [$];
  int            result_page     [$];
  longint        result_due      [$];

  // handshakes seen at the falling edge, taken at the next rising edge
  bit            request_taken   = 0;
  bit            word_taken      = 0;
  bit            read_taken      = 0;
  bit            result_taken    = 0;
  int            taken_tag       = 0;
  logic [63:0]   read_data       = 64'h0;
  int            read_tag        = 0;
  bit            read_last       = 0;
  bit            read_crc        = 0;

  // port history
  bit            flushing        = 0;
  bit            last_flush_req  = 0;
  bit            last_flush_ack  = 0;
  int            ack_cycles      = 0;
  int            open_cycles     = 0;
  bit            request_waiting = 0;
  int            request_held    = 0;
  bit            read_waiting    = 0;
  logic [80:0]   read_held       = '0;
  bit            read_was_ready  = 0;
  bit            read_mid_sector = 0;

  initial begin
    ldpc_wr_req_ready = 1'b0;
    ldpc_wr_valid     = 1'b0;
    ldpc_wr_data      = 64'h0;
    ldpc_wr_tag       = 14'h0;
    ldpc_rd_ready     = 1'b0;
    ldpc_res_valid    = 1'b0;
    ldpc_res_fail     = 1'b0;
    ldpc_res_tag      = 14'h0;
    ldpc_flush_ack    = 1'b0;
  end

  // ==========================================================================
  // Sampling at the falling edge
  // ==========================================================================
  always @(negedge clk_core) begin
    request_taken = ldpc_wr_req_valid && ldpc_wr_req_ready;
    taken_tag     = ldpc_wr_req_tag;
    word_taken    = ldpc_wr_valid && ldpc_wr_ready;
    read_taken    = ldpc_rd_valid && ldpc_rd_ready;
    read_data     = ldpc_rd_data;
    read_tag      = ldpc_rd_tag;
    read_last     = ldpc_rd_last;
    read_crc      = ldpc_rd_crc_err;
    result_taken  = ldpc_res_valid && ldpc_res_ready;

    // closed ports
    open_cycles = core_open ? open_cycles + 1 : 0;
    if (!core_open) flush_done = 0;
    if (checks_on && !core_open) begin
      if (ldpc_wr_req_valid) fail("ldpc_wr_req_valid while the core is in reset");
      if (ldpc_wr_ready)     fail("ldpc_wr_ready while the core is in reset");
      if (ldpc_rd_valid)     fail("ldpc_rd_valid while the core is in reset");
      if (ldpc_res_ready)    fail("ldpc_res_ready while the core is in reset");
      if (ldpc_flush_req)    fail("ldpc_flush_req while the core is in reset");
    end
    if (checks_on && open_cycles > 2 && !ldpc_res_ready) fail("ldpc_res_ready low with the core out of reset");
    if (checks_on && open_cycles > 2 && !ldpc_wr_ready) fail("ldpc_wr_ready low with the core out of reset");

    // flush handshake
    if (core_open && last_flush_req && !ldpc_flush_req) begin
      if (last_flush_ack) flush_done = 1;
      else if (checks_on) fail("ldpc_flush_req dropped before ldpc_flush_ack");
    end
    // The request is judged against the acknowledge the block saw at the edge
    // that raised it, because this model answers within the same cycle.
    if (checks_on && core_open) begin
      if (ldpc_flush_req && !last_flush_req && last_flush_ack) fail("ldpc_flush_req raised while ldpc_flush_ack is high");
      ack_cycles = (ldpc_flush_ack && ldpc_flush_req) ? ack_cycles + 1 : 0;
      if (ack_cycles == 3) fail("ldpc_flush_req still high two core cycles after ldpc_flush_ack");
      if (!flush_done && (ldpc_wr_req_valid || ldpc_rd_valid)) fail("codec stream offered before the codec flush completed");
    end
    last_flush_req = ldpc_flush_req;
    last_flush_ack = ldpc_flush_ack;

    // read words come back to back within a sector
    if (checks_on && core_open && flush_done && read_mid_sector && read_was_ready && !ldpc_rd_valid)
      fail("gap inside a read sector with ldpc_rd_ready high");
    read_was_ready = ldpc_rd_ready;

    // held streams
    if (checks_on && core_open && request_waiting && (!ldpc_wr_req_valid || ldpc_wr_req_tag != request_held))
      fail("ldpc_wr_req dropped or changed before it was taken");
    if (checks_on && core_open && read_waiting && (!ldpc_rd_valid || {ldpc_rd_data, ldpc_rd_tag, ldpc_rd_last, ldpc_rd_crc_err} != read_held))
      fail("ldpc_rd word dropped or changed before it was taken");
    request_waiting = ldpc_wr_req_valid && !ldpc_wr_req_ready;
    request_held    = ldpc_wr_req_tag;
    read_waiting    = ldpc_rd_valid && !ldpc_rd_ready;
    read_held       = {ldpc_rd_data, ldpc_rd_tag, ldpc_rd_last, ldpc_rd_crc_err};
  end

  // ==========================================================================
  // Program data
  // ==========================================================================
  function automatic void take_request(int tag);
    int slot;
    int index;
    int number;
    int vector;
    int id;
    slot   = tag[13:10];
    index  = tag[9:4];
    number = tag[3:0];
    vector = slot_vector[slot];
    if (vector < 0 || vectors[vector].opcode != OP_PROGRAM || index >= vectors[vector].count) begin
      fail($sformatf("program data request %04h names no program page", tag));
      return;
    end
    id = vectors[vector].first + index;
    if (number >= pages[id].sectors || pages[id].requested[number])
      fail($sformatf("program data request %04h: sector %0d requested twice or past the page", tag, number));
    if (number != 0 && !pages[id].requested[number - 1])
      fail($sformatf("program data request %04h before sector %0d of its page", tag, number - 1));
    if (open_words < CODEC_WORDS)
      fail($sformatf("program data request %04h while the open request has %0d of %0d words", tag, open_words, CODEC_WORDS));
    open_words = 0;
    pages[id].requested = pages[id].requested | (1 << number);
    request_tag.push_back(tag);
    request_page.push_back(id);
    request_start.push_back(chance(late_fill_percent) ? core_cycle + 300 + random_below(1500) : core_cycle + random_below(6));
  endfunction

  function automatic int stray_tag();
    int tag;
    bit clash;
    do begin
      tag   = random32() & 14'h3FFF;
      clash = 0;
      foreach (request_tag[i]) if (request_tag[i] == tag) clash = 1;
    end while (clash);
    return tag;
  endfunction

  function automatic void drive_program();
    int id;
    int tag;
    if (word_taken) begin
      if (!offer_stray && request_tag.size() > 0) begin
        fill_index++;
        open_words++;
        if (fill_index == CODEC_WORDS) begin
          extra_tag = request_tag.pop_front();
          void'(request_page.pop_front());
          void'(request_start.pop_front());
          fill_index = 0;
        end
      end
      if (stale_words > 0) stale_words--;
      if (offer_replay) replay_index++;
      ldpc_wr_valid = 1'b0;
    end
    if (ldpc_wr_valid) return;
    offer_stray  = 0;
    offer_replay = 0;

    // stale words go out during a flush, then the fill is dropped
    if (flushing) begin
      if (stale_words > 0 && request_tag.size() > 0) begin
        id            = request_page[0];
        ldpc_wr_valid = 1'b1;
        ldpc_wr_tag   = request_tag[0];
        ldpc_wr_data  = data_word(pages[id].die, pages[id].row, request_tag[0] & 15, pages[id].version, fill_index % CODEC_WORDS);
      end
      return;
    end

    // Old words go on after the flush until the block offers a new request.
    // They stop one cycle before it can be taken, because ldpc_wr_ready is
    // high and every offered word goes at the next edge.
    if (replay_tag >= 0) begin
      if (ldpc_wr_req_valid || request_tag.size() > 0) begin
        replay_tag = -1;
      end else begin
        id            = replay_page;
        offer_replay  = 1;
        ldpc_wr_valid = 1'b1;
        ldpc_wr_tag   = replay_tag;
        ldpc_wr_data  = data_word(pages[id].die, pages[id].row, replay_tag & 15, pages[id].version, replay_index % CODEC_WORDS);
        return;
      end
    end
    if (chance(stall_percent)) return;

    // sector held back by the test
    if (request_tag.size() > 0 && request_tag[0] == wr_hold_tag && fill_index >= 40) return;

    // stray words: another tag, or one past the 128th of the last sector
    if (stray_percent > 0 && chance(stray_percent)) begin
      offer_stray   = 1;
      ldpc_wr_valid = 1'b1;
      ldpc_wr_tag   = (extra_tag >= 0 && chance(50)) ? extra_tag : stray_tag();
      ldpc_wr_data  = {random32(), random32()};
      return;
    end
    if (request_tag.size() == 0 || request_start[0] > core_cycle) return;
    id            = request_page[0];
    tag           = request_tag[0];
    ldpc_wr_valid = 1'b1;
    ldpc_wr_tag   = tag;
    ldpc_wr_data  = data_word(pages[id].die, pages[id].row, tag & 15, pages[id].version, fill_index);
  endfunction

  // ==========================================================================
  // Read data
  // ==========================================================================
  function automatic void start_sector(int tag);
    int slot;
    int index;
    int vector;
    int id;
    int flip;
    sector_check  = 0;
    sector_page   = -1;
    sector_tag    = tag;
    sector_words  = 0;
    slot          = tag[13:10];
    index         = tag[9:4];
    sector_number = tag[3:0];
    vector        = slot_vector[slot];
    if (vector < 0 || vectors[vector].opcode != OP_READ || index >= vectors[vector].count || vectors[vector].state != V_ACCEPTED) begin
      fail($sformatf("read sector %04h names no outstanding read page", tag));
      return;
    end
    id          = vectors[vector].first + index;
    sector_page = id;
    if (sector_number >= pages[id].sectors || pages[id].codec_sectors[sector_number]) begin
      fail($sformatf("read sector %04h delivered twice or past the page", tag));
      return;
    end
    if (!pages[id].bus_sectors[sector_number]) begin
      fail($sformatf("read sector %04h reaches the codec before its data phase ended", tag));
      return;
    end
    source_image(read_source[id * 16 + sector_number], pages[id].die, pages[id].row, sector_number, sector_bus);
    if (read_flip.exists(id * 16 + sector_number)) begin
      flip = read_flip[id * 16 + sector_number];
      sector_bus[flip / 16][flip % 16] = ~sector_bus[flip / 16][flip % 16];
    end
    sector_crc   = decode_sector(pages[id].row, sector_number, sector_bus, sector_data);
    sector_check = 1;
  endfunction

  function automatic void take_read();
    int id;
    if (sector_words == 0) start_sector(read_tag);
    else if (read_tag != sector_tag) fail($sformatf("read sector %04h interleaved with %04h", read_tag, sector_tag));
    id = sector_page;
    if (sector_words == 0) begin
      if (waiting_results >= 16) fail($sformatf("read sector %04h offered with %0d sectors waiting for decode results", read_tag, waiting_results));
      waiting_results++;
    end
    if (sector_check) begin
      if (read_data != sector_data[sector_words])
        fail($sformatf("read sector %04h word %0d: %016h, expected %016h (die %0d row %05h)",
                       read_tag, sector_words, read_data, sector_data[sector_words], pages[id].die, pages[id].row));
      if (read_crc != sector_crc)
        fail($sformatf("read sector %04h word %0d: CRC error flag %0d, expected %0d", read_tag, sector_words, read_crc, sector_crc));
    end
    if (read_last != (sector_words == CODEC_WORDS - 1))
      fail($sformatf("read sector %04h: last flag %0d on word %0d", read_tag, read_last, sector_words));
    sector_words++;
    if (read_last || sector_words == CODEC_WORDS) begin
      if (sector_check) begin
        pages[id].codec_sectors = pages[id].codec_sectors | (1 << sector_number);
        if (sector_crc) pages[id].crc = 1;
      end
      result_tag.push_back(read_tag);
      result_page.push_back(sector_check ? id : -1);
      result_fail.push_back(sector_check && plan_decode_fail.exists(sector_key(pages[id].die, pages[id].row, sector_number)));
      result_due.push_back(core_cycle + 1 + random_below(result_delay_max));
      sector_words = 0;
    end
  endfunction

  // R2: keep the last sector of one vector waiting in the design
  function automatic bit hold_read();
    int vector;
    int id;
    real now;
    now = $realtime;
    if (hold_until > now) return 1;
    if (rd_hold_vector < 0 || hold_done || !ldpc_rd_valid) return 0;
    vector = slot_vector[ldpc_rd_tag[13:10]];
    if (vector != rd_hold_vector) return 0;
    id = vectors[vector].first + vectors[vector].count - 1;
    if (ldpc_rd_tag[9:4] != vectors[vector].count - 1 || ldpc_rd_tag[3:0] != pages[id].sectors - 1) return 0;
    hold_until = now + rd_hold_ns;
    hold_done  = 1;
    note($sformatf("holding ldpc_rd_ready low for the last sector of vector %0d", vector));
    return 1;
  endfunction

  // ==========================================================================
  // Decode results
  // ==========================================================================
  function automatic void drive_results();
    int id;
    if (result_taken) begin
      if (waiting_results > 0) waiting_results--;
      id = result_page.pop_front();
      void'(result_tag.pop_front());
      void'(result_due.pop_front());
      if (id >= 0) begin
        pages[id].results++;
        if (result_fail.pop_front()) pages[id].decode_fail = 1;
        vectors[pages[id].vector].last_result_cycle = core_cycle;
      end else begin
        void'(result_fail.pop_front());
      end
      ldpc_res_valid = 1'b0;
    end
    if (ldpc_res_valid || hold_results) return;
    if (result_tag.size() == 0 || result_due[0] > core_cycle) return;
    if (!flushing && chance(stall_percent)) return;
    ldpc_res_valid = 1'b1;
    ldpc_res_tag   = result_tag[0];
    ldpc_res_fail  = result_fail[0];
  endfunction

  // A result with no sector waiting must be taken and ignored
  function automatic void stray_result();
    result_tag.push_back(stray_tag());
    result_page.push_back(-1);
    result_fail.push_back(1'b1);
    result_due.push_back(core_cycle);
  endfunction

  // ==========================================================================
  // Codec flush
  // ==========================================================================
  // On a flush the model first sends a few stale words and results, as a
  // codec still busy with the old work would, and drops the rest before the
  // acknowledge.
  int flush_wait = 0;

  function automatic void drive_flush();
    if (ldpc_flush_ack) begin
      if (ldpc_flush_req) return;
      flush_wait++;
      if (flush_wait > flush_drop_delay) begin
        ldpc_flush_ack = 1'b0;
        flush_wait     = 0;
      end
      return;
    end
    if (!ldpc_flush_req) return;
    if (!flushing) begin
      flushing    = 1;
      flush_wait  = 0;
      stale_words = random_below(4);
      if (replay_stale && request_tag.size() > 0) begin
        stale_words = CODEC_WORDS - fill_index;
        replay_tag  = request_tag[0];
        replay_page = request_page[0];
      end
      return;
    end

    // offers may be withdrawn during a flush
    if (!replay_stale && chance(30)) begin
      ldpc_wr_valid  = 1'b0;
      ldpc_res_valid = 1'b0;
      stale_words    = 0;
    end
    if (ldpc_wr_valid || ldpc_res_valid) return;
    if (stale_words > 0 && request_tag.size() > 0) return;
    flush_wait++;
    if (flush_wait <= flush_ack_delay) return;
    flush_wait = 0;
    if (replay_tag >= 0) replay_index = fill_index;
    request_tag.delete();
    request_page.delete();
    request_start.delete();
    result_tag.delete();
    result_fail.delete();
    result_page.delete();
    result_due.delete();
    fill_index      = 0;
    sector_words    = 0;
    stale_words     = 0;
    open_words      = CODEC_WORDS;
    waiting_results = 0;
    extra_tag       = -1;
    read_mid_sector = 0;
    flushing        = 0;
    ldpc_flush_ack  = 1'b1;
  endfunction

  // ==========================================================================
  // Rising edge: take handshakes and drive
  // ==========================================================================
  always @(posedge clk_core) begin
    #(DRIVE_NS);
    if (request_taken) take_request(taken_tag);
    if (read_taken) take_read();
    read_mid_sector = sector_words > 0;
    drive_flush();
    drive_program();
    drive_results();
    ldpc_wr_req_ready = checks_on && !hold_codec && !flushing && !ldpc_flush_req && !chance(stall_percent);
    ldpc_rd_ready     = checks_on && !hold_codec && !hold_read() && !chance(stall_percent);
  end

endmodule
