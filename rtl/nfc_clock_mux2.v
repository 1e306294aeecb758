// ============================================================================
// nfc_clock_mux2.v : static 2:1 clock mux from kit cells
// ============================================================================

module nfc_clock_mux2 (
    input  wire clock_a,
    input  wire clock_b,
    input  wire select,
    output wire clock_out
);

    wire select_n;

    // RVT cells are instantiated because only their simulation models ship.
    // The flow swaps these clock cells to LVT before placement.
    INVx2_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_ao22 (
        .A1 (clock_a),
        .A2 (select_n),
        .B1 (clock_b),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
