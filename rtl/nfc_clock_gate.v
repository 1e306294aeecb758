// ============================================================================
// nfc_clock_gate.v : integrated clock gate with scan enable
// ============================================================================

module nfc_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clock)
    );

endmodule
