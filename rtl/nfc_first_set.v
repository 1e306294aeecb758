// ============================================================================
// nfc_first_set.v : lowest set bit as index and one-hot
// ============================================================================

module nfc_first_set #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] vector,
    output wire [3:0]       index,
    output wire [WIDTH-1:0] select
);

    // Both outputs are undefined when no bit is set; callers test for that.
    reg  [15:0] padded;
    integer     i;

    always @(*) begin
        padded = 16'd0;
        for (i = 0; i < WIDTH; i = i + 1)
            padded[i] = vector[i];
    end

    // Halve the search window once per index bit. Bit 15 is never looked
    // at, because it is the only candidate left once the others are clear.
    wire       unused_top;
    wire       skip8;
    wire [6:0] half;
    wire       skip4;
    wire [2:0] quarter;
    wire       skip2;
    wire       low;

    assign unused_top = padded[15];

    assign skip8   = ~|padded[7:0];
    assign half    = skip8 ? padded[14:8] : padded[6:0];
    assign skip4   = ~|half[3:0];
    assign quarter = skip4 ? half[6:4] : half[2:0];
    assign skip2   = ~|quarter[1:0];
    assign low     = skip2 ? quarter[2] : quarter[0];

    assign index   = {skip8, skip4, skip2, ~low};

    // One-hot from the bits below each position
    genvar g;
    generate
        for (g = 0; g < WIDTH; g = g + 1) begin : one_hot
            if (g == 0) begin : lowest
                assign select[g] = vector[g];
            end else begin : higher
                assign select[g] = vector[g] & ~|vector[g-1:0];
            end
        end
    endgenerate

endmodule
