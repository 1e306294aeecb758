// ============================================================================
// asap7_sequential.v : nonblocking models of the ASAP7 sequential cells
// ============================================================================
// These replace the kit's sequential file in the switch and scan runs. The
// kit's UDPs update as blocking assignments in Verilator, and in Icarus a UDP
// flop behind more clock buffers can take its neighbour's new value, because
// no cell has a delay. Combinational cells still come from the kit.

// ----------------------------------------------------------------------------
// Flops, rising edge
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(posedge CLK) Q <= D;
endmodule

// SETN wins when both are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
    end
endmodule

// ----------------------------------------------------------------------------
// Flops, falling edge
// ----------------------------------------------------------------------------

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(negedge CLK) Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (CLK) Q <= D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (CLK) Q <= D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (CLK) Q <= D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(CLK or D) if (!CLK) Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open_q;
    always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
    assign GCLK = CLK & open_q;
endmodule
