// ============================================================================
// nfc_tb_nand.sv : PHY and NAND dies on one channel
// ============================================================================
`timescale 1ns/1ps

module nfc_tb_nand
  import nfc_tb_pkg::*;
(
  input  logic                clk_phy_fast,
  input  logic                clk_phy_slow,
  input  logic                rst_chan_n,
  input  logic [15:0]         phy_dq_out,
  input  logic                phy_dq_oe,
  input  logic                phy_cle,
  input  logic                phy_ale,
  input  logic                phy_we,
  input  logic                phy_re,
  input  logic [NUM_DIES-1:0] phy_ce_n,
  input  logic                phy_wp_n,
  input  logic                phy_rate,
  output logic [15:0]         phy_dq_in,
  output logic                phy_dq_in_valid,
  output logic [NUM_DIES-1:0] phy_rb_n
);

  // ==========================================================================
  // Die state
  // ==========================================================================
  localparam int M_IDLE       = 0;
  localparam int M_ADDRESS    = 1;
  localparam int M_CONFIRM    = 2;
  localparam int M_PROGRAM    = 3;
  localparam int M_COLUMN     = 4;
  localparam int M_DATA_IN    = NAND_DATA_IN;
  localparam int M_READ_READY = 6;
  localparam int M_DATA_OUT   = NAND_DATA_OUT;
  localparam int M_STATUS     = 8;
  localparam int M_LOADED     = 9;

  int          mode          [NUM_DIES]     = '{default: M_IDLE};
  int          opener        [NUM_DIES]     = '{default: -1};
  int          after_column  [NUM_DIES]     = '{default: M_IDLE};
  int          address_count [NUM_DIES]     = '{default: 0};
  int          address_need  [NUM_DIES]     = '{default: 0};
  logic [7:0]  address_byte  [NUM_DIES][5]  = '{default: '{default: 8'h00}};
  int          column        [NUM_DIES]     = '{default: 0};
  int          op_page       [NUM_DIES]     = '{default: -1};
  int          op_kind       [NUM_DIES]     = '{default: -1};
  int          sector        [NUM_DIES]     = '{default: 0};
  int          word_index    [NUM_DIES]     = '{default: 0};
  int          pending_image [NUM_DIES][16] = '{default: '{default: -1}};
  longint      last_command  [NUM_DIES]     = '{default: 0};
  int          status_reads  [NUM_DIES]     = '{default: 0};
  bit          status_fail   [NUM_DIES]     = '{default: 1'b0};
  bit          enabled       [NUM_DIES]     = '{default: 1'b0};

  sector_t     in_expected   [NUM_DIES];
  sector_t     out_image     [NUM_DIES];

  bit          silent        [NUM_DIES]     = '{default: 1'b0};
  real         confirm_ns    [NUM_DIES]     = '{default: 0.0};
  bit          busy          [NUM_DIES]     = '{default: 1'b0};
  bit          busy_stuck    [NUM_DIES]     = '{default: 1'b0};
  int          busy_request  [NUM_DIES]     = '{default: 0};
  int          busy_served   [NUM_DIES]     = '{default: 0};
  real         busy_length   [NUM_DIES]     = '{default: 0.0};
  real         busy_delay    [NUM_DIES]     = '{default: 0.0};

  longint      return_due    [$];
  logic [15:0] return_word   [$];
  bit          last_rate     = 1'b0;

  // The idle bus filler has its own generator. The count of PHY clock edges
  // before reset follows the start state of phy_rate, and drawing from the
  // shared one there shifted every later stimulus of the run.
  logic [15:0] filler        = 16'hACE1;

  initial begin
    phy_dq_in       = 16'h0000;
    phy_dq_in_valid = 1'b0;
    phy_rb_n        = '1;
  end

  // ==========================================================================
  // Ready/busy per die
  // ==========================================================================
  // The die may keep ready/busy high for up to tWB after a confirm command
  // although its array is already busy, so the pin lags the internal state.
  //
  // The dies wait on one shared event rather than on 32 wait() expressions,
  // which took about 40% off every run in Verilator.
  event busy_change;

  for (genvar d = 0; d < NUM_DIES; d++) begin : g_ready
    always begin
      while (busy_request[d] == busy_served[d]) @(busy_change);
      busy_served[d] = busy_request[d];
      if (silent[d]) begin
        #(busy_length[d]);
      end else begin
        #(busy_delay[d]);
        phy_rb_n[d] = 1'b0;
        while (busy_stuck[d]) @(busy_change);
        #(busy_length[d] - busy_delay[d]);
        phy_rb_n[d] = 1'b1;
      end
      busy[d] = 1'b0;
    end
  end

  // A silent busy period is shorter than tWB and never pulls ready/busy low,
  // so only the guard keeps the next phase off the die.
  function automatic void start_busy(int d, real length, bit stuck);
    busy[d]         = 1'b1;
    busy_stuck[d]   = stuck;
    silent[d]       = !stuck && chance(silent_percent);
    confirm_ns[d]   = $realtime;
    busy_length[d]  = silent[d] ? 20.0 + real'(random_below(60)) : length;
    busy_delay[d]   = twb_model_full ? twb_model_ns : twb_model_ns * real'(random_below(1001)) / 1000.0;
    busy_request[d] = busy_request[d] + 1;
    -> busy_change;
  endfunction

  function automatic void release_stuck(int d);
    busy_stuck[d] = 1'b0;
    -> busy_change;
  endfunction

  // ==========================================================================
  // Utility functions
  // ==========================================================================
  function automatic bit lenient(int d);
    if (now_ps() < lenient_until_ps) return 1;
    if (op_page[d] < 0) return 0;
    return vectors[pages[op_page[d]].vector].reset_hit || vectors[pages[op_page[d]].vector].state == V_LOST;
  endfunction

  function automatic int popcount16(int value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  function automatic bit op_finished(int d);
    int id;
    id = op_page[d];
    if (id < 0) return 1;
    if (pages[id].timeout) return 1;
    if (pages[id].opcode == OP_READ) return popcount16(pages[id].bus_sectors) == pages[id].sectors;
    return pages[id].progress == P_FINISHED;
  endfunction

  function automatic void check_wait(int d, string what);
    longint gap;
    gap = chan_cycle - last_command[d] - 1;
    if (gap < bus_wait_minimum() && !lenient(d))
      fail($sformatf("die %0d: %s after %0d idle cycles, BUS_WAIT is %0d", d, what, gap, bus_wait_minimum()));
  endfunction

  // ==========================================================================
  // Operation tracking
  // ==========================================================================
  function automatic void open_op(int d, int kind);
    if (!op_finished(d) && !lenient(d))
      fail($sformatf("die %0d: new operation before page %0d of vector %0d finished",
                     d, pages[op_page[d]].index, pages[op_page[d]].vector));
    op_page[d] = -1;
    op_kind[d] = kind;
  endfunction

  function automatic void match_op(int d, int row);
    int id;
    while (die_queue[d].size() > 0) begin
      id = die_queue[d][0];
      if (pages[id].opcode == op_kind[d] && pages[id].row == row) begin
        void'(die_queue[d].pop_front());
        op_page[d]        = id;
        pages[id].progress = P_STARTED;
        return;
      end
      if (vectors[pages[id].vector].reset_hit || vectors[pages[id].vector].state == V_LOST) begin
        void'(die_queue[d].pop_front());
        continue;
      end
      fail($sformatf("die %0d: operation %0d on row %05h, expected %0d on row %05h (vector %0d page %0d)",
                     d, op_kind[d], row, pages[id].opcode, pages[id].row, pages[id].vector, pages[id].index));
      void'(die_queue[d].pop_front());
      return;
    end
    fail($sformatf("die %0d: operation %0d on row %05h that no queued page asks for", d, op_kind[d], row));
  endfunction

  function automatic int latched_row(int d);
    if (address_need[d] == 5) return {address_byte[d][4][1:0], address_byte[d][3], address_byte[d][2]};
    return {address_byte[d][2][1:0], address_byte[d][1], address_byte[d][0]};
  endfunction

  // ==========================================================================
  // Command cycles
  // ==========================================================================
  function automatic void command(int d, logic [15:0] word);
    int id;
    id = op_page[d];
    if (word[15:8] != 8'h00) fail($sformatf("die %0d: command word %04h has a non-zero high byte", d, word));
    if (busy[d]) fail($sformatf("die %0d: command %02h while the die is busy", d, word[7:0]));
    if (silent[d] && $realtime - confirm_ns[d] < real'(core_settings.t_wb) * core_period_ns)
      fail($sformatf("die %0d: command %02h %0.1f ns after a confirm, inside the T_WB guard", d, word[7:0], $realtime - confirm_ns[d]));
    silent[d] = 0;
    last_command[d] = chan_cycle;
    case (word[7:0])
      8'h00, 8'h80, 8'h60: begin
        open_op(d, (word[7:0] == 8'h00) ? OP_READ : (word[7:0] == 8'h80) ? OP_PROGRAM : OP_ERASE);
        opener[d]        = word[7:0];
        mode[d]          = M_ADDRESS;
        address_count[d] = 0;
        address_need[d]  = (word[7:0] == 8'h60) ? 3 : 5;
        for (int s = 0; s < 16; s++) pending_image[d][s] = -1;
      end
      8'h30: begin
        if (mode[d] != M_CONFIRM || opener[d] != 8'h00) fail($sformatf("die %0d: 30h out of sequence", d));
        else confirm_read(d);
      end
      8'hD0: begin
        if (mode[d] != M_CONFIRM || opener[d] != 8'h60) fail($sformatf("die %0d: D0h out of sequence", d));
        else confirm_erase(d);
      end
      8'h10: begin
        if (mode[d] != M_PROGRAM) fail($sformatf("die %0d: 10h out of sequence", d));
        else confirm_program(d);
      end
      8'h85: begin
        if (mode[d] != M_PROGRAM) fail($sformatf("die %0d: 85h without an open program", d));
        mode[d]          = M_COLUMN;
        after_column[d]  = M_DATA_IN;
        address_count[d] = 0;
      end
      8'h05: begin
        if (mode[d] == M_ADDRESS || id < 0 || pages[id].opcode != OP_READ || pages[id].progress < P_CONFIRMED)
          fail($sformatf("die %0d: 05h without a loaded page", d));
        mode[d]          = M_COLUMN;
        after_column[d]  = M_READ_READY;
        address_count[d] = 0;
      end
      8'hE0: begin
        if (mode[d] != M_READ_READY) fail($sformatf("die %0d: E0h out of sequence", d));
        else start_data_out(d);
      end
      8'h70: begin
        if (mode[d] == M_DATA_IN || mode[d] == M_PROGRAM) fail($sformatf("die %0d: 70h inside a program", d));
        mode[d]         = M_STATUS;
        status_reads[d] = 0;
      end
      default: fail($sformatf("die %0d: unknown command %02h", d, word[7:0]));
    endcase
  endfunction

  function automatic void address(int d, logic [15:0] word);
    last_command[d] = chan_cycle;
    if (word[15:8] != 8'h00) fail($sformatf("die %0d: address word %04h has a non-zero high byte", d, word));
    if (mode[d] == M_ADDRESS) begin
      address_byte[d][address_count[d]] = word[7:0];
      address_count[d]++;
      if (address_count[d] == address_need[d]) begin
        if (address_need[d] == 5 && address_byte[d][4][7:2] != 6'h00)
          fail($sformatf("die %0d: fifth address cycle %02h has bits above the row", d, address_byte[d][4]));
        if (address_need[d] == 5 && {address_byte[d][1], address_byte[d][0]} != 16'h0000)
          fail($sformatf("die %0d: column %04h in a command phase", d, {address_byte[d][1], address_byte[d][0]}));
        match_op(d, latched_row(d));
        mode[d] = (opener[d] == 8'h80) ? M_PROGRAM : M_CONFIRM;
      end
    end else if (mode[d] == M_COLUMN) begin
      address_byte[d][address_count[d]] = word[7:0];
      address_count[d]++;
      if (address_count[d] == 2) begin
        column[d] = {address_byte[d][1], address_byte[d][0]};
        if (after_column[d] == M_DATA_IN) start_data_in(d);
        else mode[d] = M_READ_READY;
      end
    end else begin
      fail($sformatf("die %0d: address cycle %02h out of sequence", d, word[7:0]));
    end
  endfunction

  // ==========================================================================
  // Confirms
  // ==========================================================================
  function automatic void confirm_read(int d);
    int id;
    int key;
    id  = op_page[d];
    key = row_key(d, latched_row(d));
    mode[d] = M_LOADED;
    if (id < 0) return;
    pages[id].progress      = P_CONFIRMED;
    pages[id].confirm_cycle = core_cycle;
    pages[id].version       = row_state.exists(key) ? row_state[key] : 0;
    for (int s = 0; s < pages[id].sectors; s++) read_source[id * 16 + s] = sector_source(d, pages[id].row, s);
    start_busy(d, tr_ns, pages[id].timeout);
  endfunction

  function automatic void confirm_program(int d);
    int id;
    int mask;
    id      = op_page[d];
    mode[d] = M_IDLE;
    if (id < 0) return;
    mask = (1 << pages[id].sectors) - 1;
    if (pages[id].bus_sectors != mask && !lenient(d))
      fail($sformatf("die %0d: 10h with sectors %04h of %04h written", d, pages[id].bus_sectors, mask));
    pages[id].progress      = P_CONFIRMED;
    pages[id].confirm_cycle = core_cycle;
    status_fail[d]          = pages[id].nand_fail || !phy_wp_n;
    if (!phy_wp_n && !pages[id].nand_fail) fail($sformatf("die %0d: program confirm with phy_wp_n low", d));
    if (!status_fail[d]) begin
      row_state[row_key(d, pages[id].row)] = pages[id].version;
      for (int s = 0; s < 16; s++) begin
        if (pending_image[d][s] >= 0) sector_image[sector_key(d, pages[id].row, s)] = pending_image[d][s];
        else sector_image.delete(sector_key(d, pages[id].row, s));
      end
    end
    start_busy(d, tprog_ns, pages[id].timeout);
  endfunction

  function automatic void confirm_erase(int d);
    int id;
    int block;
    id      = op_page[d];
    mode[d] = M_IDLE;
    if (id < 0) return;
    pages[id].progress      = P_CONFIRMED;
    pages[id].confirm_cycle = core_cycle;
    status_fail[d]          = pages[id].nand_fail || !phy_wp_n;
    block                   = pages[id].row & ~63;
    if (!phy_wp_n && !pages[id].nand_fail) fail($sformatf("die %0d: erase confirm with phy_wp_n low", d));
    if (!status_fail[d]) for (int r = 0; r < 64; r++) row_state[row_key(d, block + r)] = -1;
    start_busy(d, tbers_ns, pages[id].timeout);
  endfunction

  // ==========================================================================
  // Data phases
  // ==========================================================================
  function automatic bit column_sector(int d, string what);
    int id;
    id = op_page[d];
    sector[d] = column[d] / SECTOR_BYTES;
    if (id < 0) return 0;
    if (column[d] % SECTOR_BYTES != 0 || sector[d] >= pages[id].sectors) begin
      fail($sformatf("die %0d: %s at column %0d, page has %0d sectors", d, what, column[d], pages[id].sectors));
      return 0;
    end
    return 1;
  endfunction

  function automatic void start_data_in(int d);
    int id;
    id          = op_page[d];
    mode[d]     = M_DATA_IN;
    word_index[d] = 0;
    if (!column_sector(d, "data in")) return;
    if (pages[id].bus_sectors[sector[d]]) fail($sformatf("die %0d: sector %0d written twice", d, sector[d]));
    if (sector[d] != popcount16(pages[id].bus_sectors) && !lenient(d))
      fail($sformatf("die %0d: data in of sector %0d, expected sector %0d", d, sector[d], popcount16(pages[id].bus_sectors)));
    encode_sector(d, pages[id].row, sector[d], pages[id].version, in_expected[d]);
    pending_image[d][sector[d]] = nand_pool.size();
  endfunction

  function automatic void data_in(int d, logic [15:0] word);
    int id;
    id = op_page[d];
    if (mode[d] != M_DATA_IN) begin
      if (!lenient(d)) fail($sformatf("die %0d: data word %04h outside a data-in phase", d, word));
      return;
    end
    if (word_index[d] == 0) check_wait(d, "first data-in word");
    if (word_index[d] >= BUS_WORDS) begin
      fail($sformatf("die %0d: data-in word %0d past the sector", d, word_index[d]));
      return;
    end
    if (id >= 0 && word != in_expected[d][word_index[d]] && !lenient(d)) begin
      fail($sformatf("die %0d row %05h sector %0d word %0d: bus carries %04h, expected %04h (%s)",
                     d, pages[id].row, sector[d], word_index[d], word, in_expected[d][word_index[d]],
                     (word_index[d] < 512) ? "scrambled data" : "CRC-32"));
    end
    nand_pool.push_back(word);
    word_index[d]++;
    if (word_index[d] == BUS_WORDS && id >= 0) begin
      pages[id].bus_sectors = pages[id].bus_sectors | (1 << sector[d]);
      mode[d] = M_PROGRAM;
    end
  endfunction

  function automatic void start_data_out(int d);
    int id;
    int key;
    int flip;
    id            = op_page[d];
    mode[d]       = M_DATA_OUT;
    word_index[d] = 0;
    if (busy[d]) fail($sformatf("die %0d: data out during the array read (tR)", d));
    if (!column_sector(d, "data out")) begin
      for (int k = 0; k < BUS_WORDS; k++) out_image[d][k] = 16'hDEAD;
      return;
    end
    if (sector[d] != popcount16(pages[id].bus_sectors) && !lenient(d))
      fail($sformatf("die %0d: data out of sector %0d, expected sector %0d", d, sector[d], popcount16(pages[id].bus_sectors)));
    source_image(read_source[id * 16 + sector[d]], d, pages[id].row, sector[d], out_image[d]);
    key = sector_key(d, pages[id].row, sector[d]);
    if (plan_flip.exists(key)) begin
      flip = plan_flip[key];
      out_image[d][flip / 16][flip % 16] = ~out_image[d][flip / 16][flip % 16];
      read_flip[id * 16 + sector[d]] = flip;
    end else begin
      read_flip.delete(id * 16 + sector[d]);
    end
  endfunction

  function automatic void read_cycle(int d);
    int          id;
    logic [15:0] word;
    id   = op_page[d];
    word = 16'h0000;
    if (mode[d] == M_DATA_OUT) begin
      if (word_index[d] == 0) check_wait(d, "first data-out read");
      if (word_index[d] >= BUS_WORDS) begin
        fail($sformatf("die %0d: read strobe past the sector", d));
      end else begin
        word = out_image[d][word_index[d]];
        word_index[d]++;
        if (word_index[d] == BUS_WORDS && id >= 0) begin
          pages[id].bus_sectors = pages[id].bus_sectors | (1 << sector[d]);
          if (popcount16(pages[id].bus_sectors) == pages[id].sectors) pages[id].progress = P_FINISHED;
          mode[d] = M_LOADED;
        end
      end
    end else if (mode[d] == M_STATUS) begin
      if (status_reads[d] == 0) check_wait(d, "status read");
      status_reads[d]++;
      if (busy[d]) fail($sformatf("die %0d: status read while the array is busy", d));
      word = {8'h00, busy[d] ? 8'h80 : (8'hE0 | {7'h00, status_fail[d]})};
      if (!busy[d] && id >= 0 && pages[id].progress == P_CONFIRMED && pages[id].opcode != OP_READ)
        pages[id].progress = P_FINISHED;
    end else begin
      if (!lenient(d)) fail($sformatf("die %0d: read strobe outside a data-out or status phase", d));
    end

    // The PHY is held in reset with the channel, so strobes in the cycles
    // before the outputs close return nothing.
    if (!rst_chan_n) return;
    return_due.push_back(chan_cycle + phy_latency);
    return_word.push_back(word);
  endfunction

  function automatic void phase_end(int d);
    if (lenient(d)) return;
    if (return_due.size() > 0)
      fail($sformatf("die %0d: chip enable rose with %0d read words still to return", d, return_due.size()));
    if (mode[d] == M_DATA_IN) fail($sformatf("die %0d: data-in phase ended after %0d words", d, word_index[d]));
    if (mode[d] == M_DATA_OUT) fail($sformatf("die %0d: data-out phase ended after %0d reads", d, word_index[d]));
    if (mode[d] == M_STATUS && status_reads[d] != 1) fail($sformatf("die %0d: status phase with %0d reads", d, status_reads[d]));
    if (mode[d] == M_ADDRESS || mode[d] == M_COLUMN) fail($sformatf("die %0d: phase ended inside its address cycles", d));
    if (mode[d] == M_STATUS) mode[d] = M_IDLE;
  endfunction

  // The PHY is reset with the channel and drops the words still due
  always @(negedge rst_chan_n) begin
    return_due.delete();
    return_word.delete();
  end

  // ==========================================================================
  // Channel cycle
  // ==========================================================================
  function automatic void bus_cycle();
    int low;
    int die;
    chan_cycle++;

    // read return path
    if (return_due.size() > 0 && return_due[0] <= chan_cycle) begin
      phy_dq_in       = return_word.pop_front();
      phy_dq_in_valid = 1'b1;
      void'(return_due.pop_front());
    end else begin
      filler          = {filler[14:0], filler[15] ^ filler[13] ^ filler[12] ^ filler[10]};
      phy_dq_in       = filler;
      phy_dq_in_valid = 1'b0;
    end
    if (phy_rate != last_rate && return_due.size() > 0) fail("channel rate changed with read words still returning");
    last_rate = phy_rate;
    if (!checks_on || channel_quiet) return;

    // phase ends
    for (int d = 0; d < NUM_DIES; d++) begin
      if (enabled[d] && phy_ce_n[d]) phase_end(d);
      enabled[d] = !phy_ce_n[d];
    end

    // strobes of the one selected die
    low = 0;
    die = -1;
    for (int d = 0; d < NUM_DIES; d++) if (!phy_ce_n[d]) begin low++; die = d; end
    if (low != 1) return;
    if (phy_we && phy_cle) command(die, phy_dq_out);
    else if (phy_we && phy_ale) address(die, phy_dq_out);
    else if (phy_we) data_in(die, phy_dq_out);
    else if (phy_re) read_cycle(die);
  endfunction

  always @(negedge clk_phy_fast) if (phy_rate === 1'b0) bus_cycle();
  always @(negedge clk_phy_slow) if (phy_rate === 1'b1) bus_cycle();

endmodule
