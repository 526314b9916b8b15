// Cell order for the next symbol, by the RSRP of each slot's last symbol.
module top_rank #(
    parameter int NUM_CELLS  = 16,
    parameter int SLOT_WIDTH = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,

    input  logic [NUM_CELLS-1:0]             slot_valid,
    input  logic                             refresh,
    input  logic                             allow,
    input  logic                             rsrp_clear,
    input  logic [NUM_CELLS-1:0]             rsrp_clear_mask,
    input  logic                             rsrp_write,
    input  logic [SLOT_WIDTH-1:0]            rsrp_slot,
    input  logic [40:0]                      rsrp_value,

    output logic                             ready,
    output logic [NUM_CELLS*SLOT_WIDTH-1:0]  order
);

    // RSRP OF EACH SLOT
    logic [40:0] rsrp [NUM_CELLS];
    logic [40:0] rsrp_bus;
    assign rsrp_bus = rsrp_clear ? 41'd0 : rsrp_value;

    for (genvar index = 0; index < NUM_CELLS; index++) begin : g_rsrp
        logic rsrp_enable;
        logic rsrp_clock;

        assign rsrp_enable = (rsrp_clear && rsrp_clear_mask[index])
                             || (rsrp_write && (rsrp_slot == SLOT_WIDTH'(index)));

        mca_clock_gate u_rsrp_gate (
            .clk       (clk),
            .enable    (rsrp_enable),
            .scan_en   (scan_en),
            .gated_clk (rsrp_clock)
        );

        logic [40:0] rsrp_stored;

        always_ff @(posedge rsrp_clock or negedge rst_n) begin
            if (!rst_n) begin
                rsrp_stored <= 41'd0;
            end else begin
                rsrp_stored <= rsrp_bus;
            end
        end

        assign rsrp[index] = rsrp_stored;
    end

    // SELECTION SORT
    // One pass over the slots finds the strongest slot not yet placed; a tie
    // keeps the lower slot because the scan runs upwards and needs a strictly
    // larger RSRP to replace it.
    logic                  dirty;
    logic                  running;
    logic [SLOT_WIDTH-1:0] scan;
    logic [SLOT_WIDTH-1:0] pass;
    logic [NUM_CELLS-1:0]  placed;
    logic                  found;
    logic [SLOT_WIDTH-1:0] best_slot;
    logic [40:0]           best_rsrp;

    logic change;
    assign change = refresh || rsrp_clear || rsrp_write;
    assign ready  = !dirty && !running && !change;

    logic candidate;
    logic better;
    logic pass_end;
    assign candidate = slot_valid[scan] && !placed[scan];
    assign better    = candidate && (!found || (rsrp[scan] > best_rsrp));
    assign pass_end  = (scan == SLOT_WIDTH'(NUM_CELLS - 1));

    logic [SLOT_WIDTH-1:0] chosen;
    assign chosen = better ? scan : best_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty     <= 1'b1;
            running   <= 1'b0;
            scan      <= '0;
            pass      <= '0;
            placed    <= '0;
            found     <= 1'b0;
            best_slot <= '0;
            best_rsrp <= 41'd0;
            order     <= '0;
        end else begin
            if (change) begin
                dirty <= 1'b1;
            end

            if (!running) begin
                if (dirty && allow && !change) begin
                    dirty   <= 1'b0;
                    running <= 1'b1;
                    scan    <= '0;
                    pass    <= '0;
                    placed  <= '0;
                    found   <= 1'b0;
                end
            end else begin
                if (better) begin
                    best_slot <= scan;
                    best_rsrp <= rsrp[scan];
                    found     <= 1'b1;
                end
                if (pass_end) begin
                    scan  <= '0;
                    found <= 1'b0;
                    if (found || better) begin
                        order[pass*SLOT_WIDTH +: SLOT_WIDTH] <= chosen;
                        placed[chosen] <= 1'b1;
                        pass <= pass + 1'b1;
                    end else begin
                        running <= 1'b0;
                    end
                end else begin
                    scan <= scan + 1'b1;
                end
            end
        end
    end

endmodule
