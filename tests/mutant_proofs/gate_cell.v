// Proof model of the kit's scan-enabled clock gate: a latch that is open while
// the clock is low, and an AND gate. Written for the mutant proofs from the
// cell's function; the kit's own model is not read.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg enable_latched = 1'b0;  // starts closed, as every register starts at zero
    always @* begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end
    assign GCLK = CLK & enable_latched;
endmodule
