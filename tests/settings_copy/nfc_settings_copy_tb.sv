// ============================================================================
// nfc_settings_copy_tb.sv : guard and busy timeout under settings writes
// ============================================================================
`timescale 1ns/1ps

module nfc_settings_copy_tb;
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
  // Case settings
  // ==========================================================================
  localparam int  GUARD_DIE           = 5;
  localparam int  TIMEOUT_DIE         = 9;
  localparam int  GUARD_T_WB          = 400;
  localparam int  TIMEOUT_CYCLES      = 16000;
  localparam int  BUS_WAIT_VALUE      = 16;
  localparam real GUARD_WRITES_NS     = 1000.0;
  localparam real TIMEOUT_WRITES_NS   = 40000.0;
  localparam real BUSY_NS             = 60000.0;
  localparam real RUN_LIMIT_NS        = 200000.0;

  // Write spacing, start to start. A write takes three register cycles and
  // the gap adds 0 to 2 cycles in the guard case and 27 to 57 in the
  // timeout case.
  localparam real GUARD_SPACING_MIN   = 30.0;
  localparam real GUARD_SPACING_MAX   = 50.0;
  localparam real TIMEOUT_SPACING_MIN = 300.0;
  localparam real TIMEOUT_SPACING_MAX = 600.0;

  // Core cycles allowed outside the guard and the timeout themselves. The
  // guard path is the result crossing, the issue steps and the descriptor
  // crossing, 14 cycles on the design at full rate. The timeout path is the
  // result crossing, the status hand-off and the 5 cycles of the completion
  // unit, 8 cycles on the design.
  localparam int  GUARD_PATH_CYCLES   = 32;
  localparam int  TIMEOUT_PATH_CYCLES = 24;

  int  next_row [NUM_DIES];

  initial for (int d = 0; d < NUM_DIES; d++) next_row[d] = 32'h00300 + 7 * d;

  function automatic int fresh_row(int die);
    next_row[die] = next_row[die] + 1;
    return next_row[die];
  endfunction

  function automatic int read_one(int die);
    void'(vector_begin(OP_READ));
    vector_page(die, fresh_row(die));
    return vector_end();
  endfunction

  // ==========================================================================
  // Bus watch
  // ==========================================================================
  // One die is watched at a time, sampled on the channel clock as the NAND
  // model samples it.
  int  watch_die      = -1;
  bit  confirm_seen   = 0;
  real confirm_end_ns = -1.0;
  real next_phase_ns  = -1.0;
  int  next_command   = -1;

  function automatic void watch_reset(int die);
    watch_die      = die;
    confirm_seen   = 0;
    confirm_end_ns = -1.0;
    next_phase_ns  = -1.0;
    next_command   = -1;
  endfunction

  function automatic void watch_cycle();
    real now;
    now = $realtime;
    if (watch_die < 0) return;
    if (!phy_ce_n[watch_die]) begin
      if (confirm_end_ns >= 0.0 && next_phase_ns < 0.0) next_phase_ns = now;
      if (phy_cle && phy_we) begin
        if (!confirm_seen && phy_dq_out[7:0] == 8'h30) confirm_seen = 1;
        if (next_phase_ns >= 0.0 && next_command < 0) next_command = phy_dq_out[7:0];
      end
    end else if (confirm_seen && confirm_end_ns < 0.0) begin
      confirm_end_ns = now;
    end
  endfunction

  always @(negedge clk_phy_fast) if (phy_rate === 1'b0) watch_cycle();
  always @(negedge clk_phy_slow) if (phy_rate === 1'b1) watch_cycle();

  // cpl_valid rises at a core edge, half a period before this sample
  real cpl_rise_ns = -1.0;
  bit  last_cpl    = 0;

  always @(negedge clk_core) begin
    if (cpl_valid && !last_cpl && cpl_rise_ns < 0.0) cpl_rise_ns = $realtime - core_period / 2.0;
    last_cpl = cpl_valid;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic bit traffic_idle();
    foreach (vectors[v]) if (vectors[v].state == V_SENDING || vectors[v].state == V_ACCEPTED) return 0;
    return submit_queue.size() == 0;
  endfunction

  task automatic wait_idle(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (!traffic_idle() && $realtime - start < limit_ns) #(50.0);
    if (!traffic_idle()) fail($sformatf("%s: traffic did not drain within %0.0f ns", what, limit_ns));
  endtask

  task automatic wait_confirm_end(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (confirm_end_ns < 0.0 && $realtime - start < limit_ns) @(posedge clk_core);
    if (confirm_end_ns < 0.0) fail($sformatf("%s: no 30h phase on die %0d within %0.0f ns", what, watch_die, limit_ns));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  // Written once the core runs on the reset values, so that the timeout case
  // also meets a BUSY_TIMEOUT lowered by a copy from FFFFFFh.
  task automatic configure();
    int value;
    u_reg.write(REG_CONTROL, 0);
    u_reg.write(REG_DIE_RATE, 0);
    u_reg.write(REG_T_WB, GUARD_T_WB);
    u_reg.write(REG_BUSY_TIMEOUT, TIMEOUT_CYCLES);
    u_reg.write(REG_BUS_WAIT, BUS_WAIT_VALUE);
    reg_settings  = '{1, 0, GUARD_T_WB, TIMEOUT_CYCLES, BUS_WAIT_VALUE, 1'b0};

    // a core value read lands after the copy
    u_reg.read(REG_SLOT_HELD, value);
    if (value != 0) fail($sformatf("SLOT_HELD %08h after the settings writes", value));
    core_settings = reg_settings;
  endtask

  // BUS_WAIT written with its own value
  int  writes      = 0;
  real write_first = -1.0;
  real write_last  = -1.0;
  real spacing_min = 0.0;
  real spacing_max = 0.0;
  bit  writing     = 0;

  task automatic settings_writes(input real span_ns, input real spacing_low, input real spacing_high);
    int  gap_min;
    int  gap_max;
    real start;
    real done;
    real previous;
    gap_min     = int'(spacing_low / REG_PERIOD) - 3;
    gap_max     = int'(spacing_high / REG_PERIOD) - 3;
    writing     = 1;
    writes      = 0;
    start       = $realtime;
    previous    = -1.0;
    spacing_min = 1.0e9;
    spacing_max = 0.0;
    while ($realtime - start < span_ns) begin
      u_reg.write(REG_BUS_WAIT, BUS_WAIT_VALUE);
      done = $realtime;
      if (previous >= 0.0) begin
        if (done - previous < spacing_min) spacing_min = done - previous;
        if (done - previous > spacing_max) spacing_max = done - previous;
      end
      if (writes == 0) write_first = done - start;
      write_last = done - start;
      previous   = done;
      writes++;
      repeat (gap_min + random_below(gap_max - gap_min + 1)) @(posedge clk_reg);
    end
    writing = 0;
  endtask

  task automatic wait_writes();
    while (writing) @(posedge clk_reg);
  endtask

  // A case whose writes did not cover their span proves nothing
  function automatic void check_writes(string name, real span_ns, real spacing_low, real spacing_high);
    int least;
    least = int'(span_ns / spacing_high);
    if (writes < least)
      fail($sformatf("%s: %0d settings writes, expected at least %0d", name, writes, least));
    else if (spacing_min < spacing_low - 0.5 || spacing_max > spacing_high + 0.5)
      fail($sformatf("%s: writes %0.0f to %0.0f ns apart, expected %0.0f to %0.0f", name, spacing_min, spacing_max,
                     spacing_low, spacing_high));
    else if (write_last < span_ns - spacing_high)
      fail($sformatf("%s: last write %0.0f ns into a span of %0.0f ns", name, write_last, span_ns));
  endfunction

  function automatic string write_summary();
    if (writes < 2) return $sformatf("writes %0d", writes);
    return $sformatf("writes %0d first %0.0f last %0.0f spacing %0.0f to %0.0f", writes, write_first, write_last,
                     spacing_min, spacing_max);
  endfunction

  // ==========================================================================
  // Bounds
  // ==========================================================================
  // Upper bounds of the guard and the timeout alone, in core cycles
  function automatic int guard_upper(int t_wb);
    return (5 * t_wb) / 4 + 6;
  endfunction

  function automatic int timeout_upper(int busy_timeout);
    return (17 * busy_timeout) / 16 + 18;
  endfunction

  function automatic void figure(string name, real measured_ns, int lower, int upper, string extra);
    real cycles;
    cycles = measured_ns / core_period;
    $display("SETTINGS_COPY FIGURE %s ns %0.1f cycles %0.1f lower %0d upper %0d %s", name, measured_ns, cycles,
             lower, upper, extra);
    if (cycles < real'(lower))
      fail($sformatf("%s: %0.1f core cycles, below the lower bound of %0d", name, cycles, lower));
    if (cycles > real'(upper))
      fail($sformatf("%s: %0.1f core cycles, above the upper bound of %0d", name, cycles, upper));
  endfunction

  // ==========================================================================
  // Guard case
  // ==========================================================================
  // The die never pulls ready/busy low, so only the guard holds the data out
  // phase back.
  task automatic guard_case(input string name, input bit with_writes);
    int  vector;
    real start;
    real measured;

    silent_percent = 100;
    watch_reset(GUARD_DIE);
    vector = read_one(GUARD_DIE);
    wait_confirm_end(40000.0, name);
    writes = 0;
    if (with_writes && confirm_end_ns >= 0.0)
      fork settings_writes(GUARD_WRITES_NS, GUARD_SPACING_MIN, GUARD_SPACING_MAX); join_none

    start = $realtime;
    while (next_phase_ns < 0.0 && $realtime - start < 20000.0) @(posedge clk_core);
    wait_writes();
    wait_idle(20000.0, name);
    silent_percent = 0;

    if (confirm_end_ns < 0.0) return;
    if (next_phase_ns < 0.0) begin
      fail($sformatf("%s: no phase on die %0d within 20 us of the 30h phase", name, GUARD_DIE));
      return;
    end
    if (next_command != 8'h05)
      fail($sformatf("%s: the phase after 30h began with command %02h, expected 05h", name, next_command));
    if (vectors[vector].state != V_DONE || vectors[vector].bitmap != 0)
      fail($sformatf("%s: read completed in state %0d with fail bitmap %016h", name, vectors[vector].state,
                     vectors[vector].bitmap));
    if (with_writes) check_writes(name, GUARD_WRITES_NS, GUARD_SPACING_MIN, GUARD_SPACING_MAX);
    measured = next_phase_ns - confirm_end_ns;
    figure(name, measured, GUARD_T_WB, guard_upper(GUARD_T_WB) + GUARD_PATH_CYCLES, write_summary());
  endtask

  // ==========================================================================
  // Timeout case
  // ==========================================================================
  // The die pulls ready/busy low 50 ns after the 30h and stays busy for
  // 60 us, so the page must time out with status 85h.
  task automatic timeout_case(input string name);
    int  vector;
    int  slot;
    int  value;
    real start;
    real measured;

    twb_model_ns   = 50.0;
    twb_model_full = 1;
    tr_ns          = BUSY_NS;
    stuck_die      = TIMEOUT_DIE;
    stuck_row      = next_row[TIMEOUT_DIE] + 1;
    watch_reset(TIMEOUT_DIE);
    cpl_rise_ns    = -1.0;
    vector         = read_one(TIMEOUT_DIE);
    stuck_die      = -1;
    vectors[vector].hold = 1;

    // The model keeps a timed-out page's die busy until released. Release
    // it at once, so that ready/busy rises BUSY_NS after the 30h.
    fork
      begin
        real since;
        since = $realtime;
        while (!u_nand.busy_stuck[TIMEOUT_DIE] && $realtime - since < 40000.0) @(posedge clk_core);
        u_nand.release_stuck(TIMEOUT_DIE);
      end
    join_none

    wait_confirm_end(40000.0, name);
    if (confirm_end_ns < 0.0) return;
    fork settings_writes(TIMEOUT_WRITES_NS, TIMEOUT_SPACING_MIN, TIMEOUT_SPACING_MAX); join_none

    start = $realtime;
    while (cpl_rise_ns < 0.0 && $realtime - start < 2.0 * BUSY_NS) @(posedge clk_core);
    wait_writes();
    wait_idle(1000.0, name);
    if (cpl_rise_ns < 0.0) begin
      fail($sformatf("%s: no completion within %0.0f ns of the 30h phase", name, 2.0 * BUSY_NS));
      return;
    end
    if (next_phase_ns >= 0.0 && next_phase_ns < cpl_rise_ns)
      fail($sformatf("%s: a phase began on the busy die %0.0f ns after the 30h phase", name,
                     next_phase_ns - confirm_end_ns));
    if (vectors[vector].state != V_DONE || vectors[vector].bitmap != 1 || vectors[vector].flags != 3'b010)
      fail($sformatf("%s: completed in state %0d with fail bitmap %016h and flags %03b, expected a timeout", name,
                     vectors[vector].state, vectors[vector].bitmap, vectors[vector].flags));

    // status byte, counters and slot
    slot = vectors[vector].slot;
    u_reg.write(REG_STATUS_SELECT, slot);
    u_reg.read(REG_STATUS_BYTE, value);
    if (value[7:0] != 8'h85) fail($sformatf("%s: status byte %02h, expected 85h", name, value[7:0]));
    u_reg.read(REG_DIE_COUNT_A + 4 * TIMEOUT_DIE, value);
    if (value[31:16] != 1) fail($sformatf("%s: DIE_COUNT_A %08h, expected one failed page", name, value));
    u_reg.read(REG_DIE_COUNT_B + 4 * TIMEOUT_DIE, value);
    if (value[31:16] != 1) fail($sformatf("%s: DIE_COUNT_B %08h, expected one busy timeout", name, value));
    u_reg.write(REG_SLOT_RELEASE, slot);
    slot_vector[slot] = -1;
    u_reg.read(REG_SLOT_HELD, value);
    if (value != 0) fail($sformatf("%s: SLOT_HELD %08h after the release", name, value));

    check_writes(name, TIMEOUT_WRITES_NS, TIMEOUT_SPACING_MIN, TIMEOUT_SPACING_MAX);
    measured = cpl_rise_ns - confirm_end_ns;
    figure(name, measured, TIMEOUT_CYCLES, timeout_upper(TIMEOUT_CYCLES) + TIMEOUT_PATH_CYCLES, write_summary());
  endtask

  // ==========================================================================
  // Run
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

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "settings_copy";
    random_seed(seed);
    init_tables();

    power_up();
    configure();
    $display("SETTINGS_COPY bounds guard at least %0d, at most 1.25 x %0d + 6 = %0d and %0d path cycles",
             GUARD_T_WB, GUARD_T_WB, guard_upper(GUARD_T_WB), GUARD_PATH_CYCLES);
    $display("SETTINGS_COPY bounds timeout at least %0d, at most 1.0625 x %0d + 18 = %0d and %0d path cycles",
             TIMEOUT_CYCLES, TIMEOUT_CYCLES, timeout_upper(TIMEOUT_CYCLES), TIMEOUT_PATH_CYCLES);

    guard_case("guard_reference", 0);
    guard_case("guard", 1);
    timeout_case("timeout");

    $display("SETTINGS_COPY port_errors %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", RUN_LIMIT_NS));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
