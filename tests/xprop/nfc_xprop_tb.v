// ============================================================================
// nfc_xprop_tb.v : unknown control outputs after each reset
// ============================================================================
`timescale 1ns/1ps

module nfc_xprop_tb;

    // ========================================================================
    // Clocks
    // ========================================================================
    reg clk_core     = 1'b0;
    reg clk_phy_fast = 1'b0;
    reg clk_phy_slow = 1'b0;
    reg clk_reg      = 1'b0;
    reg clk_scan     = 1'b0;

    initial #0.313 forever #0.588 clk_core     = !clk_core;
    initial #0.177 forever #0.625 clk_phy_fast = !clk_phy_fast;
    initial #0.411 forever #1.5   clk_phy_slow = !clk_phy_slow;
    initial #1.093 forever #5.0   clk_reg      = !clk_reg;
    initial #2.719 forever #5.0   clk_scan     = !clk_scan;

    // ========================================================================
    // Inputs, all held at known values
    // ========================================================================
    reg           rst_core_n        = 1'b0;
    reg           rst_chan_n        = 1'b0;
    reg           rst_reg_n         = 1'b0;
    reg           scan_mode         = 1'b0;
    reg           scan_en           = 1'b0;
    reg  [7:0]    scan_in           = 8'h00;
    reg           cmd_valid         = 1'b0;
    reg  [127:0]  cmd_data          = 128'd0;
    reg           cpl_ready         = 1'b1;
    reg           ldpc_wr_req_ready = 1'b1;
    reg           ldpc_wr_valid     = 1'b0;
    reg  [63:0]   ldpc_wr_data      = 64'd0;
    reg  [13:0]   ldpc_wr_tag       = 14'd0;
    reg           ldpc_rd_ready     = 1'b1;
    reg           ldpc_res_valid    = 1'b0;
    reg           ldpc_res_fail     = 1'b0;
    reg  [13:0]   ldpc_res_tag      = 14'd0;
    reg           ldpc_flush_ack    = 1'b0;
    reg  [15:0]   phy_dq_in         = 16'd0;
    reg           phy_dq_in_valid   = 1'b0;
    reg  [15:0]   phy_rb_n          = 16'hFFFF;
    reg           reg_req           = 1'b0;
    reg           reg_we            = 1'b0;
    reg  [7:0]    reg_addr          = 8'd0;
    reg  [31:0]   reg_wdata         = 32'd0;

    // ========================================================================
    // Design
    // ========================================================================
    wire [7:0]   scan_out;
    wire         cmd_ready;
    wire         cpl_valid;
    wire [95:0]  cpl_data;
    wire         ldpc_wr_req_valid;
    wire [13:0]  ldpc_wr_req_tag;
    wire         ldpc_wr_ready;
    wire         ldpc_rd_valid;
    wire [63:0]  ldpc_rd_data;
    wire [13:0]  ldpc_rd_tag;
    wire         ldpc_rd_last;
    wire         ldpc_rd_crc_err;
    wire         ldpc_res_ready;
    wire         ldpc_flush_req;
    wire [15:0]  phy_dq_out;
    wire         phy_dq_oe;
    wire         phy_cle;
    wire         phy_ale;
    wire         phy_we;
    wire         phy_re;
    wire [15:0]  phy_ce_n;
    wire         phy_wp_n;
    wire         phy_rate;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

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

    // The codec answers the flush handshake, so that the core opens after
    // each core reset. An unknown request is answered with a low acknowledge.
    always @(posedge clk_core) ldpc_flush_ack <= (ldpc_flush_req === 1'b1);

    // ========================================================================
    // Output classes
    // ========================================================================
    // Control outputs must be known at all times once checking starts. A data
    // output must be known only while its qualifier is high.
    //
    //   Data output                                     Qualifier
    //   cpl_data                                        cpl_valid
    //   ldpc_wr_req_tag                                 ldpc_wr_req_valid
    //   ldpc_rd_data, ldpc_rd_tag, ldpc_rd_last,
    //   ldpc_rd_crc_err                                 ldpc_rd_valid
    //   phy_dq_out                                      phy_we
    //   reg_rdata                                       reg_ack
    //
    // Every other output is control: scan_out, cmd_ready, cpl_valid,
    // ldpc_wr_req_valid, ldpc_wr_ready, ldpc_rd_valid, ldpc_res_ready,
    // ldpc_flush_req, phy_dq_oe, phy_cle, phy_ale, phy_we, phy_re, phy_ce_n,
    // phy_wp_n, phy_rate and reg_ack.
    wire [38:0] control = {scan_out, cmd_ready, cpl_valid, ldpc_wr_req_valid, ldpc_wr_ready, ldpc_rd_valid,
                           ldpc_res_ready, ldpc_flush_req, phy_dq_oe, phy_cle, phy_ale, phy_we, phy_re, phy_ce_n,
                           phy_wp_n, phy_rate, reg_ack};

    wire [237:0] data = {cpl_data, ldpc_wr_req_tag, ldpc_rd_data, ldpc_rd_tag, ldpc_rd_last, ldpc_rd_crc_err,
                        phy_dq_out, reg_rdata};

    // ========================================================================
    // Checks
    // ========================================================================
    reg  [8*24-1:0] step     = "power-on";
    reg             checking = 1'b0;
    integer         checks   = 0;
    integer         unknowns = 0;

    task report;
        input [8*20-1:0] name;
        input [127:0]    value;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 10)
                $display("XPROP FAIL at %0.3f ns after %0s: %0s = %h", $realtime, step, name, value);
        end
    endtask

    task control_known;
        input [8*20-1:0] name;
        input [127:0]    value;
        begin
            if (^value === 1'bx) report(name, value);
        end
    endtask

    task data_known;
        input [8*20-1:0] name;
        input            qualifier;
        input [127:0]    value;
        begin
            if (qualifier !== 1'b0 && ^value === 1'bx) report(name, value);
        end
    endtask

    task check_outputs;
        begin
            checks = checks + 1;
            control_known("scan_out", scan_out);
            control_known("cmd_ready", cmd_ready);
            control_known("cpl_valid", cpl_valid);
            control_known("ldpc_wr_req_valid", ldpc_wr_req_valid);
            control_known("ldpc_wr_ready", ldpc_wr_ready);
            control_known("ldpc_rd_valid", ldpc_rd_valid);
            control_known("ldpc_res_ready", ldpc_res_ready);
            control_known("ldpc_flush_req", ldpc_flush_req);
            control_known("phy_dq_oe", phy_dq_oe);
            control_known("phy_cle", phy_cle);
            control_known("phy_ale", phy_ale);
            control_known("phy_we", phy_we);
            control_known("phy_re", phy_re);
            control_known("phy_ce_n", phy_ce_n);
            control_known("phy_wp_n", phy_wp_n);
            control_known("phy_rate", phy_rate);
            control_known("reg_ack", reg_ack);
            data_known("cpl_data", cpl_valid, cpl_data);
            data_known("ldpc_wr_req_tag", ldpc_wr_req_valid, ldpc_wr_req_tag);
            data_known("ldpc_rd_data", ldpc_rd_valid, ldpc_rd_data);
            data_known("ldpc_rd_tag", ldpc_rd_valid, ldpc_rd_tag);
            data_known("ldpc_rd_last", ldpc_rd_valid, ldpc_rd_last);
            data_known("ldpc_rd_crc_err", ldpc_rd_valid, ldpc_rd_crc_err);
            data_known("phy_dq_out", phy_we, phy_dq_out);
            data_known("reg_rdata", reg_ack, reg_rdata);
        end
    endtask

    // Each change is judged 1 ps later, after the delta cycles of its edge,
    // and every output is judged again at each falling core clock edge.
    always @(control or data or checking) begin
        #0.001;
        if (checking) check_outputs;
    end

    always @(negedge clk_core) if (checking) check_outputs;

    // ========================================================================
    // Resets
    // ========================================================================
    integer core_opened = 0;

    always @(posedge cmd_ready) if (checking) core_opened = core_opened + 1;

    task wait_open;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (core_opened < count && waited < 20000) begin
                #1.0;
                waited = waited + 1;
            end
            if (core_opened < count) begin
                unknowns = unknowns + 1;
                $display("XPROP FAIL at %0.3f ns after %0s: cmd_ready never rose", $realtime, step);
            end
        end
    endtask

    initial begin
        // All three together under the power-on rule
        #60.0;
        rst_reg_n  = 1'b1;
        #7.0;
        rst_core_n = 1'b1;
        #30.0;
        rst_chan_n = 1'b1;
        checking   = 1'b1;
        wait_open(1);
        #500.0;

        // Core reset alone
        step = "core reset";
        @(posedge clk_core) #0.4 rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #0.4 rst_core_n = 1'b1;
        wait_open(2);
        #500.0;

        // Channel reset alone
        step = "channel reset";
        @(posedge clk_phy_fast) #0.3 rst_chan_n = 1'b0;
        repeat (8) @(posedge clk_phy_fast);
        #0.3 rst_chan_n = 1'b1;
        #500.0;

        // Register reset alone
        step = "register reset";
        @(posedge clk_reg) #3.0 rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        #3.0 rst_reg_n = 1'b1;
        #500.0;

        $display("XPROP checks %0d unknown %0d core_openings %0d", checks, unknowns, core_opened);
        if (unknowns == 0 && checks > 0) $display("XPROP PASS");
        else $display("XPROP FAIL: %0d unknown values", unknowns);
        $finish;
    end

    initial begin
        #100000.0;
        $display("XPROP FAIL: watchdog");
        $finish;
    end

endmodule
