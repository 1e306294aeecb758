// ============================================================================
// nfc_reset_sync.v : domain reset synchronizer with scan bypass
// ============================================================================

module nfc_reset_sync (
    input  wire clock,
    input  wire scan_mode,
    input  wire reset_in_n,
    output wire reset_n
);

    wire synced_n;

    // Assertion is synchronized as well as release, so the domain's ports
    // close on a clock edge and its registers clear on the following edge.
    nfc_sync u_sync (
        .clock    (clock),
        .data_in  (reset_in_n),
        .data_out (synced_n)
    );

    assign reset_n = scan_mode | synced_n;

endmodule
