// ============================================================================
// nfc_tb.sv : Downham-NFC top-level self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module nfc_tb;
  import nfc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The sources start at odd offsets so that no two of them run in step.
  localparam real FAST_PERIOD = 1.25;
  localparam real SLOW_PERIOD = 3.0;
  localparam real REG_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  real  core_period  = 1.176;
  logic clk_core     = 1'b0;
  logic clk_phy_fast = 1'b0;
  logic clk_phy_slow = 1'b0;
  logic clk_reg      = 1'b0;
  logic clk_scan     = 1'b0;

  // The core and PHY clocks stop low while scan_mode changes, as on a tester,
  // so that every clock mux switches between two low inputs.
  bit   park_clocks  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ns = core_period;
    #(0.313);
    forever begin
      if (park_clocks) wait (!park_clocks);
      core_rise_ps = now_ps();
      clk_core     = 1'b1;
      core_cycle   = core_cycle + 1;
      #(core_period / 2.0);
      clk_core   = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(0.177);
    forever begin
      if (park_clocks) wait (!park_clocks);
      fast_rise_ps = now_ps();
      clk_phy_fast = 1'b1;
      #(FAST_PERIOD / 2.0);
      clk_phy_fast = 1'b0;
      #(FAST_PERIOD / 2.0);
    end
  end

  initial begin
    #(0.411);
    forever begin
      if (park_clocks) wait (!park_clocks);
      slow_rise_ps = now_ps();
      clk_phy_slow = 1'b1;
      #(SLOW_PERIOD / 2.0);
      clk_phy_slow = 1'b0;
      #(SLOW_PERIOD / 2.0);
    end
  end

  initial begin
    #(1.093);
    forever begin
      reg_rise_ps = now_ps();
      clk_reg     = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #(2.719);
    forever begin
      scan_rise_ps = now_ps();
      clk_scan     = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                rst_core_n = 1'b0;
  logic                rst_chan_n = 1'b0;
  logic                rst_reg_n  = 1'b0;
  logic                scan_mode  = 1'b0;
  logic                scan_en    = 1'b0;
  logic [7:0]          scan_in    = 8'h00;
  logic [7:0]          scan_out;

  logic                cmd_valid;
  logic                cmd_ready;
  logic [127:0]        cmd_data;
  logic                cpl_valid;
  logic                cpl_ready;
  logic [95:0]         cpl_data;

  logic                ldpc_wr_req_valid;
  logic                ldpc_wr_req_ready;
  logic [13:0]         ldpc_wr_req_tag;
  logic                ldpc_wr_valid;
  logic                ldpc_wr_ready;
  logic [63:0]         ldpc_wr_data;
  logic [13:0]         ldpc_wr_tag;
  logic                ldpc_rd_valid;
  logic                ldpc_rd_ready;
  logic [63:0]         ldpc_rd_data;
  logic [13:0]         ldpc_rd_tag;
  logic                ldpc_rd_last;
  logic                ldpc_rd_crc_err;
  logic                ldpc_res_valid;
  logic                ldpc_res_ready;
  logic                ldpc_res_fail;
  logic [13:0]         ldpc_res_tag;
  logic                ldpc_flush_req;
  logic                ldpc_flush_ack;

  logic [15:0]         phy_dq_out;
  logic                phy_dq_oe;
  logic                phy_cle;
  logic                phy_ale;
  logic                phy_we;
  logic                phy_re;
  logic [NUM_DIES-1:0] phy_ce_n;
  logic                phy_wp_n;
  logic                phy_rate;
  logic [15:0]         phy_dq_in;
  logic                phy_dq_in_valid;
  logic [NUM_DIES-1:0] phy_rb_n;

  logic                reg_req;
  logic                reg_we;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  downham_nfc dut (
    .clk_core          (clk_core),
    .clk_phy_fast      (clk_phy_fast),
    .clk_phy_slow      (clk_phy_slow),
    .clk_reg           (clk_reg),
    .clk_scan          (clk_scan),
    .rst_core_n        (rst_core_n),
    .rst_chan_n        (rst_chan_n),
    .rst_reg_n         (rst_reg_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .ldpc_wr_req_valid (ldpc_wr_req_valid),
    .ldpc_wr_req_ready (ldpc_wr_req_ready),
    .ldpc_wr_req_tag   (ldpc_wr_req_tag),
    .ldpc_wr_valid     (ldpc_wr_valid),
    .ldpc_wr_ready     (ldpc_wr_ready),
    .ldpc_wr_data      (ldpc_wr_data),
    .ldpc_wr_tag       (ldpc_wr_tag),
    .ldpc_rd_valid     (ldpc_rd_valid),
    .ldpc_rd_ready     (ldpc_rd_ready),
    .ldpc_rd_data      (ldpc_rd_data),
    .ldpc_rd_tag       (ldpc_rd_tag),
    .ldpc_rd_last      (ldpc_rd_last),
    .ldpc_rd_crc_err   (ldpc_rd_crc_err),
    .ldpc_res_valid    (ldpc_res_valid),
    .ldpc_res_ready    (ldpc_res_ready),
    .ldpc_res_fail     (ldpc_res_fail),
    .ldpc_res_tag      (ldpc_res_tag),
    .ldpc_flush_req    (ldpc_flush_req),
    .ldpc_flush_ack    (ldpc_flush_ack),
    .phy_dq_out        (phy_dq_out),
    .phy_dq_oe         (phy_dq_oe),
    .phy_cle           (phy_cle),
    .phy_ale           (phy_ale),
    .phy_we            (phy_we),
    .phy_re            (phy_re),
    .phy_ce_n          (phy_ce_n),
    .phy_wp_n          (phy_wp_n),
    .phy_rate          (phy_rate),
    .phy_dq_in         (phy_dq_in),
    .phy_dq_in_valid   (phy_dq_in_valid),
    .phy_rb_n          (phy_rb_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  nfc_tb_nand u_nand (
    .clk_phy_fast    (clk_phy_fast),
    .clk_phy_slow    (clk_phy_slow),
    .rst_chan_n      (rst_chan_n),
    .phy_dq_out      (phy_dq_out),
    .phy_dq_oe       (phy_dq_oe),
    .phy_cle         (phy_cle),
    .phy_ale         (phy_ale),
    .phy_we          (phy_we),
    .phy_re          (phy_re),
    .phy_ce_n        (phy_ce_n),
    .phy_wp_n        (phy_wp_n),
    .phy_rate        (phy_rate),
    .phy_dq_in       (phy_dq_in),
    .phy_dq_in_valid (phy_dq_in_valid),
    .phy_rb_n        (phy_rb_n)
  );

  nfc_tb_bus_monitor u_monitor (
    .clk_phy_fast (clk_phy_fast),
    .clk_phy_slow (clk_phy_slow),
    .rst_chan_n   (rst_chan_n),
    .rst_core_n   (rst_core_n),
    .phy_dq_out   (phy_dq_out),
    .phy_dq_oe    (phy_dq_oe),
    .phy_cle      (phy_cle),
    .phy_ale      (phy_ale),
    .phy_we       (phy_we),
    .phy_re       (phy_re),
    .phy_ce_n     (phy_ce_n),
    .phy_wp_n     (phy_wp_n),
    .phy_rate     (phy_rate)
  );

  nfc_tb_codec u_codec (
    .clk_core          (clk_core),
    .ldpc_wr_req_valid (ldpc_wr_req_valid),
    .ldpc_wr_req_ready (ldpc_wr_req_ready),
    .ldpc_wr_req_tag   (ldpc_wr_req_tag),
    .ldpc_wr_valid     (ldpc_wr_valid),
    .ldpc_wr_ready     (ldpc_wr_ready),
    .ldpc_wr_data      (ldpc_wr_data),
    .ldpc_wr_tag       (ldpc_wr_tag),
    .ldpc_rd_valid     (ldpc_rd_valid),
    .ldpc_rd_ready     (ldpc_rd_ready),
    .ldpc_rd_data      (ldpc_rd_data),
    .ldpc_rd_tag       (ldpc_rd_tag),
    .ldpc_rd_last      (ldpc_rd_last),
    .ldpc_rd_crc_err   (ldpc_rd_crc_err),
    .ldpc_res_valid    (ldpc_res_valid),
    .ldpc_res_ready    (ldpc_res_ready),
    .ldpc_res_fail     (ldpc_res_fail),
    .ldpc_res_tag      (ldpc_res_tag),
    .ldpc_flush_req    (ldpc_flush_req),
    .ldpc_flush_ack    (ldpc_flush_ack)
  );

  nfc_tb_host u_host (
    .clk_core  (clk_core),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  // The register master follows the clock that the block's register domain
  // runs on, which is clk_scan in scan mode.
  wire reg_master_clock = scan_mode ? clk_scan : clk_reg;

  nfc_tb_reg_driver u_reg (
    .clk_reg    (reg_master_clock),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Reset synchronizer models
  // ==========================================================================
  // A port may still move on the two edges after its reset falls, because the
  // design synchronizes the assertion too, and must be closed from the third.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic reg_sync1  = 1'b0;
  logic reg_sync2  = 1'b0;

  always @(posedge clk_core) begin
    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_reg) begin
    reg_sync1 <= rst_reg_n;
    reg_sync2 <= reg_sync1;
  end

  always @(core_sync2) core_open = core_sync2;
  always @(reg_sync2) reg_open = reg_sync2;

  // ==========================================================================
  // Output edges
  // ==========================================================================
  // An output may move only at a rising edge of its own domain's clock, also
  // when a reset input falls between edges. Scan mode puts every domain on
  // clk_scan. The channel strobes are checked by the bus monitor.
  function automatic bit at_edge(longint rise);
    longint now;
    now = now_ps();
    return scan_mode ? now == scan_rise_ps : now == rise;
  endfunction

  always @(cmd_ready or cpl_valid or cpl_data or ldpc_wr_req_valid or ldpc_wr_req_tag or ldpc_wr_ready or
           ldpc_rd_valid or ldpc_rd_data or ldpc_rd_tag or ldpc_rd_last or ldpc_rd_crc_err or ldpc_res_ready or
           ldpc_flush_req)
    if (checks_on && !at_edge(core_rise_ps)) fail("a core-domain output moved between clk_core edges");

  always @(reg_ack or reg_rdata)
    if (checks_on && !at_edge(reg_rise_ps)) fail("reg_ack or reg_rdata moved between clk_reg edges");

  always @(phy_wp_n or phy_rate)
    if (checks_on && !channel_quiet && !(at_edge(fast_rise_ps) || at_edge(slow_rise_ps)))
      fail($sformatf("phy_wp_n %0d or phy_rate %0d moved off every PHY clock edge", phy_wp_n, phy_rate));

  // ==========================================================================
  // Run state
  // ==========================================================================
  localparam real SETTINGS_WINDOW_NS = 10000.0;
  localparam real RUN_LIMIT_NS       = 400000.0;

  int  next_row     [NUM_DIES];
  int  next_block   [NUM_DIES];
  int  core_resets  = 0;
  bit  service_busy = 0;
  real span_ack_ns  = 0.0;

  initial begin
    for (int d = 0; d < NUM_DIES; d++) begin
      next_row[d]   = 32'h00100 + 7 * d;
      next_block[d] = 32'h00800 + 3 * d;
    end
  end

  // ==========================================================================
  // Vector builders
  // ==========================================================================
  function automatic int fresh_row(int die);
    next_row[die] = next_row[die] + 1;
    return next_row[die];
  endfunction

  function automatic int fresh_block_row(int die);
    next_block[die] = next_block[die] + 1;
    return next_block[die] << 6;
  endfunction

  function automatic int program_vector(int dies, int per_die);
    int vector;
    vector = vector_begin(OP_PROGRAM);
    for (int k = 0; k < per_die; k++) begin
      for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_row(d));
    end
    return vector_end();
  endfunction

  function automatic int read_again(int source);
    int vector;
    vector = vector_begin(OP_READ);
    for (int p = 0; p < vectors[source].count; p++) begin
      vector_page(pages[vectors[source].first + p].die, pages[vectors[source].first + p].row);
    end
    return vector_end();
  endfunction

  function automatic int read_factory(int dies, int per_die);
    int vector;
    vector = vector_begin(OP_READ);
    for (int k = 0; k < per_die; k++) begin
      for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_row(d));
    end
    return vector_end();
  endfunction

  function automatic int erase_vector(int dies, int per_die);
    int vector;
    vector = vector_begin(OP_ERASE);
    for (int k = 0; k < per_die; k++) begin
      for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_block_row(d));
    end
    return vector_end();
  endfunction

  function automatic int one_die_vector(int opcode, int die, int count);
    int vector;
    vector = vector_begin(opcode);
    for (int p = 0; p < count; p++) begin
      if (opcode == OP_ERASE) vector_page(die, fresh_block_row(die));
      else vector_page(die, fresh_row(die));
    end
    return vector_end();
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic bit traffic_idle();
    foreach (vectors[v]) if (vectors[v].state == V_SENDING || vectors[v].state == V_ACCEPTED) return 0;
    return submit_queue.size() == 0 && service_queue.size() == 0 && !release_pending && !service_busy;
  endfunction

  task automatic dump_state();
    int id;
    foreach (vectors[v]) begin
      if (vectors[v].state != V_SENDING && vectors[v].state != V_ACCEPTED) continue;
      $display("  vector %0d tag %04h slot %0d opcode %0d pages %0d state %0d", v, vectors[v].tag,
               vectors[v].slot, vectors[v].opcode, vectors[v].count, vectors[v].state);
      for (int p = 0; p < vectors[v].count; p++) begin
        id = vectors[v].first + p;
        if (pages[id].progress == P_FINISHED && pages[id].results == pages[id].sectors) continue;
        $display("    page %0d die %0d row %05h progress %0d bus %04h codec %04h results %0d requested %04h", p,
                 pages[id].die, pages[id].row, pages[id].progress, pages[id].bus_sectors, pages[id].codec_sectors,
                 pages[id].results, pages[id].requested);
      end
    end
    $display("  submit queue %0d, service queue %0d, slots used %0d, cmd_valid %0d cmd_ready %0d cpl_valid %0d",
             submit_queue.size(), service_queue.size(), slots_used(), cmd_valid, cmd_ready, cpl_valid);
  endtask

  task automatic wait_idle(input real limit_ns);
    real start;
    start = $realtime;
    while (!traffic_idle()) begin
      #(100.0);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("traffic did not drain within %0.0f ns", limit_ns));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // ==========================================================================
  // Register access tasks
  // ==========================================================================
  // A SLOT_HELD read after settings writes is served only once the core copy
  // has landed. Phases issued before it may still run with the old rate and
  // wait, so both are accepted on the bus for a while.
  task automatic settings_landed(input settings_t old_core);
    int ignored;
    rate_changing  = old_core.die_rate ^ reg_settings.die_rate;
    bus_wait_floor = (old_core.bus_wait < reg_settings.bus_wait) ? old_core.bus_wait : reg_settings.bus_wait;
    window_end_ns  = 1.0e12;
    core_settings  = reg_settings;
    u_reg.read(REG_SLOT_HELD, ignored);
    window_end_ns  = $realtime + SETTINGS_WINDOW_NS;
  endtask

  task automatic configure(input int sectors, input int die_rate, input int t_wb, input int busy_timeout, input int bus_wait);
    settings_t old_core;
    old_core = core_settings;
    u_reg.write(REG_CONTROL, (reg_settings.write_protect << 8) | (sectors - 1));
    u_reg.write(REG_DIE_RATE, die_rate);
    u_reg.write(REG_T_WB, t_wb);
    u_reg.write(REG_BUSY_TIMEOUT, busy_timeout);
    u_reg.write(REG_BUS_WAIT, bus_wait);
    reg_settings.sectors      = sectors;
    reg_settings.die_rate     = die_rate;
    reg_settings.t_wb         = t_wb;
    reg_settings.busy_timeout = busy_timeout;
    reg_settings.bus_wait     = bus_wait;
    settings_landed(old_core);
    u_reg.expect_read(REG_CONTROL, (reg_settings.write_protect << 8) | (sectors - 1), "CONTROL");
    u_reg.expect_read(REG_DIE_RATE, die_rate, "DIE_RATE");
    u_reg.expect_read(REG_T_WB, t_wb, "T_WB");
    u_reg.expect_read(REG_BUSY_TIMEOUT, busy_timeout, "BUSY_TIMEOUT");
    u_reg.expect_read(REG_BUS_WAIT, bus_wait, "BUS_WAIT");
  endtask

  task automatic set_rates(input int die_rate);
    settings_t old_core;
    old_core = core_settings;
    u_reg.write(REG_DIE_RATE, die_rate);
    reg_settings.die_rate = die_rate;
    settings_landed(old_core);
  endtask

  // Written while idle, so no phase can still run with the old wait
  task automatic set_bus_wait(input int value);
    settings_t old_core;
    bit        idle;
    idle     = traffic_idle();
    old_core = core_settings;
    u_reg.write(REG_BUS_WAIT, value);
    reg_settings.bus_wait = value;
    settings_landed(old_core);
    if (idle) window_end_ns = $realtime;
  endtask

  task automatic set_write_protect(input bit protect);
    settings_t old_core;
    old_core = core_settings;
    u_reg.write(REG_CONTROL, (protect << 8) | (reg_settings.sectors - 1));
    reg_settings.write_protect = protect;
    settings_landed(old_core);
    wait_ns(100.0);
    if (phy_wp_n !== !protect) fail($sformatf("phy_wp_n %0d with CONTROL write protect %0d", phy_wp_n, protect));
  endtask

  task automatic check_reset_values();
    u_reg.expect_read(REG_ID, {16'h4E46, 8'h01, 8'(NUM_DIES)}, "ID");
    u_reg.expect_read(REG_CONTROL, 32'h3, "CONTROL");
    u_reg.expect_read(REG_DIE_RATE, 32'h0, "DIE_RATE");
    u_reg.expect_read(REG_T_WB, 96, "T_WB");
    u_reg.expect_read(REG_BUSY_TIMEOUT, 32'hFF_FFFF, "BUSY_TIMEOUT");
    u_reg.expect_read(REG_BUS_WAIT, 128, "BUS_WAIT");
    u_reg.expect_read(REG_STATUS_SELECT, 0, "STATUS_SELECT");
    u_reg.expect_read(REG_SLOT_HELD, 0, "SLOT_HELD");
  endtask

  task automatic check_unlisted();
    u_reg.write(8'h28, 32'hFFFF_FFFF);
    u_reg.write(REG_ID, 32'h1234_5678);
    u_reg.write(REG_STATUS_SELECT, 32'hFFFF_FFFF);
    u_reg.expect_read(8'h28, 0, "unlisted 28");
    u_reg.expect_read(8'h7C, 0, "unlisted 7C");
    u_reg.expect_read(REG_SLOT_RELEASE, 0, "SLOT_RELEASE");
    u_reg.expect_read(REG_ID, {16'h4E46, 8'h01, 8'(NUM_DIES)}, "ID after a write");
    u_reg.expect_read(REG_STATUS_SELECT, 32'h3FF, "STATUS_SELECT");
    u_reg.write(REG_STATUS_SELECT, 0);
  endtask

  task automatic check_statistics();
    int value;
    u_reg.read_counters();
    for (int d = 0; d < NUM_DIES; d++) begin
      value = u_reg.counter_value[d];
      if (value[15:0] != expected_ops[d] || value[31:16] != expected_failed[d])
        fail($sformatf("die %0d: DIE_COUNT_A %0d operations %0d failed, expected %0d and %0d",
                       d, value[15:0], value[31:16], expected_ops[d], expected_failed[d]));
      value = u_reg.counter_value[NUM_DIES + d];
      if (value[15:0] != expected_crc[d] || value[31:16] != expected_timeouts[d])
        fail($sformatf("die %0d: DIE_COUNT_B %0d CRC errors %0d timeouts, expected %0d and %0d",
                       d, value[15:0], value[31:16], expected_crc[d], expected_timeouts[d]));
    end
  endtask

  // ==========================================================================
  // Held slots: status bytes, then release
  // ==========================================================================
  task automatic read_status_bytes(input int vector, input bit compare);
    int  value;
    int  id;
    int  epoch;
    bit  crc_flag;
    bit  timeout_flag;
    bit  abort_flag;
    epoch        = core_resets;
    crc_flag     = 0;
    timeout_flag = 0;
    abort_flag   = 0;
    for (int p = 0; p < vectors[vector].count; p++) begin
      id = vectors[vector].first + p;
      u_reg.write(REG_STATUS_SELECT, (p << 4) | vectors[vector].slot);
      u_reg.read(REG_STATUS_BYTE, value);
      if (epoch != core_resets) return;
      value = value & 8'hFF;
      pages[id].status = value;
      if (!status_allowed(id, value))
        fail($sformatf("vector %0d page %0d (die %0d row %05h): status byte %02h, expected %02h",
                       vector, p, pages[id].die, pages[id].row, value, planned_status(id)));
      if (compare && value[0] != vectors[vector].bitmap[p])
        fail($sformatf("vector %0d page %0d: status byte %02h against fail bit %0d", vector, p, value, vectors[vector].bitmap[p]));
      if (value[0] != (value[1] | value[2] | value[3] | value[5] | value[6]))
        fail($sformatf("vector %0d page %0d: status byte %02h has an inconsistent fail bit", vector, p, value));
      if (pages[id].opcode == OP_READ && value[4]) crc_flag = 1;
      if (value[2]) timeout_flag = 1;
      if (value[3]) abort_flag = 1;
    end
    if (compare && {abort_flag, timeout_flag, crc_flag} != vectors[vector].flags)
      fail($sformatf("vector %0d: completion flags %03b, status bytes give %03b", vector, vectors[vector].flags,
                     {abort_flag, timeout_flag, crc_flag}));
  endtask

  task automatic release_vector(input int vector);
    int value;
    int slot;
    int epoch;
    int id;
    epoch = core_resets;
    slot  = vectors[vector].slot;
    u_reg.read(REG_SLOT_HELD, value);
    if (epoch != core_resets) return;
    if (!value[slot]) fail($sformatf("vector %0d: SLOT_HELD %04h does not hold slot %0d", vector, value & 16'hFFFF, slot));
    while (!release_permitted() || release_pending) @(posedge clk_core);
    release_pending = 1;
    release_slot    = slot;
    note_release();
    u_reg.write(REG_SLOT_RELEASE, slot);
    u_reg.read(REG_SLOT_HELD, value);
    if (epoch != core_resets) begin
      release_pending = 0;
      release_slot    = -1;
      return;
    end
    if (value[slot] && slot_vector[slot] == vector)
      fail($sformatf("SLOT_HELD %04h still holds slot %0d after its SLOT_RELEASE", value & 16'hFFFF, slot));
    if (slot_vector[slot] == vector) slot_vector[slot] = -1;
    release_pending = 0;
    release_slot    = -1;
    for (int p = 0; p < vectors[vector].count; p++) begin
      id = vectors[vector].first + p;
      expected_ops[pages[id].die]++;
      if (pages[id].status >= 0) begin
        if (pages[id].status[0]) expected_failed[pages[id].die]++;
        if (pages[id].status[4]) expected_crc[pages[id].die]++;
        if (pages[id].status[2]) expected_timeouts[pages[id].die]++;
      end
    end
  endtask

  initial begin
    forever begin
      while (service_queue.size() == 0) @(posedge clk_reg);
      service_busy = 1;
      read_status_bytes(service_queue[0], 1);
      release_vector(service_queue[0]);
      if (service_queue.size() > 0) void'(service_queue.pop_front());
      service_busy = 0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_chan_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(43.0);
    rst_reg_n  = 1'b1;
    #(9.0);
    rst_core_n = 1'b1;

    // the channel clock only runs once another reset is released, and the
    // channel reset must then stay low for 16 fast cycles
    #(24.0);
    rst_chan_n = 1'b1;
    #(60.0);
    checks_on  = 1;
  endtask

  // A header not yet taken is offered again from the first cycle after the
  // reset; everything the core had taken is gone.
  task automatic forget_core();
    int vector;
    for (int v = vectors.size() - 1; v >= 0; v--) begin
      if (vectors[v].state == V_SENDING) begin
        vectors[v].state = V_NEW;
        submit_queue.push_front(v);
      end
    end
    foreach (vectors[v]) if (vectors[v].state == V_ACCEPTED) vectors[v].state = V_LOST;
    for (int s = 0; s < SLOTS; s++) slot_vector[s] = -1;
    accepted_order.delete();
    service_queue.delete();
    header_offered    = 0;
    releases_in_offer = 0;
    clear_statistics();
    core_settings     = reg_settings;

    // vectors still to be sent run with the settings the core copies now
    foreach (submit_queue[i]) begin
      vector = submit_queue[i];
      for (int p = 0; p < vectors[vector].count; p++) pages[vectors[vector].first + p].sectors = core_settings.sectors;
    end
  endtask

  // Offset of a reset edge after a clock edge
  function automatic real edge_offset(real period, real usual);
    if (!reset_anywhere) return usual;
    return period * (0.03 + 0.94 * real'(random_below(1000)) / 1000.0);
  endfunction

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(edge_offset(core_period, core_period * 0.37));
    core_reset_now(cycles);
  endtask

  function automatic void core_reset_falls();
    real now;
    now = $realtime;
    if (header_taken) core_fall_ns = now;
    header_taken   = 0;
    core_reset_low = 1;
  endfunction

  task automatic core_reset_now(input int cycles);
    rst_core_n       = 1'b0;
    lenient_until_ps = now_ps() + longint'(cycles * core_period * 1000.0) + 2_000_000;
    core_reset_falls();
    note("rst_core_n asserted");
    repeat (cycles) @(posedge clk_core);
    #(edge_offset(core_period, core_period * 0.41));
    core_resets++;
    forget_core();
    host_restart   = 1;
    rst_core_n     = 1'b1;
    core_reset_low = 0;
    note("rst_core_n released");
  endtask

  function automatic void mark_reset_hit();
    foreach (vectors[v]) if (vectors[v].state == V_SENDING || vectors[v].state == V_ACCEPTED) vectors[v].reset_hit = 1;
  endfunction

  task automatic chan_reset(input int cycles);
    if (phy_rate) begin
      @(posedge clk_phy_slow);
      #(edge_offset(SLOW_PERIOD, 1.13));
    end else begin
      @(posedge clk_phy_fast);
      #(edge_offset(FAST_PERIOD, 0.43));
    end
    chan_reset_now(cycles);
  endtask

  task automatic chan_reset_now(input int cycles);
    mark_reset_hit();
    rst_chan_n       = 1'b0;
    lenient_until_ps = now_ps() + 2_000_000;
    if (phy_rate) note("rst_chan_n asserted at the compatibility rate");
    else note("rst_chan_n asserted at the full rate");
    for (int c = 0; c < cycles; c++) begin
      if (phy_rate) @(posedge clk_phy_slow);
      else @(posedge clk_phy_fast);
    end
    #(phy_rate ? edge_offset(SLOW_PERIOD, 1.21) : edge_offset(FAST_PERIOD, 0.39));
    mark_reset_hit();
    rst_chan_n       = 1'b1;
    lenient_until_ps = now_ps() + 2_000_000;
    note("rst_chan_n released");
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge clk_reg);
    #(edge_offset(REG_PERIOD, 3.7));
    rst_reg_n = 1'b0;
    note("rst_reg_n asserted");
    repeat (cycles) @(posedge clk_reg);
    #(edge_offset(REG_PERIOD, 4.1));
    rst_reg_n    = 1'b1;
    reg_settings = reset_settings();
    note("rst_reg_n released");
  endtask

  // All three resets together, under the power-on rule: rst_chan_n is
  // released last, at least 20 ns after the first of the other two. The
  // channel clock stops while the mux is reset, so the channel outputs are
  // not judged until it has run again.
  task automatic all_reset();
    int  start;
    real gap;
    mark_reset_hit();
    channel_quiet    = 1;
    lenient_until_ps = now_ps() + 4_000_000;
    start            = random_below(3);
    for (int k = 0; k < 3; k++) begin
      case ((start + k) % 3)
        0: begin
          rst_core_n = 1'b0;
          core_reset_falls();
        end
        1:       rst_chan_n = 1'b0;
        default: rst_reg_n  = 1'b0;
      endcase
      #(real'(random_below(3000)) / 1000.0);
    end
    note("all three resets asserted");
    #(30.0 + real'(random_below(20000)) / 1000.0);

    reg_settings = reset_settings();
    core_resets++;
    forget_core();
    host_restart = 1;
    gap          = real'(random_below(15000)) / 1000.0;
    core_reset_low = 0;
    if (chance(50)) begin
      rst_core_n = 1'b1;
      #(gap);
      rst_reg_n  = 1'b1;
    end else begin
      rst_reg_n  = 1'b1;
      #(gap);
      rst_core_n = 1'b1;
    end
    #(21.0 - gap + real'(random_below(10000)) / 1000.0);
    rst_chan_n = 1'b1;
    note("all three resets released");
    #(200.0);
    channel_quiet = 0;
  endtask

  // ==========================================================================
  // Bus conditions for timing resets
  // ==========================================================================
  localparam int AT_TPROG_DATA_IN    = 0;
  localparam int AT_ERASE_DATA_OUT   = 1;
  localparam int AT_COMPAT_PHASE     = 2;
  localparam int AT_PROGRAM_FILL     = 3;
  localparam int AT_COMPAT_DATA_OUT  = 4;
  localparam int AT_DATA_OUT         = 5;
  localparam int AT_READ_STREAM      = 6;
  localparam int AT_DATA_IN          = 7;
  localparam int AT_FILL_BEHIND      = 8;

  function automatic bit die_busy_with(int opcode);
    for (int d = 0; d < NUM_DIES; d++) begin
      if (u_nand.busy[d] && u_nand.op_page[d] >= 0 && pages[u_nand.op_page[d]].opcode == opcode) return 1;
    end
    return 0;
  endfunction

  function automatic bit data_phase_mid(int mode);
    for (int d = 0; d < NUM_DIES; d++) begin
      if (u_nand.mode[d] == mode && u_nand.word_index[d] > 60 && u_nand.word_index[d] < 400) return 1;
    end
    return 0;
  endfunction

  // The codec fills the next sector of a die whose data-in phase is on the bus
  function automatic bit fill_behind_data_in();
    int id;
    if (u_codec.request_tag.size() == 0 || u_codec.fill_index < 4) return 0;
    id = u_codec.request_page[0];
    return u_nand.mode[pages[id].die] == NAND_DATA_IN && u_nand.word_index[pages[id].die] < 400;
  endfunction

  task automatic wait_streams_offered(input real limit_ns);
    real start;
    start = $realtime;
    while (!(cpl_valid && ldpc_rd_valid && ldpc_wr_req_valid) && $realtime - start < limit_ns) @(negedge clk_core);
    if (!(cpl_valid && ldpc_rd_valid && ldpc_wr_req_valid))
      fail("the design never offered a completion, a read word and a program request together");
  endtask

  task automatic wait_condition(input int which, input real limit_ns, input string what);
    real start;
    bit  seen;
    start = $realtime;
    seen  = 0;
    while (!seen && $realtime - start < limit_ns) begin
      @(negedge clk_phy_fast);
      case (which)
        AT_TPROG_DATA_IN:   seen = die_busy_with(OP_PROGRAM) && data_phase_mid(NAND_DATA_IN);
        AT_ERASE_DATA_OUT:  seen = die_busy_with(OP_ERASE) && data_phase_mid(NAND_DATA_OUT);
        AT_COMPAT_PHASE:    seen = phy_rate && phy_ce_n != '1;
        AT_PROGRAM_FILL:    seen = u_codec.fill_index > 20 && u_codec.fill_index < 100;
        AT_COMPAT_DATA_OUT: seen = phy_rate && phy_ce_n != '1 && data_phase_mid(NAND_DATA_OUT);
        AT_DATA_OUT:        seen = data_phase_mid(NAND_DATA_OUT);
        AT_READ_STREAM:     seen = u_codec.sector_words > 8 && u_codec.sector_words < 120;
        AT_DATA_IN:         seen = data_phase_mid(NAND_DATA_IN);
        AT_FILL_BEHIND:     seen = fill_behind_data_in();
        default: seen = 1;
      endcase
    end
    if (!seen) fail($sformatf("the bus never reached the state for %s", what));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic wait_accepted(input int vector);
    while (vectors[vector].state == V_NEW || vectors[vector].state == V_SENDING) @(posedge clk_core);
  endtask

  function automatic int invalid_vector(int die);
    void'(vector_begin(OP_INVALID));
    vector_page(die, fresh_row(die));
    return vector_end();
  endfunction

  // A falling edge at which some core stream moves a word
  task automatic wait_core_transfer(input real limit_ns);
    real start;
    start = $realtime;
    do @(negedge clk_core);
    while (!(cmd_valid && cmd_ready) && !(ldpc_rd_valid && ldpc_rd_ready) && !(ldpc_wr_valid && ldpc_wr_ready) &&
           $realtime - start < limit_ns);
  endtask

  // The end of the next bus phase: a chip enable falls and all are high again
  task automatic wait_phase_end();
    wait (phy_ce_n != '1);
    wait (phy_ce_n == '1);
  endtask

  // Both muxes switch while the core and PHY clocks are parked low and
  // clk_scan and clk_reg are low as well. The negative edge of clk_scan
  // falls 1.6 ns after that of clk_reg, and clk_reg rises 3.4 ns later.
  task automatic set_scan_mode(input bit mode);
    park_clocks = 1'b1;
    wait_ns(5.0);
    @(negedge clk_scan);
    #(0.5);
    scan_mode = mode;
    #(1.0);
    if (!mode) park_clocks = 1'b0;
    note(mode ? "scan_mode set, clk_scan drives every domain" : "scan_mode cleared");
  endtask

  task automatic test_workload();
    int program_a;
    configure(2, 16'h0000, 96, 24'hFF_FFFF, 128);
    measure_fill = 1;

    note("workload: full-rate programs and reads on every die");
    program_a = program_vector(16'hFFFF, 1);
    void'(read_factory(16'hFFFF, 1));
    void'(program_vector(16'hFFFF, 1));
    void'(read_again(program_a));
    wait_idle(200000.0);
    measure_fill = 0;
    check_statistics();
  endtask

  task automatic test_compat();
    int program_a;
    configure(2, 16'h5A5A, 96, 24'hFF_FFFF, 64);
    note("compat: dies 1 3 4 6 9 11 12 14 at compatibility rate, the rest at full rate");
    program_a = program_vector(16'hFFFF, 1);
    void'(read_again(program_a));
    void'(erase_vector(16'h0F0F, 1));
    wait_idle(200000.0);

    configure(1, 16'hFFFF, 96, 24'hFF_FFFF, 64);
    note("compat: every die at compatibility rate");
    program_a = program_vector(16'h000F, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();

    note("compat: BUS_WAIT written alone");
    set_bus_wait(96);
    program_a = program_vector(16'h0030, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();
  endtask

  task automatic test_rate_switch();
    int vector;
    int program_a;
    int program_b;
    int program_c;
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 64);
    note("rate switch: full rate traffic");
    program_a = program_vector(16'h00FF, 1);
    void'(read_factory(16'hFF00, 1));
    wait_ns(4000.0);

    note("rate switch: every die to compatibility rate with traffic queued");
    set_rates(16'hFFFF);
    program_b = program_vector(16'hFF00, 1);
    void'(read_again(program_a));
    wait_ns(6000.0);

    note("rate switch: back to full rate");
    set_rates(16'h0000);
    program_c = program_vector(16'h0F0F, 1);
    void'(read_again(program_b));
    void'(read_again(program_c));
    wait_idle(200000.0);
    check_statistics();

    // Read words come back 40 channel cycles late, so the last phase of a
    // rate group is still open when the other group's work is waiting.
    note("rate switch: other-rate work pending while the last read returns its words");
    configure(1, 16'h000A, 96, 24'hFF_FFFF, 16);
    phy_latency = 40;
    tbers_ns    = 700.0;
    for (int k = 0; k < 4; k++) begin
      void'(read_factory(16'h000F, 1));
      void'(erase_vector((k % 2 == 0) ? 16'h000A : 16'h0005, 1));
    end
    wait_idle(100000.0);
    phy_latency = 3;
    check_statistics();

    // The project's switch simulation ends the run here, because the
    // sections below lose vectors to resets on purpose.
    if ($test$plusargs("switch_only")) return;

    // A channel reset is held for 16 cycles here, because the channel domain
    // only sees it once the clock runs again after the switch.
    note("rate switch: core and channel resets inside switches");
    configure(1, 16'h0002, 96, 24'hFF_FFFF, 16);
    reset_anywhere   = 1;
    chan_reset_grace = 16;
    for (int k = 0; k < 9; k++) begin
      vector = erase_vector(16'h0003, 1);
      wait_accepted(vector);
      wait_phase_end();
      wait_ns(real'(random_below(40000)) / 1000.0);
      if (k % 3 == 2) chan_reset(16);
      else core_reset(3 + random_below(3));
      wait_idle(20000.0);
    end
    reset_anywhere   = 0;
    chan_reset_grace = 0;
    program_a = program_vector(16'h0003, 1);
    void'(read_again(program_a));
    wait_idle(40000.0);
    check_statistics();

    note("rate switch: write protect through clk_scan in scan mode");
    set_scan_mode(1);
    set_write_protect(1);
    set_write_protect(0);

    // With the core on clk_scan a settings copy takes several register
    // cycles, and a counter read right behind it must still get its own
    // answer.
    u_reg.write(REG_BUS_WAIT, reg_settings.bus_wait);
    check_statistics();
    set_scan_mode(0);
    program_a = program_vector(16'h00FF, 1);
    void'(read_again(program_a));
    wait_idle(60000.0);
    check_statistics();
  endtask

  task automatic test_reset_core();
    int program_a;
    int program_b;
    int value;
    int id;
    configure(2, 16'h00F0, 120, 24'hFF_FFFF, 160);
    note("core reset: during a compatibility-rate phase");
    program_a = program_vector(16'hFFFF, 1);
    void'(read_factory(16'hFFFF, 1));
    wait_condition(AT_COMPAT_PHASE, 60000.0, "a compatibility-rate phase");

    // core value reads in flight and waiting when the reset falls; no slot
    // is held before or after it
    fork
      begin
        u_reg.read(REG_SLOT_HELD, value);
        if (value != 0) fail($sformatf("SLOT_HELD %08h around a core reset", value));
        u_reg.read(REG_SLOT_HELD, value);
        if (value != 0) fail($sformatf("SLOT_HELD %08h after a core reset", value));
      end
    join_none
    void'(read_factory(16'h00FF, 1));
    wait_ns(14.0);
    core_reset(40);
    wait_idle(100000.0);
    check_statistics();

    note("core reset: during a program fill");
    program_b = program_vector(16'hFFFF, 1);
    wait_condition(AT_PROGRAM_FILL, 60000.0, "a program fill");
    void'(read_again(program_b));
    core_reset(6);
    program_a = program_vector(16'h0FF0, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();

    note("core reset: with a completion, a read word and a program request waiting");
    hold_cpl = 1;
    void'(read_factory(16'h000F, 1));
    while (!cpl_valid) @(negedge clk_core);
    hold_codec = 1;
    void'(read_factory(16'h00F0, 1));
    void'(program_vector(16'h0F00, 1));
    wait_streams_offered(60000.0);
    core_reset(6);
    hold_cpl   = 0;
    hold_codec = 0;
    wait_idle(100000.0);

    note("core reset: inside the page beats of a vector");
    void'(vector_begin(OP_READ));
    for (int p = 0; p < 64; p++) vector_page(p % NUM_DIES, fresh_row(p % NUM_DIES));
    void'(vector_end());
    void'(read_factory(16'h0F0F, 1));
    while (u_host.beat < 9) @(posedge clk_core);
    core_reset(5);
    wait_idle(100000.0);
    check_statistics();

    // The register block asks for a settings copy while the core is still in
    // reset, and a counter read waits behind it for the whole reset.
    note("core reset: 16 sectors and die 5 at compatibility rate kept through a long reset");
    configure(16, 16'h0020, 96, 24'hFF_FFFF, 16);
    fork
      begin
        wait (!rst_core_n);
        wait_ns(60.0);
        u_reg.read(REG_DIE_COUNT_A + 4, value);
      end
    join_none
    core_reset(300);
    u_reg.expect_read(REG_CONTROL, 15, "CONTROL after a core reset");
    u_reg.expect_read(REG_DIE_RATE, 16'h0020, "DIE_RATE after a core reset");
    program_a = one_die_vector(OP_PROGRAM, 5, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    if (pages[vectors[program_a].first].bus_sectors != 16'hFFFF)
      fail($sformatf("program after a core reset moved sectors %04h, expected all 16", pages[vectors[program_a].first].bus_sectors));
    check_statistics();

    note("core reset: the codec still sends old words of slot 0, page 0, sector 0");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 32);
    replay_stale = 1;
    program_a    = one_die_vector(OP_PROGRAM, 2, 1);
    wait_condition(AT_PROGRAM_FILL, 20000.0, "a program fill");
    if (u_codec.request_tag.size() == 0 || u_codec.request_tag[0] != 0)
      fail("the open program request is not slot 0, page 0, sector 0");
    core_reset(5);
    program_b = one_die_vector(OP_PROGRAM, 2, 1);
    void'(read_again(program_b));
    wait_idle(60000.0);
    replay_stale = 0;
    if (vectors[program_b].slot != 0) fail($sformatf("the vector after the reset took slot %0d, not 0", vectors[program_b].slot));
    check_statistics();

    // The die may keep ready/busy high for tWB after D0h, so the first
    // operation after the reset must not take that for ready.
    note("core reset: right after an erase confirm, with new work for that die");
    twb_model_full = 1;
    for (int k = 0; k < 3; k++) begin
      program_a = one_die_vector(OP_ERASE, 4 + k, 1);
      wait_accepted(program_a);
      wait_phase_end();
      core_reset(3);
      void'(one_die_vector(OP_READ, 4 + k, 1));
      wait_idle(20000.0);
    end

    // program confirm cut off by a core reset
    note("core reset: a few cycles after a program confirm, with a read of that row next");
    for (int k = 0; k < 3; k++) begin
      program_a = one_die_vector(OP_PROGRAM, 8 + k, 1);
      id        = vectors[program_a].first;
      while (pages[id].progress < P_CONFIRMED) @(negedge clk_core);
      repeat (2 * k) @(posedge clk_core);
      core_reset(3);
      void'(read_again(program_a));
      wait_idle(20000.0);
    end
    twb_model_full = 0;
    check_statistics();
  endtask

  task automatic test_reset_chan();
    int program_a;
    int program_b;
    int first_read;
    int next_read;
    int aborts;
    int id;
    configure(2, 16'h0003, 96, 24'hFF_FFFF, 64);
    phy_latency = 12;

    note("channel reset: during tPROG and a data-in phase");
    program_a = program_vector(16'h00FF, 1);
    void'(read_factory(16'hFF00, 1));
    program_b = program_vector(16'hFF00, 1);
    wait_condition(AT_TPROG_DATA_IN, 80000.0, "tPROG with a data-in phase");
    chan_reset(6);
    wait_ns(3000.0);

    note("channel reset: during an erase and a data-out phase");
    void'(read_again(program_a));
    void'(erase_vector(16'hF0F0, 1));
    void'(read_again(program_b));
    wait_condition(AT_ERASE_DATA_OUT, 80000.0, "an erase with a data-out phase");
    chan_reset(5);
    wait_idle(150000.0);

    note("channel reset: during a program fill");
    void'(program_vector(16'hF000, 1));
    wait_condition(AT_PROGRAM_FILL, 60000.0, "a program fill");
    chan_reset(5);
    wait_idle(60000.0);

    // Slow fills keep a buffer filling while other dies wait for one
    // Both program buffers belong to one die, so the other dies wait for a
    // buffer when its page is aborted.
    note("channel reset: while a die's next sector fills behind its data-in phase");
    for (int k = 0; k < 3; k++) begin
      void'(program_vector(16'h0007 << (4 * k), 1));
      wait_condition(AT_FILL_BEHIND, 20000.0, "a fill behind a data-in phase");
      chan_reset(4 + k);
      wait_idle(100000.0);
    end

    note("channel reset: at compatibility rate");
    program_a = program_vector(16'h000F, 1);
    void'(read_factory(16'h000F, 1));
    wait_condition(AT_COMPAT_DATA_OUT, 80000.0, "a compatibility-rate data-out phase");
    chan_reset(4);
    wait_idle(100000.0);

    note("channel reset: four resets in data-out phases of mixed-rate traffic");
    program_a = program_vector(16'h5555, 1);
    void'(read_factory(16'hAAAA, 1));
    void'(erase_vector(16'h0F0F, 1));
    void'(read_again(program_a));
    for (int k = 0; k < 4; k++) begin
      wait_ns(real'(random_below(3000)));
      wait_condition(AT_DATA_OUT, 40000.0, "a data-out phase");
      chan_reset(4 + k);
    end
    wait_idle(100000.0);

    note("channel reset: strict traffic afterwards");
    program_a = program_vector(16'h0F0F, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();

    note("channel reset: 16 sectors and die 5 at compatibility rate kept");
    configure(16, 16'h0020, 96, 24'hFF_FFFF, 16);
    chan_reset(6);
    program_a = one_die_vector(OP_PROGRAM, 5, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    if (pages[vectors[program_a].first].bus_sectors != 16'hFFFF)
      fail($sformatf("program after a channel reset moved sectors %04h, expected all 16", pages[vectors[program_a].first].bus_sectors));

    // Decode failures on later sectors show whether the results still meet
    // their own sectors after the reset.
    note("channel reset: while a read sector streams to the codec with ldpc_rd_ready throttled");
    configure(2, 16'h0000, 96, 24'hFF_FFFF, 32);
    stall_percent = 60;
    for (int k = 0; k < 3; k++) begin
      plan_decode_fail[sector_key(3 + k, next_row[3 + k] + 1, 1)] = 1;
      plan_decode_fail[sector_key(12 - k, next_row[12 - k] + 1, 0)] = 1;
      void'(read_factory(16'h1C38, 1));
      wait_condition(AT_READ_STREAM, 40000.0, "a read sector on ldpc_rd_");
      chan_reset(4 + k);
      wait_idle(100000.0);
    end
    stall_percent = 0;
    check_statistics();

    // Only the chip reset of all three ports resets the clock mux
    note("channel reset: together with a core reset at compatibility rate, the rate is kept");
    configure(1, 16'hFFFF, 96, 24'hFF_FFFF, 16);
    program_a = program_vector(16'h000F, 1);
    wait_idle(40000.0);
    if (phy_rate !== 1'b1) fail("phy_rate low with every die at compatibility rate");
    fork
      begin
        rst_chan_n = 1'b0;
        note("rst_chan_n asserted with rst_core_n");
        core_reset_now(20);
        wait_ns(15.0);
        rst_chan_n = 1'b1;
        note("rst_chan_n released");
      end
    join_none
    for (int c = 0; c < 200; c++) begin
      @(posedge clk_phy_slow);
      if (phy_rate !== 1'b1) begin
        fail("phy_rate left the compatibility rate through a core and channel reset");
        break;
      end
    end
    void'(read_again(program_a));
    wait_idle(40000.0);
    check_statistics();

    // The die keeps ready/busy high for the full tWB here, so a read issued
    // before it has been seen low or the guard has passed meets a busy die.
    note("channel reset: within tWB of a 30h with a second read queued on that die");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 32);
    twb_model_full = 1;
    aborts         = 0;
    for (int k = 0; k < 4; k++) begin
      first_read = one_die_vector(OP_READ, 9 + k, 1);
      next_read  = one_die_vector(OP_READ, 9 + k, 1);
      id         = vectors[first_read].first;
      while (u_nand.mode[9 + k] != u_nand.M_ADDRESS || u_nand.address_count[9 + k] != 4) @(negedge clk_phy_fast);
      repeat (k) @(negedge clk_phy_fast);
      chan_reset_now(4);
      wait_idle(40000.0);
      if (vectors[first_read].flags[2] && pages[id].progress == P_CONFIRMED) aborts++;
      if (vectors[next_read].state != V_DONE || vectors[next_read].bitmap != 0 || vectors[next_read].flags != 0)
        fail($sformatf("die %0d: the read queued behind a reset 30h did not pass", 9 + k));
    end
    twb_model_full = 0;
    if (aborts == 0) fail("no channel reset within tWB of a 30h aborted its read");
    note($sformatf("channel reset: %0d of 4 reads aborted after their 30h", aborts));
    check_statistics();

    // The codec holds back the rest of the aborted page's sector until the
    // same slot and page have been taken by a new program of that row.
    note("channel reset: aborted program whose codec words arrive after its slot is reused");
    configure(2, 16'h0000, 96, 24'hFF_FFFF, 32);
    wr_hold_tag = 1;
    program_a   = one_die_vector(OP_PROGRAM, 6, 1);
    id          = vectors[program_a].first;
    wait_accepted(program_a);
    if (vectors[program_a].slot != 0) fail($sformatf("program took slot %0d, expected 0", vectors[program_a].slot));
    while (!(u_nand.mode[6] == NAND_DATA_IN && u_nand.word_index[6] > 100 && u_codec.fill_index == 40)) @(negedge clk_phy_fast);
    chan_reset(4);
    while (vectors[program_a].state != V_DONE || slot_vector[vectors[program_a].slot] == program_a || service_busy)
      @(posedge clk_core);
    if (pages[id].status != 8'h89) fail($sformatf("program on die 6 completed with %02h, not aborted", pages[id].status));
    if (u_codec.request_tag.size() == 0 || u_codec.request_tag[0] != wr_hold_tag || u_codec.fill_index != 40)
      fail("the codec holds no part of sector 1 after the abort");

    void'(vector_begin(OP_PROGRAM));
    vector_page(6, pages[id].row);
    program_b = vector_end();
    wait_accepted(program_b);
    if (vectors[program_b].slot != vectors[program_a].slot)
      fail($sformatf("new program took slot %0d, the released one is %0d", vectors[program_b].slot, vectors[program_a].slot));
    while (now_ps() < lenient_until_ps) wait_ns(100.0);
    wait_ns(1000.0);
    wr_hold_tag = -1;
    wait_idle(40000.0);

    id = vectors[program_b].first;
    if (vectors[program_b].bitmap != 0 || row_state[row_key(6, pages[id].row)] != pages[id].version)
      fail("die 6 does not hold the new program's data");
    void'(read_again(program_b));
    wait_idle(40000.0);
    check_statistics();
  endtask

  task automatic test_reset_reg();
    int  program_a;
    int  value;
    real released;
    configure(2, 16'h0F00, 96, 24'hFF_FFFF, 150);
    note("register reset: dies 8 to 11 at compatibility rate, two sectors, BUS_WAIT 150");
    program_a = program_vector(16'h0F0F, 1);
    void'(read_factory(16'h00F0, 1));
    void'(read_again(program_a));
    wait_ns(5000.0);

    // a core read in flight when the reset falls is served after it
    span_ack_ns = 0.0;
    fork
      begin
        u_reg.read(REG_DIE_COUNT_A, value);
        span_ack_ns = $realtime;
      end
    join_none
    wait_ns(12.0);
    reg_reset(5);
    released = $realtime;
    u_reg.expect_read(REG_DIE_RATE, 0, "DIE_RATE after its reset");
    u_reg.expect_read(REG_CONTROL, 3, "CONTROL after its reset");
    u_reg.expect_read(REG_BUS_WAIT, 128, "BUS_WAIT after its reset");
    if (span_ack_ns < released) fail("the register access that met the reset was acknowledged inside it");
    void'(program_vector(16'h0F0F, 1));

    // a master that gives up its access in the reset
    u_reg.drop_in_reset = 1;
    fork
      u_reg.read(REG_DIE_COUNT_B, value);
    join_none
    wait_ns(31.0);
    reg_reset(4);
    u_reg.drop_in_reset = 0;
    u_reg.expect_read(REG_ID, {16'h4E46, 8'h01, 8'(NUM_DIES)}, "ID after a register reset");
    wait_idle(150000.0);
    check_statistics();

    note("register reset: settings written again");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 64);
    program_a = program_vector(16'h00FF, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();

    note("register reset: each reset between edges with transfers moving");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 16);
    reset_anywhere = 1;
    for (int k = 0; k < 6; k++) begin
      program_a = program_vector(16'h0303, 1);
      void'(read_again(program_a));
      void'(read_factory(16'h3030, 2));
      wait_ns(real'(random_below(3000)));
      case (k % 3)
        0: begin
          if (k == 3) wait_condition(AT_DATA_IN, 40000.0, "a data-in phase");
          else wait_core_transfer(20000.0);
          core_reset(3 + random_below(4));
        end
        1: begin
          wait_condition(AT_DATA_OUT, 40000.0, "a data-out phase");
          chan_reset(3 + random_below(4));
        end
        default: begin
          fork
            u_reg.read(REG_DIE_COUNT_A + 4 * random_below(NUM_DIES), value);
          join_none
          wait_ns(real'(random_below(40000)) / 1000.0);
          reg_reset(3 + random_below(3));
        end
      endcase
      wait_idle(150000.0);
      if (k % 3 == 2) configure(1, 16'h0000, 96, 24'hFF_FFFF, 16);
    end
    reset_anywhere = 0;
    check_statistics();

    // The register block cannot answer the core's copy request while it is
    // in reset, so the core must stay closed until the register reset ends.
    note("register reset: a core reset inside a register reset, intake waits for the copy");
    @(posedge clk_reg);
    #(3.7);
    rst_reg_n    = 1'b0;
    reg_settings = reset_settings();
    note("rst_reg_n asserted");
    core_reset(5);
    for (int c = 0; c < 800; c++) begin
      @(negedge clk_core);
      if (cmd_ready) begin
        fail("cmd_ready high after a core reset while the register block is still in reset");
        break;
      end
    end
    @(posedge clk_reg);
    #(4.1);
    rst_reg_n = 1'b1;
    note("rst_reg_n released");
    program_a = one_die_vector(OP_PROGRAM, 2, 1);
    void'(read_again(program_a));
    wait_idle(40000.0);
    check_statistics();

    // Slot 0 page 0 holds 80h and slot 1 page 0 holds C1h. The settings copy
    // after the core reset carries CONTROL in its address field, which must
    // not replace the address of the read waiting behind it.
    note("register reset: a status byte read in flight across a core reset");
    configure(2, 16'h0000, 96, 24'hFF_FFFF, 16);
    program_a = read_factory(16'h0001, 1);
    value     = invalid_vector(1);
    wait_idle(40000.0);
    if (vectors[program_a].slot != 0 || vectors[value].slot != 1)
      fail($sformatf("slots %0d and %0d taken, expected 0 and 1", vectors[program_a].slot, vectors[value].slot));
    u_reg.write(REG_STATUS_SELECT, 0);
    fork
      begin
        wait_ns(15.0);
        core_reset(5);
      end
    join_none
    u_reg.expect_read(REG_STATUS_BYTE, 8'h80, "STATUS_BYTE of slot 0 page 0 across a core reset");
    wait_idle(20000.0);
  endtask

  task automatic test_errors();
    int     program_a;
    int     crc_vector;
    int     stuck_vector;
    int     next_vector;
    int     id;
    longint waited;
    longint start_cycle;
    longint ready_cycle;
    configure(2, 16'h0000, 96, 6000, 64);
    note("errors: program fail, erase fail, CRC error, decode failure");

    // program fail on die 1, erase fail on die 2
    plan_program_fail[row_key(1, next_row[1] + 1)] = 1;
    program_a = program_vector(16'h00FF, 1);
    plan_erase_fail[row_key(2, (next_block[2] + 1) << 6)] = 1;
    void'(erase_vector(16'h0006, 1));

    // a CRC error alone passes; with a decode failure the page fails
    plan_flip[sector_key(3, next_row[3] + 1, 1)] = 100 * 16 + 5;
    crc_vector = read_factory(16'h0018, 1);
    wait_idle(60000.0);
    read_status_bytes(crc_vector, 0);
    plan_flip[sector_key(5, next_row[5] + 1, 0)] = 513 * 16 + 15;
    plan_decode_fail[sector_key(5, next_row[5] + 1, 0)] = 1;
    plan_flip[sector_key(6, next_row[6] + 1, 1)] = 7 * 16 + 0;
    plan_decode_fail[sector_key(6, next_row[6] + 1, 0)] = 1;
    plan_decode_fail[sector_key(4, next_row[4] + 1, 1)] = 1;
    void'(read_factory(16'h00F0, 1));
    void'(read_again(program_a));

    // reserved opcode
    void'(vector_begin(OP_INVALID));
    for (int p = 0; p < 5; p++) vector_page(p, fresh_row(p));
    void'(vector_end());
    wait_idle(100000.0);

    note("errors: busy timeout on a die that never becomes ready");
    stuck_die    = 7;
    stuck_row    = next_row[7] + 1;
    stuck_vector = program_vector(16'h0080, 1);
    wait_idle(30000.0);
    id     = vectors[stuck_vector].first;
    waited = vectors[stuck_vector].cpl_cycle - pages[id].confirm_cycle;
    if (waited < 6000 || waited > 6000 + 6000 / 16 + 18 + 80)
      fail($sformatf("busy timeout after %0d core cycles for BUSY_TIMEOUT 6000", waited));
    note($sformatf("busy timeout: completion %0d core cycles after the confirm", waited));

    // the stuck die's next page waits to start and times out too
    stuck_after  = 1;
    start_cycle  = core_cycle;
    stuck_vector = read_factory(16'h0180, 1);
    wait_idle(30000.0);
    waited = vectors[stuck_vector].cpl_cycle - start_cycle;
    if (waited < 6000 || waited > 6000 + 6000 / 16 + 18 + 200)
      fail($sformatf("busy timeout of a waiting page after %0d core cycles for BUSY_TIMEOUT 6000", waited));

    // The die comes ready only after its program has timed out, so the read
    // queued behind it must wait for ready and then pass.
    note("errors: busy timeout with a read of that row queued, the die ready later");
    stuck_after  = 0;
    stuck_die    = 13;
    stuck_row    = next_row[13] + 1;
    stuck_vector = one_die_vector(OP_PROGRAM, 13, 1);
    stuck_die    = -1;
    next_vector  = read_again(stuck_vector);
    while (vectors[stuck_vector].state != V_DONE) @(posedge clk_core);
    wait_ns(1500.0);
    u_nand.release_stuck(13);
    wait (phy_rb_n[13]);
    ready_cycle = core_cycle;
    wait_idle(30000.0);

    id = vectors[next_vector].first;
    if (vectors[stuck_vector].flags != 3'b010)
      fail($sformatf("stuck program completed with flags %03b, expected a timeout", vectors[stuck_vector].flags));
    if (vectors[next_vector].state != V_DONE || vectors[next_vector].bitmap != 0)
      fail("the read queued behind a timed-out page did not pass");
    if (pages[id].confirm_cycle <= ready_cycle)
      fail($sformatf("read confirmed at core cycle %0d, the die came ready at %0d", pages[id].confirm_cycle, ready_cycle));

    note("errors: write protect");
    set_write_protect(1);
    for (int d = 8; d < 12; d++) plan_program_fail[row_key(d, next_row[d] + 1)] = 1;
    plan_erase_fail[row_key(12, (next_block[12] + 1) << 6)] = 1;
    void'(program_vector(16'h0F00, 1));
    void'(erase_vector(16'h1000, 1));
    wait_idle(60000.0);
    set_write_protect(0);
    check_statistics();

    note("errors: busy timeout on every die");
    stuck_all = 1;
    void'(read_factory(16'hFFFF, 1));
    wait_idle(30000.0);
    check_statistics();
  endtask

  task automatic test_full_slots();
    int queue_vector;
    int spread;
    int id;
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 32);
    note("full slots: 18 pages on die 0, then work for other dies");
    queue_vector = one_die_vector(OP_READ, 0, 18);
    spread       = read_factory(16'h01FF, 1);
    wait_ns(8000.0);
    for (int p = 0; p < vectors[spread].count; p++) begin
      id = vectors[spread].first + p;
      if (pages[id].die != 0 && pages[id].progress < P_FINISHED)
        fail($sformatf("die %0d not served while die 0 has a full queue", pages[id].die));
    end
    if (pages[vectors[queue_vector].first + 17].progress != P_QUEUED) fail("die 0 finished early; its queue was never full");

    // Opcodes change from slot to slot, so a slot that takes a later
    // vector's opcode shows in its completion.
    note("full slots: every slot taken with work on die 0");
    for (int v = 0; v < 14; v++) begin
      if (v % 3 == 0) plan_flip[sector_key(0, next_row[0] + 1, 0)] = 300 * 16 + v;
      void'(one_die_vector((v % 3 == 0) ? OP_READ : (v % 3 == 1) ? OP_PROGRAM : OP_ERASE, 0, 1));
    end
    void'(read_factory(16'h0200, 1));
    wait_ns(2000.0);
    if (slots_used() != SLOTS) fail($sformatf("%0d slots in use, expected all %0d", slots_used(), SLOTS));
    if (cmd_ready) fail("cmd_ready high with every slot in use");
    wait_idle(200000.0);
    check_statistics();
  endtask

  task automatic test_backpressure();
    int program_a;
    int program_b;
    int reads;
    int value;
    configure(2, 16'h0000, 96, 24'hFF_FFFF, 48);
    stall_percent     = 35;
    stray_percent     = 6;
    late_fill_percent = 15;
    result_delay_max  = 400;
    silent_percent    = 20;
    phy_latency       = 6;

    note("back-pressure on every stream");
    program_a = program_vector(16'hFFFF, 1);
    program_b = program_vector(16'hFFFF, 1);
    plan_decode_fail[sector_key(9, pages[vectors[program_a].first + 9].row, 1)] = 1;
    reads = read_again(program_a);
    rd_hold_vector = reads;
    rd_hold_ns     = 4000.0;
    void'(read_again(program_b));
    void'(erase_vector(16'hF000, 1));
    fork
      for (int k = 0; k < 40; k++) u_reg.read(REG_DIE_COUNT_A + 4 * (k % NUM_DIES), value);
    join_none
    wait_idle(250000.0);
    stall_percent     = 0;
    stray_percent     = 0;
    late_fill_percent = 0;
    silent_percent    = 0;
    check_statistics();
  endtask

  task automatic test_order();
    int  held;
    int  busy_vector;
    int  single;
    int  vector;
    real start;
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 32);
    result_delay_max = 1;

    note("order: a failed vector held while later vectors complete");
    plan_decode_fail[sector_key(2, next_row[2] + 1, 0)] = 1;
    held = read_factory(16'h00FF, 1);
    vectors[held].hold = 1;
    void'(program_vector(16'hFF00, 1));
    void'(read_factory(16'hFFFF, 1));
    void'(erase_vector(16'hFFFF, 1));
    wait_idle(100000.0);
    if (!vectors[held].failed) fail("the held vector did not fail");
    read_status_bytes(held, 1);
    release_vector(held);

    note("order: 64 invalid pages taken back to back and completed back to back");
    strict_intake = 1;
    void'(vector_begin(OP_INVALID));
    for (int p = 0; p < 64; p++) vector_page(p % NUM_DIES, fresh_row(p % NUM_DIES));
    vector = vector_end();
    wait_accepted(vector);
    wait_ns(50.0);
    strict_intake = 0;
    void'(read_factory(16'hFFFF, 2));
    wait_idle(100000.0);

    note("order: stray decode result and a release of a slot that is not held");
    u_codec.stray_result();
    busy_vector = program_vector(16'hFFFF, 1);
    wait_accepted(busy_vector);
    u_reg.write(REG_SLOT_RELEASE, vectors[busy_vector].slot);
    u_reg.write(REG_SLOT_RELEASE, SLOTS - 1);
    void'(read_factory(16'h0003, 1));
    wait_idle(100000.0);

    note("order: completion latency from the last decode result");
    check_latency = 1;
    single = read_factory(16'h0010, 1);
    wait_idle(20000.0);
    check_latency = 0;
    $display("FIGURE cpl_latency_cycles %0d", latency_seen);

    // One to fourteen vectors wait in the order list, and one more is
    // announced in or next to the cycle in which cpl_ready lets the next
    // completion load.
    note("order: a vector announced as a completion loads, 1 to 14 waiting");
    for (int waiting = 1; waiting < 15; waiting++) begin
      hold_cpl = 1;
      for (int v = 0; v <= waiting; v++) vector = invalid_vector(v);
      wait_accepted(vector);
      wait_ns(400.0);
      vector = invalid_vector(8);
      while (vectors[vector].state != V_ACCEPTED || u_host.sending >= 0) @(posedge clk_core);
      hold_cpl = 0;
      @(posedge clk_core);
      hold_cpl = 1;
      wait_ns(50.0);
      hold_cpl = 0;
      wait_idle(20000.0);
    end

    note("order: status bytes of a released slot");
    single = read_factory(16'h0003, 1);
    wait_idle(20000.0);
    read_status_bytes(single, 0);
    check_statistics();

    // Every decode result of a one-sector read on all dies is held until the
    // last sector has reached the codec, then returned in consecutive cycles,
    // so the page statuses of one vector leave the codec side back to back.
    note("order: decode results of one vector returned back to back");
    hold_results = 1;
    single       = read_factory(16'hFFFF, 1);
    start        = $realtime;
    while (u_codec.result_tag.size() < vectors[single].count && $realtime - start < 20000.0) @(posedge clk_core);
    if (u_codec.result_tag.size() < vectors[single].count)
      fail($sformatf("%0d of %0d decode results waiting at the codec", u_codec.result_tag.size(), vectors[single].count));
    hold_results = 0;
    wait_idle(20000.0);
    check_statistics();
  endtask

  task automatic test_collisions();
    int     vector;
    int     die;
    int     pair;
    int     id;
    longint taken;
    longint delay;
    longint shortest;
    longint longest;
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 32);
    tbers_ns       = 800.0;
    tr_ns          = 600.0;
    silent_percent = 15;
    twb_model_full = 1;

    note("collisions: queue banks 0 and 1 shared by eight dies");
    for (int v = 0; v < 8; v++) begin
      vector = vector_begin((v % 3 == 2) ? OP_READ : OP_ERASE);
      for (int k = 0; k < 16; k++) begin
        die = (k % 8 < 4) ? 4 * (k % 4) : 4 * (k % 4) + 1;
        if (vectors[vector].opcode == OP_ERASE) vector_page(die, fresh_block_row(die));
        else vector_page(die, fresh_row(die));
      end
      void'(vector_end());
    end
    wait_idle(200000.0);
    silent_percent = 0;
    check_statistics();

    // Die 0 runs at compatibility rate, so its data-in phases wait while the
    // full-rate reads have phases ready. Both its program buffers fill in the
    // meantime, and its sectors must still go out in order.
    note("collisions: both program buffers full for one die");
    configure(4, 16'h0001, 96, 24'hFF_FFFF, 128);
    twb_model_full = 0;
    void'(read_factory(16'h001E, 1));
    wait_ns(1500.0);
    void'(one_die_vector(OP_PROGRAM, 0, 1));
    wait_idle(100000.0);
    check_statistics();

    // Dies 0 and 4 take their next heads from queue bank 0 while pages of
    // die 8 are pushed onto it. A push stall moves only the start of die 8,
    // so its pages are checked for order and status and the spread of its
    // start is noted.
    note("collisions: die 8 pushed while dies 0 and 4 take their next heads");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 16);
    shortest = 1000000;
    longest  = 0;
    for (int k = 0; k < 8; k++) begin
      pair = erase_vector(16'h0011, 3);
      id   = vectors[pair].first;
      while (pages[id].progress != P_FINISHED || pages[id + 1].progress != P_FINISHED) @(posedge clk_core);
      repeat (k) @(posedge clk_core);
      vector = one_die_vector(OP_ERASE, 8, 2);
      wait_accepted(vector);
      taken = core_cycle;
      while (pages[vectors[vector].first].progress == P_QUEUED) @(posedge clk_core);
      delay    = core_cycle - taken;
      shortest = (delay < shortest) ? delay : shortest;
      longest  = (delay > longest) ? delay : longest;
      wait_idle(20000.0);
    end
    note($sformatf("collisions: die 8 first command %0d to %0d core cycles after its header", shortest, longest));
    check_statistics();
  endtask

  task automatic test_reset_all();
    int program_a;
    int vector;
    reset_anywhere = 1;
    tbers_ns       = 600.0;

    note("all resets: together in mid-traffic");
    for (int k = 0; k < 2; k++) begin
      configure(1, 16'h00F0, 96, 24'hFF_FFFF, 16);
      program_a = program_vector(16'h0FF0, 1);
      void'(read_factory(16'hF00F, 1));
      wait_ns(1000.0 + real'(random_below(3000)));
      all_reset();
      check_reset_values();
      wait_idle(100000.0);
    end
    program_a = program_vector(16'h0081, 1);
    void'(read_again(program_a));
    wait_idle(100000.0);
    check_statistics();

    // Each reset waits until the crossings have finished the unit reset of
    // the one before, so that only the flush handshake is hit.
    note("all resets: core resets inside the codec flush handshake");
    configure(1, 16'h0000, 96, 24'hFF_FFFF, 16);
    flush_ack_delay  = 40;
    flush_drop_delay = 40;
    core_reset(4);
    wait (ldpc_flush_req);
    repeat (30 + random_below(8)) @(posedge clk_core);
    core_reset(4);
    wait (ldpc_flush_req && ldpc_flush_ack);
    core_reset(4);
    wait (!ldpc_flush_req && ldpc_flush_ack);
    repeat (random_below(30)) @(posedge clk_core);
    core_reset(4);
    flush_ack_delay  = 0;
    flush_drop_delay = 0;
    program_a = program_vector(16'h0F0F, 1);
    void'(read_again(program_a));
    wait_idle(60000.0);

    // The second reset falls while the crossings still run the unit reset of
    // the first, at either rate. Nothing from before the first may reach the
    // bus or the core afterwards.
    note("all resets: a second core reset inside the crossing reset of the first");
    for (int k = 0; k < 12; k++) begin
      if (k % 6 == 0) configure(1, (k < 6) ? 16'h0000 : 16'hFFFF, 96, 24'hFF_FFFF, 16);
      vector = program_vector(16'h000F, 1);
      wait_accepted(vector);
      wait_ns(1200.0);
      core_reset(40);
      wait_ns(0.5 + 1.5 * real'(k % 6));
      core_reset_now(3);
      wait_idle(20000.0);
    end

    note("all resets: a second channel reset inside the crossing reset of the first");
    for (int k = 0; k < 6; k++) begin
      if (k % 3 == 0) configure(1, (k < 3) ? 16'h0000 : 16'hFFFF, 96, 24'hFF_FFFF, 16);
      vector = program_vector(16'h0003, 1);
      void'(read_again(vector));
      wait_accepted(vector);
      wait_ns(1200.0);
      chan_reset(8);
      wait_ns(0.5 + 2.5 * real'(k % 3));
      chan_reset_now(3);
      wait_idle(60000.0);
    end
    check_statistics();
  endtask

  task automatic summary();
    int done;
    int failed;
    int lost;
    int sectors;
    int aborted;
    done    = 0;
    failed  = 0;
    lost    = 0;
    sectors = 0;
    aborted = 0;
    foreach (vectors[v]) begin
      if (vectors[v].state == V_DONE) done++;
      if (vectors[v].failed) failed++;
      if (vectors[v].state == V_LOST) lost++;
    end
    foreach (pages[p]) begin
      for (int k = 0; k < 16; k++) sectors += pages[p].codec_sectors[k];
      if (pages[p].status == 8'h89) aborted++;
    end
    note($sformatf("%0d vectors completed (%0d with failed pages), %0d lost to a core reset, %0d pages aborted, %0d read sectors checked",
                   done, failed, lost, aborted, sectors));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // Each test runs in a process of its own, which keeps the simulator's code
  // for any one process small enough to compile quickly.
  bit test_start = 0;
  bit test_done  = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_seed(seed);
    init_tables();

    power_up();
    check_reset_values();
    check_unlisted();
    test_start = 1;
    wait (test_done);
    wait_idle(50000.0);

    if (test_name == "workload") begin
      if (fill_span > 0) $display("FIGURE bus_fill_pct %0.2f", 100.0 * real'(fill_words) / real'(fill_span));
      else fail("no data phase was measured");
    end
    if (closing_reports > 0) begin
      -> run_closing;
      while (closing_reported < closing_reports) @(report_closed);
    end
    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

  initial begin
    wait (test_start);
    case (test_name)
      "workload", "compat", "rate_switch", "reset_core", "reset_chan", "reset_reg",
      "errors", "full_slots", "backpressure", "order", "collisions", "reset_all": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
  end

  initial begin wait (test_start); if (test_name == "workload")     begin test_workload();     test_done = 1; end end
  initial begin wait (test_start); if (test_name == "compat")       begin test_compat();       test_done = 1; end end
  initial begin wait (test_start); if (test_name == "rate_switch")  begin test_rate_switch();  test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_core")   begin test_reset_core();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_chan")   begin test_reset_chan();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_reg")    begin test_reset_reg();    test_done = 1; end end
  initial begin wait (test_start); if (test_name == "errors")       begin test_errors();       test_done = 1; end end
  initial begin wait (test_start); if (test_name == "full_slots")   begin test_full_slots();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "backpressure") begin test_backpressure(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "order")        begin test_order();        test_done = 1; end end
  initial begin wait (test_start); if (test_name == "collisions")   begin test_collisions();   test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_all")    begin test_reset_all();    test_done = 1; end end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, RUN_LIMIT_NS));
    dump_state();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
