// ============================================================================
// nfc_slice_tb.sv : random valid/ready traffic through the stream slice
// ============================================================================

`timescale 1ns/1ps

module nfc_slice_tb;

    localparam WIDTH = 16;
    localparam WORDS = 20000;

    reg              clock = 1'b0;
    reg              port_reset_n = 1'b0;
    reg              reset_n = 1'b0;
    reg              in_valid = 1'b0;
    reg  [WIDTH-1:0] in_data = '0;
    reg              out_ready = 1'b0;
    wire             in_ready;
    wire             out_valid;
    wire [WIDTH-1:0] out_data;

    integer          sent = 0;
    integer          received = 0;
    integer          errors = 0;
    integer          cycles = 0;
    integer          stream_cycles = 0;
    integer          seed = 1;
    integer          phase = 0;
    reg  [WIDTH-1:0] held_data;
    reg              held = 1'b0;

    nfc_stream_slice #(
        .WIDTH         (WIDTH),
        .PORT_IS_INPUT (1)
    ) dut (
        .clock        (clock),
        .port_reset_n (port_reset_n),
        .reset_n      (reset_n),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data)
    );

    always #0.5 clock = ~clock;

    // Checks at each edge
    always @(posedge clock) begin
        if (reset_n) begin
            cycles <= cycles + 1;
            if (out_valid && out_ready) begin
                if (out_data !== received[WIDTH-1:0]) begin
                    $display("SLICE FAIL: word %0d read as %0d", received, out_data);
                    errors = errors + 1;
                end
                received = received + 1;
            end
            if (held && out_valid && out_data !== held_data) begin
                $display("SLICE FAIL: offered word changed before its transfer");
                errors = errors + 1;
            end
            if (errors >= 10) begin
                $display("SLICE FAIL: run stopped after %0d errors", errors);
                $finish;
            end
            held      <= out_valid && !out_ready;
            held_data <= out_data;
            if (in_valid && in_ready)
                sent = sent + 1;
        end
    end

    // Stimulus: phase 0 random, phase 1 both sides always ready
    always @(negedge clock) begin
        if (reset_n) begin
            if (!in_valid || in_ready) begin
                in_valid <= (phase == 1) || ($random(seed) % 3 != 0);
                in_data  <= (in_valid && in_ready) ? sent[WIDTH-1:0] : in_data;
            end
            out_ready <= (phase == 1) || ($random(seed) % 2 == 0);
            if (phase == 1)
                stream_cycles = stream_cycles + 1;
        end
    end

    initial begin
        repeat (4) @(posedge clock);
        port_reset_n = 1'b1;
        @(posedge clock);
        reset_n = 1'b1;
        in_data = '0;
        wait (received >= WORDS / 2);
        phase = 1;
        begin : steady
            integer start_received;
            integer start_cycle;
            repeat (8) @(posedge clock);
            start_received = received;
            start_cycle = cycles;
            repeat (1000) @(posedge clock);
            if (received - start_received != cycles - start_cycle) begin
                $display("SLICE FAIL: %0d words in %0d cycles with both sides ready", received - start_received, cycles - start_cycle);
                errors = errors + 1;
            end
        end
        wait (received >= WORDS);
        if (errors == 0)
            $display("SLICE PASS: %0d words, one per cycle with both sides ready", received);
        $finish;
    end

    initial begin
        #200000;
        $display("SLICE FAIL: time-out after %0d words", received);
        $finish;
    end

endmodule
