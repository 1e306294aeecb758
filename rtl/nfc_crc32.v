// ============================================================================
// nfc_crc32.v : bus CRC-32, sixteen bits per cycle
// ============================================================================

module nfc_crc32 (
    input  wire        clk,
    input  wire        init,
    input  wire        update,
    input  wire [15:0] data,
    output reg  [31:0] crc
);

    // ------------------------------------------------------------------------
    // Reflected update
    // ------------------------------------------------------------------------

    // The bus word is taken low bit first, which is the low byte first with
    // each byte least significant bit first, as the reflected CRC expects.
    function [31:0] crc_after_word;
        input [31:0] state;
        input [15:0] word;
        integer      i;
        reg   [31:0] next;
        begin
            next = state;
            for (i = 0; i < 16; i = i + 1) begin
                if (next[0] ^ word[i])
                    next = (next >> 1) ^ 32'hEDB8_8320;
                else
                    next = next >> 1;
            end
            crc_after_word = next;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (init)
            crc <= 32'hFFFF_FFFF;
        else if (update)
            crc <= crc_after_word(crc, data);
    end

endmodule
