// ============================================================================
// nfc_sync_model.v : two-flop synchronizer for the unit reset model
// ============================================================================

module nfc_sync (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    (* anyseq *) wire resolve_late;

    reg  input_last;
    reg  stage1_q;
    reg  stage2_q;

    // An input that changed in the step before an edge can be taken at its
    // old or its new value, bit by bit, as a first stage that went
    // metastable resolves either way. An older change is always taken.
    always @($global_clock) begin
        input_last <= data_in;
        if (clock) begin
            stage1_q <= (resolve_late && data_in != input_last) ? input_last : data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
