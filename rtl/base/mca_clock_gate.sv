// Clock gate on the kit's scan-enabled latch cell.
module mca_clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // The gate stays open while rst_n is low. A simulation that starts with the reset
    // already low sees no reset edge, and registers behind a shut gate would keep their
    // start state; with the clock running they take the reset as every other register.
    logic open_enable;

    assign open_enable = enable | !rst_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (open_enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
