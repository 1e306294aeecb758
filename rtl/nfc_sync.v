// ============================================================================
// nfc_sync.v : two-flop synchronizer for one bit
// ============================================================================

module nfc_sync (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg stage1_q;
    reg stage2_q;

    // The keep attribute stops synthesis from merging two synchronizers of
    // one signal. The stages have no reset, so they keep sampling through a
    // reset of their domain.
    (* keep *)
    always @(posedge clock) begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
    end

    assign data_out = stage2_q;

endmodule
