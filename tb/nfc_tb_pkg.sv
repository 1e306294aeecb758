// ============================================================================
// nfc_tb_pkg.sv : shared testbench state, data patterns and checks
// ============================================================================
`timescale 1ns/1ps

package nfc_tb_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int NUM_DIES     = 16;
  localparam int SLOTS        = 16;
  localparam int CODEC_WORDS  = 128;
  localparam int BUS_WORDS    = 514;
  localparam int SECTOR_BYTES = 1028;

  localparam int OP_READ      = 0;
  localparam int OP_PROGRAM   = 1;
  localparam int OP_ERASE     = 2;
  localparam int OP_INVALID   = 3;

  localparam int REG_ID            = 8'h00;
  localparam int REG_CONTROL       = 8'h04;
  localparam int REG_DIE_RATE      = 8'h08;
  localparam int REG_T_WB          = 8'h0C;
  localparam int REG_BUSY_TIMEOUT  = 8'h10;
  localparam int REG_BUS_WAIT      = 8'h14;
  localparam int REG_STATUS_SELECT = 8'h18;
  localparam int REG_STATUS_BYTE   = 8'h1C;
  localparam int REG_SLOT_RELEASE  = 8'h20;
  localparam int REG_SLOT_HELD     = 8'h24;
  localparam int REG_DIE_COUNT_A   = 8'h80;
  localparam int REG_DIE_COUNT_B   = 8'hC0;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    errors    = 0;
  string test_name = "";

  function automatic void fail(string text);
    real now;
    now = $realtime;
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", now, text);
    if (errors == 25) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    real now;
    now = $realtime;
    $display("[%0.3f ns] %s", now, text);
  endfunction

  // An outer bench that probes the design on RTL registers its end-of-run
  // reports here, and the bench waits for them before its verdict.
  int   closing_reports  = 0;
  int   closing_reported = 0;
  event run_closing;
  event report_closed;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that a run repeats exactly from its seed whatever the
  // simulator does with $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic void random_seed(int unsigned seed);
    random_state = (seed == 0) ? 32'h2545_F491 : seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Run knobs, set by the test program
  // ==========================================================================
  // stimulus
  int     stall_percent     = 0;       // idle share of every bench-driven stream
  int     late_fill_percent = 0;       // program fills that start after a long pause
  int     stray_percent     = 0;       // chance of a stray codec word in a word slot
  int     result_delay_max  = 40;      // decode result latency, core cycles
  int     phy_latency       = 3;       // read word latency, channel cycles
  int     silent_percent    = 0;       // busy periods too short to pull ready/busy low
  int     rd_hold_vector    = -1;      // ldpc_rd_ready held low at this vector's last sector
  real    rd_hold_ns        = 0.0;
  bit     hold_cpl          = 0;       // cpl_ready low
  bit     hold_codec        = 0;       // ldpc_wr_req_ready and ldpc_rd_ready low
  bit     hold_results      = 0;       // no new decode result offered
  int     wr_hold_tag       = -1;      // program words of this sector stop after the 40th
  bit     replay_stale      = 0;       // codec keeps sending the open sector's old words after a core reset
  int     flush_ack_delay   = 0;       // core cycles before ldpc_flush_ack rises
  int     flush_drop_delay  = 0;       // core cycles before ldpc_flush_ack falls
  bit     reset_anywhere    = 0;       // resets asserted and released anywhere between edges

  // die timing
  real    tr_ns             = 1000.0;
  real    tprog_ns          = 1600.0;
  real    tbers_ns          = 2000.0;
  real    twb_model_ns      = 100.0;   // longest ready/busy delay after a confirm
  bit     twb_model_full    = 0;       // always take the longest delay

  // checks
  bit     checks_on         = 0;       // port checks start once power-on reset is over
  bit     channel_quiet     = 0;       // channel outputs undefined while the clock mux is reset
  bit     core_open         = 0;       // core ports may transfer
  bit     reg_open          = 0;       // register port may acknowledge
  bit     flush_done        = 0;       // codec flush complete since the last core reset
  bit     host_restart      = 0;       // a core reset ended: drop the vector being sent
  bit     measure_fill      = 0;
  bit     check_latency     = 0;
  bit     strict_intake     = 0;       // earlier vectors all dispatched: no intake stall
  int     latency_seen      = -1;
  real    core_period_ns    = 1.176;
  longint lenient_until_ps  = 0;       // phases cut by a reset are not judged before this
  int     chan_reset_grace  = 0;       // channel cycles the clock may be stopped when a channel reset falls
  bit     core_reset_low    = 0;       // rst_core_n held low by the test
  bit     header_taken      = 1;       // a header was taken after the last core reset
  real    core_fall_ns      = 0.0;     // first core reset fall since a header was taken

  // The 5 cycles of the completion unit plus 3 in the codec port: result
  // register, in-order queue pop and page status hand-off.
  localparam int LATENCY_LIMIT = 8;

  // ==========================================================================
  // Clock edge record, in picoseconds
  // ==========================================================================
  longint fast_rise_ps = -1;
  longint slow_rise_ps = -1;
  longint core_rise_ps = -1;
  longint reg_rise_ps  = -1;
  longint scan_rise_ps = -1;
  longint core_cycle   = 0;
  longint chan_cycle   = 0;
  longint fill_words   = 0;
  longint fill_span    = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ==========================================================================
  // Data patterns
  // ==========================================================================
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic logic [63:0] data_word(int die, int row, int sector, int version, int index);
    return mix64({die[3:0], row[17:0], sector[3:0], version[15:0], index[6:0], 15'h2B1D});
  endfunction

  function automatic logic [15:0] scrambler_seed(int row, int sector);
    logic [15:0] seed;
    seed = row[15:0] ^ {sector[3:0], 12'h5A5};
    return (seed == 16'h0000) ? 16'h0001 : seed;
  endfunction

  function automatic logic [15:0] scrambler_next(logic [15:0] state);
    logic feedback;
    for (int i = 0; i < 16; i++) begin
      feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
      state    = {state[14:0], feedback};
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [15:0] word);
    return crc_byte(crc_byte(crc, word[7:0]), word[15:8]);
  endfunction

  typedef logic [15:0] sector_t [0:BUS_WORDS-1];
  typedef logic [63:0] codec_sector_t [0:CODEC_WORDS-1];

  // Bus image of one sector: scrambled data words, then the CRC low half first
  function automatic void encode_sector(int die, int row, int sector, int version, output sector_t words);
    logic [15:0] lfsr;
    logic [31:0] crc;
    logic [63:0] data;
    lfsr = scrambler_seed(row, sector);
    crc  = 32'hFFFF_FFFF;
    for (int j = 0; j < CODEC_WORDS; j++) begin
      data = data_word(die, row, sector, version, j);
      for (int i = 0; i < 4; i++) begin
        words[4*j+i] = data[16*i +: 16] ^ lfsr;
        crc          = crc_word(crc, words[4*j+i]);
        lfsr         = scrambler_next(lfsr);
      end
    end
    crc        = ~crc;
    words[512] = crc[15:0];
    words[513] = crc[31:16];
  endfunction

  // Codec view of a bus image: descrambled data and the CRC verdict
  function automatic bit decode_sector(int row, int sector, const ref sector_t words, output codec_sector_t data);
    logic [15:0] lfsr;
    logic [31:0] crc;
    lfsr = scrambler_seed(row, sector);
    crc  = 32'hFFFF_FFFF;
    for (int j = 0; j < CODEC_WORDS; j++) begin
      for (int i = 0; i < 4; i++) begin
        data[j][16*i +: 16] = words[4*j+i] ^ lfsr;
        crc                 = crc_word(crc, words[4*j+i]);
        lfsr                = scrambler_next(lfsr);
      end
    end
    crc = ~crc;
    return crc != {words[513], words[512]};
  endfunction

  // ==========================================================================
  // NAND array contents
  // ==========================================================================
  // A programmed sector's bus image is appended to the pool and never moved,
  // so a read keeps the image it loaded even if the row is programmed again
  // before the codec has taken the data.
  localparam int SOURCE_ERASED  = -2;
  localparam int SOURCE_FACTORY = -1;

  logic [15:0] nand_pool[$];
  int          row_state[int];      // {die,row}: -1 erased, else program version
  int          sector_image[int];   // {die,row,sector}: pool offset

  function automatic int row_key(int die, int row);
    return (die << 18) | (row & 32'h3FFFF);
  endfunction

  function automatic int sector_key(int die, int row, int sector);
    return (die << 22) | ((row & 32'h3FFFF) << 4) | (sector & 15);
  endfunction

  function automatic int sector_source(int die, int row, int sector);
    int key;
    key = row_key(die, row);
    if (!row_state.exists(key)) return SOURCE_FACTORY;
    if (row_state[key] < 0) return SOURCE_ERASED;
    if (sector_image.exists(sector_key(die, row, sector))) return sector_image[sector_key(die, row, sector)];
    return SOURCE_ERASED;
  endfunction

  function automatic void source_image(int source, int die, int row, int sector, output sector_t words);
    if (source == SOURCE_FACTORY) begin
      encode_sector(die, row, sector, 0, words);
    end else begin
      for (int k = 0; k < BUS_WORDS; k++) words[k] = (source == SOURCE_ERASED) ? 16'hFFFF : nand_pool[source+k];
    end
  endfunction

  // die modes the test program waits for
  localparam int NAND_DATA_IN  = 5;
  localparam int NAND_DATA_OUT = 7;

  // ==========================================================================
  // Error plans
  // ==========================================================================
  bit plan_program_fail [int];  // {die,row}
  bit plan_erase_fail   [int];  // {die,row}
  int plan_flip         [int];  // {die,row,sector}: word * 16 + bit
  bit plan_decode_fail  [int];  // {die,row,sector}
  int stuck_die   = -1;
  int stuck_row   = -1;
  bit stuck_after = 0;          // later pages on the stuck die wait to start and time out
  bit stuck_all   = 0;          // every die stops becoming ready

  // ==========================================================================
  // Settings: register block copy and core copy
  // ==========================================================================
  typedef struct {
    int sectors;
    int die_rate;
    int t_wb;
    int busy_timeout;
    int bus_wait;
    bit write_protect;
  } settings_t;

  settings_t reg_settings   = '{4, 0, 96, 24'hFF_FFFF, 128, 1'b0};
  settings_t core_settings  = '{4, 0, 96, 24'hFF_FFFF, 128, 1'b0};
  int        rate_changing  = 0;     // dies whose rate bit is in transit
  int        bus_wait_floor = 128;   // smallest wait allowed while a change lands
  real       window_end_ns  = 0.0;   // phases issued before the copy may still run

  function automatic settings_t reset_settings();
    settings_t value;
    value = '{4, 0, 96, 24'hFF_FFFF, 128, 1'b0};
    return value;
  endfunction

  function automatic bit in_window();
    real now;
    now = $realtime;
    return now < window_end_ns;
  endfunction

  function automatic bit rate_allowed(int die, bit rate);
    if (rate == core_settings.die_rate[die]) return 1;
    return rate_changing[die] && in_window();
  endfunction

  function automatic int bus_wait_minimum();
    if (in_window() && bus_wait_floor < core_settings.bus_wait) return bus_wait_floor;
    return core_settings.bus_wait;
  endfunction

  // ==========================================================================
  // Vectors and pages
  // ==========================================================================
  localparam int V_NEW      = 0;
  localparam int V_SENDING  = 1;
  localparam int V_ACCEPTED = 2;
  localparam int V_DONE     = 3;
  localparam int V_LOST     = 4;

  localparam int P_QUEUED    = 0;
  localparam int P_STARTED   = 1;
  localparam int P_CONFIRMED = 2;
  localparam int P_FINISHED  = 3;

  typedef struct {
    int          opcode;
    int          count;
    int          tag;
    int          slot;
    int          first;
    int          state;
    bit          reset_hit;   // outstanding during a channel reset: aborts possible
    bit          hold;        // keep the slot held until the test releases it
    bit          failed;
    longint      last_result_cycle;
    longint      cpl_cycle;
    logic [63:0] bitmap;   // as completed
    logic [2:0]  flags;    // completion bits 95:93 as completed
  } vector_t;

  typedef struct {
    int     vector;
    int     index;
    int     opcode;
    int     die;
    int     row;
    int     version;         // program: version written; read: version loaded
    int     sectors;
    int     progress;
    int     bus_sectors;     // sectors moved on the bus (bit mask)
    int     codec_sectors;   // read sectors handed to the codec (bit mask)
    int     requested;       // program sectors asked of the codec (bit mask)
    int     results;         // decode results returned
    bit     crc;
    bit     decode_fail;
    bit     nand_fail;
    bit     timeout;
    int     status;          // byte read over the register port, -1 until read
    longint confirm_cycle;   // core cycle of the confirm on the bus
  } page_t;

  vector_t vectors[$];
  page_t   pages[$];
  int      submit_queue[$];
  int      accepted_order[$];
  int      service_queue[$];
  int      slot_vector[SLOTS];
  int      die_queue[NUM_DIES][$];
  int      read_source[int];     // {page,sector}: image loaded at 30h
  int      read_flip[int];       // {page,sector}: flipped bit, word * 16 + bit
  int      next_version = 1;
  int      next_tag     = 16'h0100;

  // slot hand-over between completions, register releases and headers
  bit      header_offered      = 0;
  bit      header_started_full = 0;
  int      releases_in_offer   = 0;
  bit      release_pending     = 0;
  int      release_slot        = -1;

  // statistics expected per die
  int      expected_ops      [NUM_DIES];
  int      expected_failed   [NUM_DIES];
  int      expected_crc      [NUM_DIES];
  int      expected_timeouts [NUM_DIES];

  function automatic void clear_statistics();
    for (int d = 0; d < NUM_DIES; d++) begin
      expected_ops[d]      = 0;
      expected_failed[d]   = 0;
      expected_crc[d]      = 0;
      expected_timeouts[d] = 0;
    end
  endfunction

  function automatic void init_tables();
    for (int s = 0; s < SLOTS; s++) slot_vector[s] = -1;
    for (int d = 0; d < NUM_DIES; d++) die_queue[d].delete();
    clear_statistics();
  endfunction

  function automatic int slots_used();
    int used;
    used = 0;
    for (int s = 0; s < SLOTS; s++) if (slot_vector[s] >= 0) used++;
    return used;
  endfunction

  function automatic int lowest_free_slot();
    for (int s = 0; s < SLOTS; s++) if (slot_vector[s] < 0) return s;
    return -1;
  endfunction

  function automatic bit release_permitted();
    return !header_offered || (header_started_full && releases_in_offer == 0);
  endfunction

  function automatic void note_release();
    if (header_offered) releases_in_offer++;
  endfunction

  // ==========================================================================
  // Building vectors
  // ==========================================================================
  int building = -1;

  function automatic int vector_begin(int opcode);
    vector_t vector;
    vector.opcode            = opcode;
    vector.count             = 0;
    vector.tag               = next_tag & 16'hFFFF;
    vector.slot              = -1;
    vector.first             = pages.size();
    vector.state             = V_NEW;
    vector.reset_hit         = 0;
    vector.hold              = 0;
    vector.failed            = 0;
    vector.last_result_cycle = 0;
    vector.cpl_cycle         = 0;
    vector.bitmap            = 64'h0;
    vector.flags             = 3'h0;
    next_tag = next_tag + 16'h0101;
    vectors.push_back(vector);
    building = vectors.size() - 1;
    return building;
  endfunction

  function automatic void vector_page(int die, int row);
    page_t page;
    int    opcode;
    opcode             = vectors[building].opcode;
    page.vector        = building;
    page.index         = vectors[building].count;
    page.opcode        = opcode;
    page.die           = die;
    page.row           = row & 32'h3FFFF;
    page.version       = (opcode == OP_PROGRAM) ? next_version : 0;
    page.sectors       = core_settings.sectors;
    page.progress      = P_QUEUED;
    page.bus_sectors   = 0;
    page.codec_sectors = 0;
    page.requested     = 0;
    page.results       = 0;
    page.crc           = 0;
    page.decode_fail   = 0;
    page.nand_fail     = (opcode == OP_PROGRAM) ? plan_program_fail.exists(row_key(die, row)) :
                         (opcode == OP_ERASE)   ? plan_erase_fail.exists(row_key(die, row)) : 1'b0;
    page.timeout       = (opcode != OP_INVALID) && (stuck_all || (die == stuck_die && (page.row == stuck_row || stuck_after)));
    page.status        = -1;
    page.confirm_cycle = 0;
    if (opcode == OP_PROGRAM) next_version = (next_version == 16'hFFFF) ? 1 : next_version + 1;
    pages.push_back(page);
    vectors[building].count++;
  endfunction

  function automatic int vector_end();
    submit_queue.push_back(building);
    return building;
  endfunction

  // ==========================================================================
  // Expected page status
  // ==========================================================================
  function automatic int planned_status(int id);
    if (pages[id].opcode == OP_INVALID) return 8'hC1;
    if (pages[id].timeout) return 8'h85;
    if (pages[id].opcode == OP_READ) begin
      return 8'h80 | (pages[id].crc ? 8'h10 : 8'h00) | (pages[id].decode_fail ? 8'h21 : 8'h00);
    end
    return pages[id].nand_fail ? 8'h83 : 8'h80;
  endfunction

  // A page caught by a channel reset completes with its real status once the
  // die has all of it (every sector out, or the confirm taken), and is
  // aborted otherwise.
  function automatic bit page_complete_on_die(int id);
    if (pages[id].opcode == OP_READ) return pages[id].progress == P_FINISHED;
    return pages[id].progress >= P_CONFIRMED;
  endfunction

  function automatic int fail_expected(int id);
    if (!vectors[pages[id].vector].reset_hit || pages[id].opcode == OP_INVALID) return planned_status(id) & 1;
    return page_complete_on_die(id) ? (planned_status(id) & 1) : 1;
  endfunction

  function automatic bit status_allowed(int id, int value);
    if (!vectors[pages[id].vector].reset_hit || pages[id].opcode == OP_INVALID) return value == planned_status(id);
    if (page_complete_on_die(id)) return value == planned_status(id);
    return value == 8'h89 && pages[id].codec_sectors == 0;
  endfunction

endpackage
