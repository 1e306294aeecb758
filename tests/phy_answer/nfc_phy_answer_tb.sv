// ============================================================================
// nfc_phy_answer_tb.sv : PHY words that answer no read strobe
// ============================================================================
`timescale 1ns/1ps

module nfc_phy_answer_tb;
  import nfc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period  = 1.0;
  real  fast_period  = 1.25;
  real  slow_period  = 3.0;
  real  reg_period   = 10.0;
  real  scan_period  = 10.0;
  logic clk_core     = 1'b0;
  logic clk_phy_fast = 1'b0;
  logic clk_phy_slow = 1'b0;
  logic clk_reg      = 1'b0;
  logic clk_scan     = 1'b0;

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    void'($value$plusargs("fast_ns=%f", fast_period));
    void'($value$plusargs("slow_ns=%f", slow_period));
    void'($value$plusargs("reg_ns=%f", reg_period));
    core_period_ns = core_period;
  end

  initial begin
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
      #(fast_period / 2.0);
      clk_phy_fast = 1'b0;
      #(fast_period / 2.0);
    end
  end

  initial begin
    #(0.411);
    forever begin
      slow_rise_ps = now_ps();
      clk_phy_slow = 1'b1;
      #(slow_period / 2.0);
      clk_phy_slow = 1'b0;
      #(slow_period / 2.0);
    end
  end

  initial begin
    #(1.093);
    forever begin
      reg_rise_ps = now_ps();
      clk_reg     = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    #(2.719);
    forever begin
      scan_rise_ps = now_ps();
      clk_scan     = 1'b1;
      #(scan_period / 2.0);
      clk_scan = 1'b0;
      #(scan_period / 2.0);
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
  logic [15:0] nand_dq_in;
  logic        nand_dq_in_valid;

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
    .phy_dq_in       (nand_dq_in),
    .phy_dq_in_valid (nand_dq_in_valid),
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
  // PHY answer path
  // ==========================================================================
  // The NAND model answers each read strobe with one word. A case lays its own
  // words over those answers: the requested word of the phase takes the
  // case's value, and one stray word is added in a cycle in which the model
  // returns nothing.
  localparam int SCRIPT_NONE         = 0;
  localparam int SCRIPT_AFTER_STATUS = 1;
  localparam int SCRIPT_BEFORE_READ  = 2;
  localparam int SCRIPT_DATA_OUT     = 3;

  // The path acts just after the falling edge, once the NAND model has set
  // its word for the cycle. Reading the model in the same time step would
  // race with it.
  localparam real SETTLE_NS = 0.01;

  bit          override      = 1'b0;
  logic [15:0] override_word = 16'h0000;

  assign phy_dq_in       = override ? override_word : nand_dq_in;
  assign phy_dq_in_valid = override | nand_dq_in_valid;

  int          script        = SCRIPT_NONE;
  int          script_die    = 0;
  int          stage         = 0;
  logic [15:0] answer_word   = 16'h0000;
  logic [15:0] stray_word    = 16'h0000;

  longint      cycle         = 0;
  longint      strobe_at     = -1;
  longint      answer_at     = -1;
  longint      stray_at      = -1;
  bit          stray_ce_low  = 1'b0;
  bit          answer_ce_low = 1'b0;
  int          collisions    = 0;

  function automatic bit selected(int die);
    logic [NUM_DIES-1:0] pattern;
    pattern      = '1;
    pattern[die] = 1'b0;
    return phy_ce_n === pattern;
  endfunction

  function automatic bit command_seen(logic [7:0] value);
    return selected(script_die) && phy_cle === 1'b1 && phy_we === 1'b1 && phy_dq_out[7:0] === value;
  endfunction

  function automatic bit strobe_seen();
    return selected(script_die) && phy_re === 1'b1;
  endfunction

  function automatic void add_stray();
    if (nand_dq_in_valid) collisions++;
    override      = 1'b1;
    override_word = stray_word;
    stray_at      = cycle;
    stray_ce_low  = selected(script_die);
  endfunction

  function automatic void replace_answer();
    override      = 1'b1;
    override_word = answer_word;
    answer_at     = cycle;
    answer_ce_low = selected(script_die);
  endfunction

  // Word after the status word
  function automatic void after_status();
    case (stage)
      0: if (command_seen(8'h70)) stage = 1;
      1: if (strobe_seen()) begin
        strobe_at = cycle;
        stage     = 2;
      end
      2: if (nand_dq_in_valid) begin
        replace_answer();
        stage = 3;
      end
      3: begin
        add_stray();
        stage = 4;
      end
      default: ;
    endcase
  endfunction

  // Word in the cycle of command 70h
  function automatic void before_read();
    case (stage)
      0: if (command_seen(8'h70)) begin
        add_stray();
        stage = 1;
      end
      1: if (strobe_seen()) begin
        strobe_at = cycle;
        stage     = 2;
      end
      2: if (nand_dq_in_valid) begin
        replace_answer();
        stage = 3;
      end
      default: ;
    endcase
  endfunction

  // Word in the cycle of command E0h
  function automatic void data_out();
    case (stage)
      0: if (command_seen(8'hE0)) begin
        add_stray();
        stage = 1;
      end
      1: if (strobe_seen()) begin
        strobe_at = cycle;
        stage     = 2;
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk_phy_fast) begin
    #(SETTLE_NS);
    cycle++;
    override = 1'b0;
    if (checks_on && phy_rate !== 1'b0) fail("channel left the full rate");
    case (script)
      SCRIPT_AFTER_STATUS: after_status();
      SCRIPT_BEFORE_READ:  before_read();
      SCRIPT_DATA_OUT:     data_out();
      default: ;
    endcase
  end

  // ==========================================================================
  // Core port records
  // ==========================================================================
  logic [95:0] completion     = '0;
  int          completions    = 0;
  int          crc_flag_words = 0;

  always @(negedge clk_core) begin
    if (cpl_valid && cpl_ready) begin
      completion = cpl_data;
      completions++;
    end
    if (ldpc_rd_valid && ldpc_rd_ready && ldpc_rd_crc_err) crc_flag_words++;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  typedef struct {
    string       name;
    int          script;
    int          opcode;
    int          die;
    int          row;
    int          bus_wait;
    int          latency;
    logic [15:0] answer;
    logic [15:0] stray;
  } case_t;

  // name                          script               opcode    die  row       wait  latency  answer    stray
  case_t cases [4] = '{
    '{"word_after_status",         SCRIPT_AFTER_STATUS, OP_ERASE, 1,   32'h09040, 4,    3,       16'hD0F4, 16'hA627},
    '{"word_before_read",          SCRIPT_BEFORE_READ,  OP_ERASE, 2,   32'h09080, 0,    2,       16'hC6C2, 16'hC661},
    '{"word_before_read_latency8", SCRIPT_BEFORE_READ,  OP_ERASE, 2,   32'h090C0, 0,    8,       16'hC6C2, 16'hC661},
    '{"data_out_stray",            SCRIPT_DATA_OUT,     OP_READ,  3,   32'h01234, 0,    3,       16'h0000, 16'h3B5D}
  };

  case_t chosen;
  int    vector       = -1;
  bit    done         = 1'b0;
  bit    results_read = 1'b0;
  int    status       = 0;
  int    held         = 0;
  int    count_a      = 0;
  int    count_b      = 0;
  bit    reported     = 1'b0;
  string reasons [$];

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic configure(input int bus_wait);
    int ignored;
    u_reg.write(REG_CONTROL, 0);
    u_reg.write(REG_DIE_RATE, 0);
    u_reg.write(REG_BUS_WAIT, bus_wait);
    reg_settings.sectors  = 1;
    reg_settings.die_rate = 0;
    reg_settings.bus_wait = bus_wait;

    // issued before any traffic, so the old and new values never meet on the bus
    core_settings = reg_settings;
    u_reg.read(REG_SLOT_HELD, ignored);
  endtask

  task automatic read_results();
    int slot;
    slot = vectors[vector].slot;
    u_reg.write(REG_STATUS_SELECT, slot);
    u_reg.read(REG_STATUS_BYTE, status);
    status = status & 8'hFF;
    u_reg.read(REG_SLOT_HELD, held);
    held = (held >> slot) & 1;
    u_reg.read(REG_DIE_COUNT_A + 4 * chosen.die, count_a);
    u_reg.read(REG_DIE_COUNT_B + 4 * chosen.die, count_b);
    results_read = 1'b1;
    if (held != 0) u_reg.write(REG_SLOT_RELEASE, slot);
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
  // Verdict
  // ==========================================================================
  function automatic string byte_text(bit known, int value);
    return known ? $sformatf("%02hh", value[7:0]) : "none";
  endfunction

  function automatic string word_text(bit known, int value);
    return known ? $sformatf("%08h", value) : "none";
  endfunction

  function automatic string count_text(bit known, int value);
    return known ? $sformatf("%0d", value) : "none";
  endfunction

  function automatic string offset_text(longint at);
    return (at < 0 || strobe_at < 0) ? "none" : $sformatf("%0d", at - strobe_at);
  endfunction

  function automatic void expect_true(bit condition, string reason);
    if (!condition) reasons.push_back(reason);
  endfunction

  function automatic void judge();
    bit crc_flag;
    bit fail_bit;
    int failed;
    fail_bit = completion[0];
    failed   = completion[90:84];
    crc_flag = completion[93];

    expect_true(done && completions == 1, $sformatf("%0d completions, expected 1", completions));
    expect_true(results_read && status == 8'h80, $sformatf("status byte %s, expected 80h", byte_text(results_read, status)));
    expect_true(completions == 1 && !fail_bit && failed == 0, $sformatf("fail bit %0d and failed count %0d", fail_bit, failed));
    expect_true(results_read && held == 0, $sformatf("slot held %s", count_text(results_read, held)));
    expect_true(results_read && count_a[15:0] == 1 && count_a[31:16] == 0,
                $sformatf("DIE_COUNT_A %s, expected 1 completed and 0 failed", word_text(results_read, count_a)));
    expect_true(results_read && count_b[15:0] == 0,
                $sformatf("DIE_COUNT_B %s, expected no CRC error", word_text(results_read, count_b)));
    expect_true(!crc_flag && crc_flag_words == 0,
                $sformatf("CRC flag %0d on the completion, %0d codec words flagged", crc_flag, crc_flag_words));
    expect_true(collisions == 0, "a case word met a word of the NAND model");
    if (stray_at < 0 || strobe_at < 0) begin
      reasons.push_back("the stray word was never presented");
    end else begin
      expect_true(stray_ce_low, "chip enable was high when the stray word was presented");
      if (chosen.script == SCRIPT_AFTER_STATUS)
        expect_true(stray_at == answer_at + 1, "the stray word did not follow the requested word");
      else
        expect_true(stray_at < strobe_at, "the stray word did not come before the first read strobe");
    end
    if (chosen.script != SCRIPT_DATA_OUT) begin
      expect_true(answer_at >= 0 && answer_at - strobe_at == chosen.latency, "the requested word did not return at the set latency");
      expect_true(answer_ce_low, "chip enable rose before the requested word returned");
    end
    expect_true(errors == 0, $sformatf("%0d bench errors", errors));
  endfunction

  function automatic void report(string ending);
    string verdict;
    string line;
    bit    completed;
    if (reported) return;
    reported = 1'b1;
    if (ending != "") reasons.push_back(ending);
    else judge();
    completed = completions > 0;

    $display("FIGURE phy_answer_%s_status %s", chosen.name, byte_text(results_read, status));
    line = $sformatf("PHY_ANSWER case %s figures status %s fail_bit %s failed_count %s slot_held %s", chosen.name,
                     byte_text(results_read, status), count_text(completed, int'(completion[0])),
                     count_text(completed, int'(completion[90:84])), count_text(results_read, held));
    line = {line, $sformatf(" die_count_a %s die_count_b %s crc_words %0d", word_text(results_read, count_a),
                            word_text(results_read, count_b), crc_flag_words)};
    line = {line, $sformatf(" stray_offset %s answer_offset %s ce_low_stray %0d ce_low_answer %0d bench_errors %0d",
                            offset_text(stray_at), offset_text(answer_at), stray_ce_low, answer_ce_low, errors)};
    $display("%s", line);
    verdict = "PASS";
    if (reasons.size() > 0) begin
      verdict = {"FAIL: ", reasons[0]};
      for (int i = 1; i < reasons.size(); i++) verdict = {verdict, "; ", reasons[i]};
    end
    $display("PHY_ANSWER case %s %s", chosen.name, verdict);
    if (errors == 0 && reasons.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
  endfunction

  // A run stopped by the bench error limit still shows what it saw
  final report("run stopped before the case ended");

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam real CASE_LIMIT_NS = 60000.0;
  localparam real RUN_LIMIT_NS  = 200000.0;

  initial begin
    string name;
    bit    found;
    real   start;
    name  = "";
    found = 0;
    void'($value$plusargs("case=%s", name));
    foreach (cases[i]) if (cases[i].name == name) begin
      chosen = cases[i];
      found  = 1;
    end
    if (!found) begin
      chosen.name = (name == "") ? "unnamed" : name;
      fail($sformatf("no case named '%s'", name));
      report("unknown case");
      $finish;
    end
    test_name = name;
    random_seed(1);
    init_tables();

    power_up();
    configure(chosen.bus_wait);
    phy_latency = chosen.latency;

    // arm the answer path, then send one page
    script_die  = chosen.die;
    answer_word = chosen.answer;
    stray_word  = chosen.stray;
    stage       = 0;
    script      = chosen.script;
    vector      = vector_begin(chosen.opcode);
    vector_page(chosen.die, chosen.row);
    void'(vector_end());

    start = $realtime;
    while (vectors[vector].state != V_DONE && $realtime - start < CASE_LIMIT_NS) #(50.0);
    done = vectors[vector].state == V_DONE;
    if (!done) fail($sformatf("no completion within %0.0f ns", CASE_LIMIT_NS));

    // let any late word return before the registers are read
    #(500.0);
    if (done) read_results();
    report("");
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", RUN_LIMIT_NS));
    report("watchdog");
    $finish;
  end

endmodule
