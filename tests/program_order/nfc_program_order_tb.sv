// ============================================================================
// nfc_program_order_tb.sv : program buffer wait order, swept arrival
// ============================================================================
`timescale 1ns/1ps

module nfc_program_order_tb;
  import nfc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ns = core_period;
    #(0.313);
    forever begin
      core_rise_ps = now_ps();
      clk_core     = 1'b1;
      core_cycle   = core_cycle + 1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(0.177);
    forever begin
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

  nfc_tb_reg_driver u_reg (
    .clk_reg    (clk_reg),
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
  always @(cmd_ready or cpl_valid or cpl_data or ldpc_wr_req_valid or ldpc_wr_req_tag or ldpc_wr_ready or
           ldpc_rd_valid or ldpc_rd_data or ldpc_rd_tag or ldpc_rd_last or ldpc_rd_crc_err or ldpc_res_ready or
           ldpc_flush_req)
    if (checks_on && now_ps() != core_rise_ps) fail("a core-domain output moved between clk_core edges");

  always @(reg_ack or reg_rdata)
    if (checks_on && now_ps() != reg_rise_ps) fail("reg_ack or reg_rdata moved between clk_reg edges");

  // ==========================================================================
  // Buffer wait probes
  // ==========================================================================
  // Read for the figures only, never for the verdict. A take into buffer 0
  // waits behind buffer 1 when buffer 1 holds a sector of the same die. The
  // wait runs from the take edge to the edge of that sector's data-in
  // result. A wait of zero edges would set the take's wait flag while
  // buffer 1 goes free on the same edge, which the figures look for.
  localparam logic [1:0] PROGRAM_FREE    = 2'd0;
  localparam logic [1:0] PROGRAM_CHANNEL = 2'd3;
  localparam logic [2:0] KIND_DATA_IN    = 3'd3;

  wire       core_tree     = dut.clk_core_tree;
  wire       take_now      = dut.u_sched.u_buffers.fill_take;
  wire       take_into_one = dut.u_sched.u_buffers.free_target;
  wire [3:0] take_die      = dut.u_sched.u_buffers.fill_pointer;
  wire [1:0] state_one     = dut.u_sched.u_buffers.program_state[1];
  wire [3:0] owner_one     = dut.u_sched.u_buffers.program_owner[1];
  wire       data_in_back  = dut.u_sched.u_buffers.result_valid && !dut.u_sched.u_buffers.channel_reset &&
                             dut.u_sched.u_buffers.result_kind == KIND_DATA_IN &&
                             dut.u_sched.u_buffers.result_die == owner_one && state_one == PROGRAM_CHANNEL;

  int     takes_zero     = 0;
  int     waiting_takes  = 0;
  int     met_edges      = 0;
  int     results_one    = 0;
  longint closest_before = -1;
  longint closest_after  = -1;
  longint waiting_since  = -1;
  int     waiting_die    = -1;
  longint result_edge    [NUM_DIES] = '{default: -1};
  bit     trace          = 1'b0;

  function automatic void keep_least(inout longint least, input longint value);
    if (least < 0 || value < least) least = value;
  endfunction

  always @(negedge core_tree) begin
    longint edge_next;
    edge_next = core_cycle + 1;

    if (trace && take_now)
      note($sformatf("edge %0d: fill take, die %0d into buffer %0d, buffer 1 state %0d owner %0d", edge_next,
                     take_die, take_into_one, state_one, owner_one));
    if (trace && data_in_back) note($sformatf("edge %0d: data-in result of buffer 1, die %0d", edge_next, owner_one));
    if (trace && dut.u_sched.u_buffers.result_valid && dut.u_sched.u_buffers.result_kind == KIND_DATA_IN)
      note($sformatf("edge %0d: data-in result, die %0d", edge_next, dut.u_sched.u_buffers.result_die));

    if (checks_on && take_now && !take_into_one) begin
      takes_zero++;
      if (result_edge[take_die] >= 0) keep_least(closest_after, edge_next - result_edge[take_die]);
      if (state_one != PROGRAM_FREE && owner_one == take_die) begin
        waiting_takes++;
        if (data_in_back) begin
          met_edges++;
          keep_least(closest_before, 0);
        end else begin
          waiting_since = edge_next;
          waiting_die   = take_die;
        end
      end
    end

    if (checks_on && data_in_back) begin
      results_one++;
      result_edge[owner_one] = edge_next;
      if (waiting_since >= 0 && waiting_die == owner_one) keep_least(closest_before, edge_next - waiting_since);
      waiting_since = -1;
    end
  end

  // ==========================================================================
  // Scenario settings
  // ==========================================================================
  // The first program (P1) has one sector per page and holds buffer 0,
  // while the first sector of the second program (P2, another die) fills
  // buffer 1. P2's second sector then takes buffer 0 while its first is
  // still on the bus, and that take waits behind buffer 1. The third
  // program (P3) follows on P2's die.
  localparam int  DIE_FIRST       = 2;
  localparam int  DIE_SECOND      = 5;
  localparam int  T_WB_VALUE      = 112;
  localparam int  BUS_WAIT_VALUE  = 0;
  localparam real RUN_LIMIT_NS    = 400000.0;

  // Issue among 16 dies at one descriptor every three core cycles, and the
  // two crossings, are allowed 64 core cycles per phase. Intake, dispatch
  // and the head refill get another 64 per page.
  localparam int  PHASE_ALLOWANCE = 64;
  localparam int  PAGE_ALLOWANCE  = 64;

  int  offset       = 0;
  int  next_row     [NUM_DIES];
  bit  service_busy = 0;

  initial begin
    for (int d = 0; d < NUM_DIES; d++) next_row[d] = 32'h01000 + 64 * d;
  end

  // ==========================================================================
  // Time bound
  // ==========================================================================
  // One program page run alone: the ready/busy guard at its longest, each
  // sector's fill at one word per core cycle and its data-in phase, the
  // command, confirm and status phases with one idle cycle after each, and
  // the die's tWB and tPROG.
  function automatic real page_bound_ns(int sectors);
    real core_ns;
    real chan_ns;
    real guard_ns;
    real fill_ns;
    real data_in_ns;
    real command_ns;
    real confirm_ns;
    real status_ns;
    real allowance_ns;
    core_ns      = core_period;
    chan_ns      = FAST_PERIOD;
    guard_ns     = (1.25 * real'(T_WB_VALUE) + 6.0) * core_ns;
    fill_ns      = real'(CODEC_WORDS + 6) * core_ns;
    data_in_ns   = real'(1 + 2 + BUS_WAIT_VALUE + BUS_WORDS + 1) * chan_ns;
    command_ns   = real'(1 + 5 + 1) * chan_ns;
    confirm_ns   = real'(1 + 1) * chan_ns;
    status_ns    = real'(1 + BUS_WAIT_VALUE + 1 + phy_latency + 1) * chan_ns;
    allowance_ns = real'(PAGE_ALLOWANCE + (sectors + 3) * PHASE_ALLOWANCE) * core_ns;
    return guard_ns + real'(sectors) * (fill_ns + data_in_ns) + command_ns + confirm_ns + status_ns +
           twb_model_ns + tprog_ns + allowance_ns;
  endfunction

  // ==========================================================================
  // Vector builders
  // ==========================================================================
  function automatic int fresh_row(int die);
    next_row[die] = next_row[die] + 1;
    return next_row[die];
  endfunction

  function automatic int program_page(int die);
    int vector;
    vector = vector_begin(OP_PROGRAM);
    vector_page(die, fresh_row(die));
    return vector_end();
  endfunction

  function automatic int erase_blocks(int dies);
    int vector;
    vector = vector_begin(OP_ERASE);
    for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, next_row[d] & ~63);
    return vector_end();
  endfunction

  function automatic int read_pages(int sources [$]);
    int vector;
    int id;
    vector = vector_begin(OP_READ);
    foreach (sources[i]) begin
      id = vectors[sources[i]].first;
      vector_page(pages[id].die, pages[id].row);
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
        $display("    page %0d die %0d row %05h progress %0d bus %04h requested %04h", p, pages[id].die,
                 pages[id].row, pages[id].progress, pages[id].bus_sectors, pages[id].requested);
      end
    end
    $display("  submit queue %0d, slots used %0d, cmd_ready %0d cpl_valid %0d ldpc_wr_req_valid %0d",
             submit_queue.size(), slots_used(), cmd_ready, cpl_valid, ldpc_wr_req_valid);
  endtask

  // Each vector must be completed, without a failed page, within the bound
  // of its header transfer. A vector that no header transfer has taken
  // within the bound of its offer is missing as well.
  task automatic await_vectors(input int list [$], input real bound_ns, output real slowest_ns);
    real start;
    real taken    [int];
    bit  reported [int];
    bit  pending;
    start      = $realtime;
    slowest_ns = 0.0;
    forever begin
      @(negedge clk_core);
      pending = 0;
      foreach (list[i]) begin
        if (reported.exists(list[i])) continue;
        if (!taken.exists(list[i]) && vectors[list[i]].state >= V_ACCEPTED) taken[list[i]] = $realtime;
        if (vectors[list[i]].state == V_DONE) begin
          if ($realtime - taken[list[i]] > slowest_ns) slowest_ns = $realtime - taken[list[i]];
          if (vectors[list[i]].bitmap != 0 || vectors[list[i]].flags != 0)
            fail($sformatf("vector %0d completed with fail bitmap %016h and flags %03b", list[i],
                           vectors[list[i]].bitmap, vectors[list[i]].flags));
          reported[list[i]] = 1;
        end else if (taken.exists(list[i]) && $realtime - taken[list[i]] > bound_ns) begin
          fail($sformatf("vector %0d not completed %0.0f ns after its header was taken", list[i], bound_ns));
          reported[list[i]] = 1;
        end else if (!taken.exists(list[i]) && $realtime - start > bound_ns) begin
          fail($sformatf("vector %0d header not taken within %0.0f ns", list[i], bound_ns));
          reported[list[i]] = 1;
        end else begin
          pending = 1;
        end
      end
      if (!pending) break;
    end
    foreach (list[i]) if (vectors[list[i]].state != V_DONE) begin
      dump_state();
      break;
    end
  endtask

  function automatic int completed(int list [$]);
    int count;
    count = 0;
    foreach (list[i]) if (vectors[list[i]].state == V_DONE) count++;
    return count;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  // The SLOT_HELD read is served after the settings copy has landed
  task automatic write_settings(input int sectors);
    int ignored;
    u_reg.write(REG_CONTROL, sectors - 1);
    u_reg.write(REG_T_WB, T_WB_VALUE);
    u_reg.write(REG_BUS_WAIT, BUS_WAIT_VALUE);
    reg_settings.sectors  = sectors;
    reg_settings.t_wb     = T_WB_VALUE;
    reg_settings.bus_wait = BUS_WAIT_VALUE;
    u_reg.read(REG_SLOT_HELD, ignored);
    core_settings = reg_settings;
  endtask

  // Sectors per page alone, in the middle of traffic. A running page keeps
  // its count, and pages that start after the copy take the new one.
  task automatic set_sectors(input int sectors);
    int ignored;
    u_reg.write(REG_CONTROL, sectors - 1);
    reg_settings.sectors = sectors;
    u_reg.read(REG_SLOT_HELD, ignored);
    core_settings = reg_settings;
  endtask

  task automatic check_statistics();
    int value;
    u_reg.read_counters();
    for (int d = 0; d < NUM_DIES; d++) begin
      value = u_reg.counter_value[d];
      if (value[15:0] != expected_ops[d] || value[31:16] != expected_failed[d])
        fail($sformatf("die %0d: DIE_COUNT_A %0d operations %0d failed, expected %0d and %0d",
                       d, value[15:0], value[31:16], expected_ops[d], expected_failed[d]));
    end
  endtask

  task automatic expect_status_bytes(input int vector);
    int value;
    int id;
    for (int p = 0; p < vectors[vector].count; p++) begin
      id = vectors[vector].first + p;
      u_reg.write(REG_STATUS_SELECT, (p << 4) | vectors[vector].slot);
      u_reg.read(REG_STATUS_BYTE, value);
      if ((value & 8'hFF) != planned_status(id))
        fail($sformatf("vector %0d page %0d (slot %0d die %0d): status byte %02h, expected %02h", vector, p,
                       vectors[vector].slot, pages[id].die, value & 8'hFF, planned_status(id)));
    end
  endtask

  // A failed vector is already a fault here. Its slot is still released so
  // that the run reaches its figures.
  initial begin
    forever begin
      while (service_queue.size() == 0) @(posedge clk_reg);
      service_busy = 1;
      u_reg.write(REG_SLOT_RELEASE, vectors[service_queue[0]].slot);
      slot_vector[vectors[service_queue[0]].slot] = -1;
      void'(service_queue.pop_front());
      service_busy = 0;
    end
  end

  // ==========================================================================
  // Die contents
  // ==========================================================================
  // The die model keeps the bus image of every programmed sector. Each
  // program page must hold its own version in every sector.
  task automatic check_array(input int vector);
    sector_t expected;
    int      id;
    int      key;
    int      source;
    id  = vectors[vector].first;
    key = row_key(pages[id].die, pages[id].row);
    if (!row_state.exists(key) || row_state[key] != pages[id].version) begin
      fail($sformatf("die %0d row %05h: holds version %0d, expected %0d", pages[id].die, pages[id].row,
                     row_state.exists(key) ? row_state[key] : -1, pages[id].version));
      return;
    end
    for (int s = 0; s < pages[id].sectors; s++) begin
      source = sector_source(pages[id].die, pages[id].row, s);
      if (source < 0) begin
        fail($sformatf("die %0d row %05h: sector %0d not programmed", pages[id].die, pages[id].row, s));
        continue;
      end
      encode_sector(pages[id].die, pages[id].row, s, pages[id].version, expected);
      for (int k = 0; k < BUS_WORDS; k++) begin
        if (nand_pool[source + k] != expected[k]) begin
          fail($sformatf("die %0d row %05h sector %0d word %0d: %04h, expected %04h", pages[id].die,
                         pages[id].row, s, k, nand_pool[source + k], expected[k]));
          break;
        end
      end
    end
  endtask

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
    #(24.0);
    rst_chan_n = 1'b1;
    #(60.0);
    checks_on  = 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int  seed;
    int  erase;
    int  first;
    int  second;
    int  third;
    int  back_two;
    int  back_one;
    int  value;
    int  programs [$];
    real bound_ns;
    real slowest_ns;
    real ignored_ns;

    seed = 1;
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_name = "program_order";
    random_seed(seed);
    init_tables();
    power_up();
    write_settings(1);

    // Erasing the blocks also ends each die's first-operation guard. The
    // erase and the reads are held to two program pages of two sectors,
    // which covers their tBERS and tR and their two pages.
    erase = erase_blocks((1 << DIE_FIRST) | (1 << DIE_SECOND));
    await_vectors('{erase}, 2.0 * page_bound_ns(2), ignored_ns);

    // P1 holds buffer 0 with its one sector. The codec keeps back all but
    // the first 40 words, so the channel stays free for P2's command phase.
    first = program_page(DIE_FIRST);
    while (vectors[first].state < V_ACCEPTED) @(negedge clk_core);
    wr_hold_tag = vectors[first].slot << 10;
    while (pages[vectors[first].first].progress < P_STARTED) @(negedge clk_core);
    set_sectors(2);

    // P2 and P3 on the second die. P1's words go on at the swept offset
    // after P2's command phase.
    second = program_page(DIE_SECOND);
    third  = program_page(DIE_SECOND);
    while (pages[vectors[second].first].progress < P_STARTED) @(negedge clk_core);
    repeat (offset) @(posedge clk_core);
    if (trace) note("program words of P1 released");
    wr_hold_tag = -1;
    programs = '{first, second, third};
    bound_ns = page_bound_ns(1) + 2.0 * page_bound_ns(2);
    await_vectors(programs, bound_ns, slowest_ns);

    // Status bytes before the slots are used again
    foreach (programs[i]) if (vectors[programs[i]].state == V_DONE) expect_status_bytes(programs[i]);
    foreach (programs[i]) check_array(programs[i]);

    // Read back through the block at each page's own sector count
    back_two = read_pages('{second, third});
    await_vectors('{back_two}, 2.0 * page_bound_ns(2), ignored_ns);
    set_sectors(1);
    back_one = read_pages('{first});
    await_vectors('{back_one}, 2.0 * page_bound_ns(1), ignored_ns);
    check_statistics();
    u_reg.read(REG_SLOT_HELD, value);
    if (value != 0) fail($sformatf("SLOT_HELD %08h at the end of the run", value));

    $display("PROGRAM_ORDER run offset %0d completed %0d of %0d slowest_ns %0d bound_ns %0d port_errors %0d",
             offset, completed(programs), programs.size(), int'(slowest_ns), int'(bound_ns), errors);
    $display("PROGRAM_ORDER figures offset %0d takes_zero %0d waiting %0d met %0d results_one %0d closest_before %0d closest_after %0d",
             offset, takes_zero, waiting_takes, met_edges, results_one, closest_before, closest_after);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", RUN_LIMIT_NS));
    dump_state();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
