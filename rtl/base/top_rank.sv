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
            .rst_n     (rst_n),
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
    // larger RSRP to replace it. The scan reads a slot's RSRP into a register
    // and compares it on the next cycle, and the winner of a pass is placed
    // one cycle after the pass ends. The next pass already compares slot 0
    // meanwhile, so it skips the slot that is being placed.
    logic                  dirty;
    logic                  running;
    logic [SLOT_WIDTH-1:0] scan;
    logic [SLOT_WIDTH-1:0] pass;
    logic [NUM_CELLS-1:0]  placed;
    logic                  found;
    logic [SLOT_WIDTH-1:0] best_slot;
    logic [40:0]           best_rsrp;
    logic                  compare_valid;
    logic [SLOT_WIDTH-1:0] compare_slot;
    logic [40:0]           compare_rsrp;
    logic                  place_valid;
    logic [SLOT_WIDTH-1:0] place_slot;

    logic change;
    assign change = refresh || rsrp_clear || rsrp_write;
    assign ready  = !dirty && !running && !change;

    // Slots are read through a compare per slot, not by index, so that a slot
    // past the last one reads 0 rather than x.
    logic        compare_open;
    logic [40:0] scan_rsrp;
    always_comb begin
        compare_open = 1'b0;
        scan_rsrp    = 41'd0;
        for (int index = 0; index < NUM_CELLS; index++) begin
            if (compare_slot == SLOT_WIDTH'(index)) begin
                compare_open = slot_valid[index] && !placed[index];
            end
            if (scan == SLOT_WIDTH'(index)) begin
                scan_rsrp = rsrp[index];
            end
        end
    end

    logic candidate;
    logic better;
    logic pass_end;
    assign candidate = compare_valid && compare_open
                       && !(place_valid && (place_slot == compare_slot));
    assign better    = candidate && (!found || (compare_rsrp > best_rsrp));
    assign pass_end  = compare_valid && (compare_slot == SLOT_WIDTH'(NUM_CELLS - 1));

    logic [SLOT_WIDTH-1:0] chosen;
    assign chosen = better ? compare_slot : best_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty   <= 1'b1;
            running <= 1'b0;
        end else begin
            if (change) begin
                dirty <= 1'b1;
            end

            if (!running) begin
                if (dirty && allow && !change) begin
                    dirty   <= 1'b0;
                    running <= 1'b1;
                end
            end else if (pass_end && !found && !better) begin
                running <= 1'b0;
            end
        end
    end

    // The sort registers hold between sorts. A place and a compare come only
    // while running, so both valids are low when the gate shuts.
    logic sort_clock;
    mca_clock_gate u_sort_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (running || (dirty && allow)),
        .scan_en   (scan_en),
        .gated_clk (sort_clock)
    );

    always_ff @(posedge sort_clock or negedge rst_n) begin
        if (!rst_n) begin
            scan          <= '0;
            pass          <= '0;
            placed        <= '0;
            found         <= 1'b0;
            best_slot     <= '0;
            best_rsrp     <= 41'd0;
            compare_valid <= 1'b0;
            compare_slot  <= '0;
            compare_rsrp  <= 41'd0;
            place_valid   <= 1'b0;
            place_slot    <= '0;
            order         <= '0;
        end else begin
            compare_valid <= 1'b0;
            place_valid   <= 1'b0;

            // place
            if (place_valid) begin
                for (int index = 0; index < NUM_CELLS; index++) begin
                    if (pass == SLOT_WIDTH'(index)) begin
                        order[index*SLOT_WIDTH +: SLOT_WIDTH] <= place_slot;
                    end
                end
                placed[place_slot] <= 1'b1;
                pass <= pass + 1'b1;
            end

            if (!running) begin
                if (dirty && allow && !change) begin
                    scan   <= '0;
                    pass   <= '0;
                    placed <= '0;
                    found  <= 1'b0;
                end
            end else begin
                // read
                compare_valid <= 1'b1;
                compare_slot  <= scan;
                compare_rsrp  <= scan_rsrp;
                if (scan == SLOT_WIDTH'(NUM_CELLS - 1)) begin
                    scan <= '0;
                end else begin
                    scan <= scan + 1'b1;
                end

                // compare
                if (better) begin
                    best_slot <= compare_slot;
                    best_rsrp <= compare_rsrp;
                    found     <= 1'b1;
                end
                if (pass_end) begin
                    found <= 1'b0;
                    if (found || better) begin
                        place_valid <= 1'b1;
                        place_slot  <= chosen;
                    end else begin
                        compare_valid <= 1'b0;
                    end
                end
            end
        end
    end

    // ASSERTIONS
    // Checks start on the second edge after reset.
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // Simulation mark that the reset has acted. It starts at 0 whatever the
    // start state, because no register of a random start can tell it.
    bit reset_acted;

    initial begin
        reset_acted = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_acted <= 1'b1;
        end
    end

    sort_valids_only_while_running: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !running |-> (!compare_valid && !place_valid));
`endif

endmodule
