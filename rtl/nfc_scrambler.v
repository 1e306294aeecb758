// ============================================================================
// nfc_scrambler.v : sector scrambler, sixteen bits per cycle
// ============================================================================

module nfc_scrambler (
    input  wire        clk,
    input  wire        seed_load,
    input  wire [15:0] seed,
    input  wire        advance,
    output reg  [15:0] key
);

    // ------------------------------------------------------------------------
    // Sixteen LFSR steps per word
    // ------------------------------------------------------------------------

    // Fibonacci form of x^16 + x^14 + x^13 + x^11 + 1, shifting left with
    // s[15] ^ s[13] ^ s[12] ^ s[10] into bit 0
    function [15:0] key_after_word;
        input [15:0] state;
        integer      i;
        reg   [15:0] next;
        begin
            next = state;
            for (i = 0; i < 16; i = i + 1)
                next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
            key_after_word = next;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register
    // ------------------------------------------------------------------------

    // An all-zero seed would lock the LFSR at zero, so it is replaced by 1.
    always @(posedge clk) begin
        if (seed_load)
            key <= (seed == 16'h0000) ? 16'h0001 : seed;
        else if (advance)
            key <= key_after_word(key);
    end

endmodule
