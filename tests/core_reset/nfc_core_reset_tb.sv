// ============================================================================
// nfc_core_reset_tb.sv : core reset alone with phase results waiting
// ============================================================================
`timescale 1ns/1ps

module nfc_core_reset_tb;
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
  // Result crossing
  // ==========================================================================
  // The transfers of both crossings are sampled at the falling edge of each
  // side's tree clock, before the rising edge that makes them. The ports
  // close at the core edge where the reset synchronizer output falls, and
  // the units clear at the next one, so a pop or push at that next edge
  // still belongs to the time before the reset.
  wire core_tree   = dut.clk_core_tree;
  wire chan_tree   = dut.clk_chan_tree;
  wire core_closed = !dut.core_port_reset_n;
  wire result_push = dut.u_result_fifo.write_push && !dut.u_result_fifo.write_full;
  wire result_pop  = dut.u_result_fifo.read_pop && !dut.u_result_fifo.read_empty;
  wire desc_push   = dut.u_desc_fifo.write_push && !dut.u_desc_fifo.write_full;

  longint results_pushed     = 0;
  longint results_popped     = 0;
  longint popped_at_close    = 0;
  bit     last_closed        = 1'b1;
  bit     round_closed       = 1'b0;
  bit     header_since_reset = 1'b0;
  int     descs_after        = 0;
  int     results_answered   = 0;
  int     stale_results      = 0;
  int     stale_descs        = 0;
  bit     trace              = 1'b0;

  always @(negedge chan_tree) begin
    if (result_push) begin
      results_pushed++;
      if (trace) note($sformatf("result pushed, die %0d kind %0d", dut.u_result_fifo.write_data[6:3],
                                dut.u_result_fifo.write_data[2:0]));
    end
  end

  // Every descriptor returns one result. After the reset, a pop with no
  // descriptor of its own outstanding is a result from before the reset.
  always @(negedge core_tree) begin
    if (core_closed && !last_closed) begin
      if (result_pop) results_popped++;
      popped_at_close    = results_popped;
      round_closed       = 1'b1;
      header_since_reset = 1'b0;
      descs_after        = 0;
      results_answered   = 0;
    end else if (round_closed) begin
      if (result_pop) begin
        results_popped++;
        if (results_answered < descs_after) begin
          results_answered++;
        end else begin
          stale_results++;
          if (stale_results <= 10)
            note($sformatf("a result from before the core reset was popped (die %0d kind %0d)",
                           dut.u_result_fifo.read_data[6:3], dut.u_result_fifo.read_data[2:0]));
        end
      end
      if (desc_push) begin
        if (header_since_reset) begin
          descs_after++;
        end else begin
          stale_descs++;
          if (stale_descs <= 10) note("a descriptor was pushed after the core reset with no command taken since");
        end
      end
    end else if (result_pop) begin
      results_popped++;
    end
    if (trace && result_pop) note("result popped");
    last_closed = core_closed;
  end

  always @(negedge clk_core) if (core_open && cmd_valid && cmd_ready) header_since_reset = 1'b1;

  // ==========================================================================
  // Run state
  // ==========================================================================
  localparam real RUN_LIMIT_NS = 3000000.0;

  int  next_row     [NUM_DIES];
  int  next_block   [NUM_DIES];
  int  core_resets  = 0;
  bit  service_busy = 0;

  initial begin
    for (int d = 0; d < NUM_DIES; d++) begin
      next_row[d]   = 32'h00200 + 5 * d;
      next_block[d] = 32'h00900 + 3 * d;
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

  function automatic int program_vector(int dies);
    int vector;
    vector = vector_begin(OP_PROGRAM);
    for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_row(d));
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

  function automatic int read_factory(int dies);
    int vector;
    vector = vector_begin(OP_READ);
    for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_row(d));
    return vector_end();
  endfunction

  function automatic int erase_vector(int dies);
    int vector;
    vector = vector_begin(OP_ERASE);
    for (int d = 0; d < NUM_DIES; d++) if (dies[d]) vector_page(d, fresh_block_row(d));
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
        $display("    page %0d die %0d row %05h progress %0d bus %04h codec %04h results %0d", p,
                 pages[id].die, pages[id].row, pages[id].progress, pages[id].bus_sectors, pages[id].codec_sectors,
                 pages[id].results);
      end
    end
    $display("  submit queue %0d, service queue %0d, slots used %0d, cmd_ready %0d cpl_valid %0d phy_rate %0d",
             submit_queue.size(), service_queue.size(), slots_used(), cmd_ready, cpl_valid, phy_rate);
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

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic configure(input int sectors, input int die_rate, input int bus_wait);
    int ignored;
    u_reg.write(REG_CONTROL, sectors - 1);
    u_reg.write(REG_DIE_RATE, die_rate);
    u_reg.write(REG_BUS_WAIT, bus_wait);
    reg_settings.sectors  = sectors;
    reg_settings.die_rate = die_rate;
    reg_settings.bus_wait = bus_wait;

    // issued only while idle, so the old and new values never meet on the bus
    core_settings = reg_settings;
    u_reg.read(REG_SLOT_HELD, ignored);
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

  task automatic expect_status_bytes(input int vector);
    int value;
    int id;
    for (int p = 0; p < vectors[vector].count; p++) begin
      id = vectors[vector].first + p;
      u_reg.write(REG_STATUS_SELECT, (p << 4) | vectors[vector].slot);
      u_reg.read(REG_STATUS_BYTE, value);
      pages[id].status = value & 8'hFF;
      if (pages[id].status != planned_status(id))
        fail($sformatf("vector %0d page %0d (slot %0d die %0d): status byte %02h, expected %02h", vector, p,
                       vectors[vector].slot, pages[id].die, pages[id].status, planned_status(id)));
    end
  endtask

  // A vector that fails is a fault here already. Its slot is still released,
  // so that the run goes on and reports the rest.
  initial begin
    forever begin
      while (service_queue.size() == 0) @(posedge clk_reg);
      service_busy = 1;
      expect_status_bytes(service_queue[0]);
      u_reg.write(REG_SLOT_RELEASE, vectors[service_queue[0]].slot);
      slot_vector[vectors[service_queue[0]].slot] = -1;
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
    #(24.0);
    rst_chan_n = 1'b1;
    #(60.0);
    checks_on  = 1;
  endtask

  // A header not yet taken is offered again after the reset, and everything
  // the core had taken is lost.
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
    tag_flag          = 0;
    foreach (submit_queue[i]) begin
      vector = submit_queue[i];
      for (int p = 0; p < vectors[vector].count; p++) pages[vectors[vector].first + p].sectors = core_settings.sectors;
    end
  endtask

  // The reset falls at once, so that the caller sets its time against the
  // bus, and is released 0.41 of a period after a core edge.
  task automatic core_reset_now(input int cycles);
    rst_core_n       = 1'b0;
    lenient_until_ps = now_ps() + longint'(cycles * core_period * 1000.0) + 2_000_000;
    if (header_taken) core_fall_ns = $realtime;
    header_taken     = 0;
    core_reset_low   = 1;
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.41);
    core_resets++;
    forget_core();
    host_restart   = 1;
    rst_core_n     = 1'b1;
    core_reset_low = 0;
  endtask

  // ==========================================================================
  // Bus events
  // ==========================================================================
  // The last cycle of a read command, program confirm or erase phase: the
  // confirm byte latched on the rate that the round asks for.
  task automatic wait_confirm_cycle(input bit rate, input real limit_ns, output bit seen);
    real start;
    start = $realtime;
    seen  = 0;
    while (!seen && $realtime - start < limit_ns) begin
      if (rate) @(negedge clk_phy_slow);
      else @(negedge clk_phy_fast);
      if (phy_rate !== rate) continue;
      seen = phy_cle && phy_we && (phy_dq_out[7:0] == 8'h30 || phy_dq_out[7:0] == 8'h10 || phy_dq_out[7:0] == 8'hD0);
    end
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================
  // Dies 12 to 15 run at the compatibility rate, so that the traffic after
  // each reset needs rate switches, which wait for the outstanding-phase
  // count to drain.
  localparam int COMPAT_DIES = 16'hF000;

  int total_waiting     = 0;
  int total_discarded   = 0;
  int total_completed   = 0;
  int total_expected    = 0;
  int rounds_waiting    = 0;
  bit counted_lost [int];

  typedef struct {
    int progress;
    int bus_sectors;
    int codec_sectors;
    int results;
  } page_trace_t;

  task automatic run_round(input int number, input int cycles, input real offset_ns, input bit rate);
    int          waiting;
    int          discarded;
    int          completed;
    int          first_after;
    int          last_user [SLOTS];
    int          value;
    int          program_a;
    int          stale_before;
    int          stale_descs_before;
    int          lost [$];
    page_trace_t kept [int];
    bit          seen;
    real         start;

    // traffic on every die at both rates
    void'(read_factory(16'hFFFF));
    void'(program_vector(16'hFFFF));
    void'(erase_vector(16'h0F0F));
    void'(read_factory(16'hF0F0));
    #(1500.0 + real'(random_below(2000)));

    wait_confirm_cycle(rate, 40000.0, seen);
    if (!seen) fail($sformatf("round %0d: no confirm cycle at the %s rate", number, rate ? "compatibility" : "full"));
    #(offset_ns);
    stale_before       = stale_results;
    stale_descs_before = stale_descs;
    core_reset_now(cycles);
    foreach (vectors[v]) if (vectors[v].state == V_LOST && !counted_lost.exists(v)) begin
      lost.push_back(v);
      counted_lost[v] = 1;
    end

    // a core value read in the first register cycle after the reset
    u_reg.read(REG_SLOT_HELD, value);
    if (value != 0) fail($sformatf("round %0d: SLOT_HELD %08h in the first register cycle after the reset", number, value));

    start = $realtime;
    while (!cmd_ready && $realtime - start < 20000.0) @(negedge clk_core);
    if (!cmd_ready) fail($sformatf("round %0d: cmd_ready still low 20 us after the reset", number));
    waiting   = int'(results_pushed - popped_at_close) - total_discarded;
    discarded = waiting - (stale_results - stale_before);

    // the lost pages must not move from here on
    foreach (lost[i]) begin
      for (int p = 0; p < vectors[lost[i]].count; p++) begin
        kept[vectors[lost[i]].first + p] = '{pages[vectors[lost[i]].first + p].progress,
                                             pages[vectors[lost[i]].first + p].bus_sectors,
                                             pages[vectors[lost[i]].first + p].codec_sectors,
                                             pages[vectors[lost[i]].first + p].results};
      end
    end

    // traffic after the reset, on both rates
    first_after = vectors.size();
    program_a = program_vector(16'hF00F);
    void'(erase_vector(16'h0FF0));
    void'(read_again(program_a));
    void'(read_factory(16'h3C3C));
    wait_idle(200000.0);

    completed = 0;
    for (int s = 0; s < SLOTS; s++) last_user[s] = -1;
    for (int v = first_after; v < vectors.size(); v++) begin
      if (vectors[v].state == V_DONE && vectors[v].bitmap == 0) completed++;
      else fail($sformatf("round %0d: vector %0d after the reset ended in state %0d", number, v, vectors[v].state));
      if (vectors[v].slot >= 0) last_user[vectors[v].slot] = v;
    end
    for (int s = 0; s < SLOTS; s++) if (last_user[s] >= 0) expect_status_bytes(last_user[s]);
    check_statistics();
    u_reg.read(REG_SLOT_HELD, value);
    if (value != 0) fail($sformatf("round %0d: SLOT_HELD %08h after the traffic", number, value));

    foreach (kept[id]) begin
      if (pages[id].progress != kept[id].progress || pages[id].bus_sectors != kept[id].bus_sectors ||
          pages[id].codec_sectors != kept[id].codec_sectors || pages[id].results != kept[id].results)
        fail($sformatf("round %0d: page %0d of lost vector %0d moved after the reset", number, pages[id].index,
                       pages[id].vector));
    end

    total_waiting   += waiting;
    total_discarded += discarded;
    total_completed += completed;
    total_expected  += vectors.size() - first_after;
    if (waiting > 0) rounds_waiting++;
    $display("CORE_RESET round %0d rate %s cycles %0d offset_ps %0d lost %0d waiting %0d discarded %0d stale %0d completed %0d of %0d",
             number, rate ? "compat" : "full", cycles, int'(offset_ns * 1000.0), lost.size(), waiting, discarded,
             stale_results - stale_before, completed, vectors.size() - first_after);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // The reset falls up to one channel cycle after the negative edge of a
  // confirm cycle, in eight steps at each rate. Later than that the core has
  // taken the phase's result before it clears. Each case is held for 3 core
  // cycles (released while the crossings still run their unit reset) and
  // for 40 (released after it).
  initial begin
    int  seed;
    int  rounds;
    real step_ns;
    seed   = 1;
    rounds = 32;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    trace = $test$plusargs("trace");
    test_name = "core_reset";
    random_seed(seed);
    init_tables();

    power_up();
    configure(1, COMPAT_DIES, 16);
    for (int k = 0; k < rounds; k++) begin
      step_ns = (k % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD;
      run_round(k, (k % 4 < 2) ? 3 : 40, step_ns * real'((k / 4) % 8) / 8.0, k % 2);
    end

    // The crossing is judged once, after the port checks have been counted,
    // so that a run that only the crossing fails still goes to its end.
    $display("CORE_RESET port_errors %0d", errors);
    $display("CORE_RESET figures resets %0d waiting %0d rounds_waiting %0d discarded %0d stale %0d stale_descriptors %0d completed %0d of %0d",
             core_resets, total_waiting, rounds_waiting, total_discarded, stale_results, stale_descs,
             total_completed, total_expected);
    if (stale_results != 0 || stale_descs != 0)
      fail($sformatf("%0d results and %0d descriptors from before a core reset used after it", stale_results, stale_descs));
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
