// ============================================================================
// nfc_scan_tb.v : pattern shift through every scan chain
// ============================================================================
`timescale 1ns/1ps

module nfc_scan_tb;

    localparam CHAINS     = 8;
    localparam MAX_CYCLES = 8192;
    localparam EXTRA      = 256;

    // ========================================================================
    // Clocks and inputs
    // ========================================================================
    // Only clk_scan runs. Every mux selects it under scan_mode, and the
    // clock gates are open because scan_en drives their test enable.
    reg          clk_scan = 1'b0;
    reg  [7:0]   scan_in  = 8'h00;
    wire [7:0]   scan_out;

    always #5.0 clk_scan = !clk_scan;

    downham_nfc dut (
        .clk_core          (1'b0),
        .clk_phy_fast      (1'b0),
        .clk_phy_slow      (1'b0),
        .clk_reg           (1'b0),
        .clk_scan          (clk_scan),
        .rst_core_n        (1'b1),
        .rst_chan_n        (1'b1),
        .rst_reg_n         (1'b1),
        .scan_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .cmd_valid         (1'b0),
        .cmd_ready         (),
        .cmd_data          (128'd0),
        .cpl_valid         (),
        .cpl_ready         (1'b0),
        .cpl_data          (),
        .ldpc_wr_req_valid (),
        .ldpc_wr_req_ready (1'b0),
        .ldpc_wr_req_tag   (),
        .ldpc_wr_valid     (1'b0),
        .ldpc_wr_ready     (),
        .ldpc_wr_data      (64'd0),
        .ldpc_wr_tag       (14'd0),
        .ldpc_rd_valid     (),
        .ldpc_rd_ready     (1'b0),
        .ldpc_rd_data      (),
        .ldpc_rd_tag       (),
        .ldpc_rd_last      (),
        .ldpc_rd_crc_err   (),
        .ldpc_res_valid    (1'b0),
        .ldpc_res_ready    (),
        .ldpc_res_fail     (1'b0),
        .ldpc_res_tag      (14'd0),
        .ldpc_flush_req    (),
        .ldpc_flush_ack    (1'b0),
        .phy_dq_out        (),
        .phy_dq_oe         (),
        .phy_cle           (),
        .phy_ale           (),
        .phy_we            (),
        .phy_re            (),
        .phy_ce_n          (),
        .phy_wp_n          (),
        .phy_rate          (),
        .phy_dq_in         (16'd0),
        .phy_dq_in_valid   (1'b0),
        .phy_rb_n          (16'hFFFF),
        .reg_req           (1'b0),
        .reg_we            (1'b0),
        .reg_addr          (8'd0),
        .reg_wdata         (32'd0),
        .reg_ack           (),
        .reg_rdata         ()
    );

    // ========================================================================
    // Chain figures from the trace
    // ========================================================================
    integer         length [0:CHAINS-1];
    integer         invert [0:CHAINS-1];
    integer         longest;
    integer         cycles;
    reg [8*16-1:0]  name;
    integer         value;
    integer         i;

    initial begin
        longest = 0;
        for (i = 0; i < CHAINS; i = i + 1) begin
            $sformat(name, "length%0d=%%d", i);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL: no +length%0d", i);
                $finish;
            end
            length[i] = value;
            $sformat(name, "invert%0d=%%d", i);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL: no +invert%0d", i);
                $finish;
            end
            invert[i] = value;
            if (length[i] > longest) longest = length[i];
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
    end

    // ========================================================================
    // Shift
    // ========================================================================
    // Inputs change on the falling edge and outputs are sampled just before
    // it, so each sample holds the state after the preceding rising edge.
    reg     [7:0]  sent     [0:MAX_CYCLES-1];
    reg     [7:0]  received [0:MAX_CYCLES-1];
    reg     [31:0] lfsr     [0:CHAINS-1];
    integer        cycle;
    integer        c;

    initial begin
        for (c = 0; c < CHAINS; c = c + 1) lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
        #1.0;
        @(negedge clk_scan);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (c = 0; c < CHAINS; c = c + 1) begin
                lfsr[c]       = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
                scan_in[c]    = lfsr[c][0];
            end
            sent[cycle] = scan_in;
            @(posedge clk_scan);
            #4.0;
            received[cycle] = scan_out;
            @(negedge clk_scan);
        end
        judge;
        $finish;
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    // The bit sent before rising edge k leaves a chain of n flops after edge
    // k + n - 1, inverted once per flop and once per inverter on the way.
    integer broken;

    task judge;
        integer chain;
        integer k;
        integer checked;
        integer wrong;
        integer unknown;
        reg     expected;
        reg     seen;
        begin
            broken = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                checked = 0;
                wrong   = 0;
                unknown = 0;
                for (k = length[chain] - 1; k < cycles; k = k + 1) begin
                    expected = sent[k - length[chain] + 1][chain] ^ invert[chain][0];
                    seen     = received[k][chain];
                    checked  = checked + 1;
                    if (seen !== 1'b0 && seen !== 1'b1) unknown = unknown + 1;
                    else if (seen !== expected) wrong = wrong + 1;
                end
                $display("SCAN chain %0d length %0d inverts %0d checked %0d wrong %0d unknown %0d", chain,
                         length[chain], invert[chain], checked, wrong, unknown);
                if (wrong != 0 || unknown != 0 || checked < EXTRA) begin
                    broken = broken + 1;
                    find_delay(chain);
                end
            end
            if (broken == 0) $display("SCAN PASS");
            else $display("SCAN FAIL: %0d broken chains", broken);
        end
    endtask

    // Where the pattern does come out of a broken chain, if anywhere
    task find_delay;
        input integer chain;
        integer delay;
        integer k;
        integer matched;
        integer flipped;
        reg     found;
        begin
            found = 1'b0;
            for (delay = 1; delay < cycles - EXTRA / 2 && !found; delay = delay + 1) begin
                matched = 0;
                flipped = 0;
                for (k = delay - 1; k < cycles; k = k + 1) begin
                    if (received[k][chain] === sent[k - delay + 1][chain]) matched = matched + 1;
                    if (received[k][chain] === !sent[k - delay + 1][chain]) flipped = flipped + 1;
                end
                if (matched == cycles - delay + 1 || flipped == cycles - delay + 1) begin
                    $display("SCAN chain %0d: pattern comes out after %0d flops, %0s", chain, delay,
                             matched > flipped ? "not inverted" : "inverted");
                    found = 1'b1;
                end
            end
            if (!found) $display("SCAN chain %0d: pattern never comes out", chain);
        end
    endtask

    initial begin
        #100000.0;
        $display("SCAN FAIL: watchdog");
        $finish;
    end

endmodule
