// Configuration and status hand-overs between the ring and main clocks.
module top_cdc #(
    parameter int CONFIG_WIDTH = 178
) (
    // ring side
    input  logic                    ring_clk,
    input  logic                    ring_rst_n,
    input  logic                    scan_en,
    input  logic                    commit_request,
    input  logic [CONFIG_WIDTH-1:0] shadow_config,
    output logic                    commit_busy,
    output logic [5:0]              status_set,
    output logic                    symbols_load,
    output logic [7:0]              symbols_value,

    // main side
    input  logic                    clk,
    input  logic                    rst_n,
    output logic                    pending_valid,
    output logic                    pending_fresh,
    output logic [CONFIG_WIDTH-1:0] pending_config,
    input  logic                    pending_taken,
    input  logic [5:0]              event_set,
    input  logic [7:0]              symbols_count
);

    // CONFIGURATION, RING SIDE
    // The transfer register has no reset, so that a ring reset cannot change
    // it while the main domain may still be copying it.
    logic                    config_request;
    logic                    config_release;
    logic                    config_acknowledge_low;
    logic                    config_acknowledge_low_seen;
    logic                    config_main_ready;
    logic                    config_main_ready_seen;
    logic [CONFIG_WIDTH-1:0] transfer_config;
    logic                    transfer_clock;

    mca_sync u_config_main_ready_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (config_main_ready),
        .sync_out (config_main_ready_seen)
    );

    // The acknowledge takes one stage more than the ready flag. A main reset
    // drops both at once, so the ring side never sees the acknowledge drop
    // from a reset before it sees the reset itself.
    logic config_acknowledge_low_sync;

    mca_sync u_config_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (config_acknowledge_low),
        .sync_out (config_acknowledge_low_sync)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_acknowledge_low_seen <= 1'b0;
        end else begin
            config_acknowledge_low_seen <= config_acknowledge_low_sync;
        end
    end

    // the synchronizer resets to 0, so a ring reset waits for the real
    // acknowledge to be seen low before the next hand-over
    assign commit_busy = config_request || config_release || !config_acknowledge_low_seen;

    // A main reset clears the acknowledge, possibly after the ring side has
    // already sampled it high. The request therefore drops only while the
    // main side is seen out of reset, and a main reset seen before the
    // acknowledge is back low raises the request again.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_request <= 1'b0;
            config_release <= 1'b0;
        end else if (commit_request) begin
            config_request <= 1'b1;
        end else if (config_request) begin
            if (!config_acknowledge_low_seen && config_main_ready_seen) begin
                config_request <= 1'b0;
                config_release <= 1'b1;
            end
        end else if (config_release) begin
            if (!config_main_ready_seen) begin
                config_request <= 1'b1;
                config_release <= 1'b0;
            end else if (config_acknowledge_low_seen) begin
                config_release <= 1'b0;
            end
        end
    end

    mca_clock_gate u_transfer_gate (
        .clk       (ring_clk),
        .rst_n     (1'b1),
        .enable    (commit_request),
        .scan_en   (scan_en),
        .gated_clk (transfer_clock)
    );

    always_ff @(posedge transfer_clock) begin
        transfer_config <= shadow_config;
    end

    // CONFIGURATION, MAIN SIDE
    logic config_request_seen;
    logic take_config;
    logic pending_clock;

    mca_sync u_config_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (config_request),
        .sync_out (config_request_seen)
    );

    assign take_config = config_request_seen && config_acknowledge_low;

    // main side out of reset, for the ring side's release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_main_ready <= 1'b0;
        end else begin
            config_main_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge_low <= 1'b1;
        end else if (take_config) begin
            config_acknowledge_low <= 1'b0;
        end else if (!config_request_seen) begin
            config_acknowledge_low <= 1'b1;
        end
    end

    mca_clock_gate u_pending_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (take_config),
        .scan_en   (scan_en),
        .gated_clk (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge rst_n) begin
        if (!rst_n) begin
            pending_config <= '0;
        end else begin
            pending_config <= transfer_config;
        end
    end

    // a new set wins over the sequencer taking the old one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_fresh <= 1'b0;
        end else begin
            pending_fresh <= take_config;
            if (take_config) begin
                pending_valid <= 1'b1;
            end else if (pending_taken) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // STATUS, MAIN SIDE
    logic       status_request;
    logic       status_acknowledge_low;
    logic       status_acknowledge_low_seen;
    logic [5:0] events_waiting;
    logic [5:0] status_events;
    logic [7:0] status_symbols;
    logic       symbols_report_needed;
    logic       status_start;

    mca_sync u_status_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (status_acknowledge_low),
        .sync_out (status_acknowledge_low_seen)
    );

    assign status_start = !status_request && status_acknowledge_low_seen
                          && ((events_waiting != 6'd0) || symbols_report_needed
                              || (symbols_count != status_symbols));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_request        <= 1'b0;
            events_waiting        <= 6'd0;
            symbols_report_needed <= 1'b1;
        end else begin
            if (status_start) begin
                status_request        <= 1'b1;
                symbols_report_needed <= 1'b0;
                events_waiting        <= event_set;
            end else begin
                events_waiting <= events_waiting | event_set;
                if (status_request && !status_acknowledge_low_seen) begin
                    status_request <= 1'b0;
                end
            end
        end
    end

    // the ring side may still sample the word after a main reset, so it keeps its value
    always_ff @(posedge clk) begin
        if (status_start) begin
            status_events  <= events_waiting;
            status_symbols <= symbols_count;
        end
    end

    // STATUS, RING SIDE
    logic status_request_seen;

    mca_sync u_status_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (status_request),
        .sync_out (status_request_seen)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge_low <= 1'b1;
            status_set             <= 6'd0;
            symbols_load           <= 1'b0;
            symbols_value          <= 8'd0;
        end else begin
            status_set   <= 6'd0;
            symbols_load <= 1'b0;
            if (status_request_seen && status_acknowledge_low) begin
                status_acknowledge_low <= 1'b0;
                status_set             <= status_events;
                symbols_load           <= 1'b1;
                symbols_value          <= status_symbols;
            end else if (!status_request_seen) begin
                status_acknowledge_low <= 1'b1;
            end
        end
    end

    // ASSERTIONS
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

    // STATUS WORD WINDOW
    // The window opens at the clk edge of status_start and closes at the ring
    // edge that takes the word, or at the first ring edge that finds the
    // request and both stages of its synchronizer at 0, after which no edge
    // can take it. A main reset drops the request but leaves the stages, and
    // a ring reset clears the stages but leaves a request that stays high to
    // be taken again, so neither reset closes the window by itself.
    //
    // Both clocks are watched by one process, because a ring edge that
    // closes a window and a clk edge that opens the next may fall in one time
    // step, in either order. A start in the step of a take counts as a change
    // of the word that the take samples.
    bit          status_word_open;
    bit          status_word_reloaded;   // start in this step, window still open
    bit          status_word_moved;
    bit          status_take;            // ring side takes the word at this edge
    bit          status_withdrawn;
    logic [13:0] status_word;
    logic [13:0] status_word_kept;
    logic [13:0] status_word_next;
    logic [13:0] status_word_from;
    logic [13:0] status_word_to;
    realtime     status_word_taken_at;
    realtime     status_word_loaded_at;
    realtime     status_word_sampled_at;
    bit          status_word_lost;
    logic        clk_level;
    logic        ring_clk_level;
    bit          clk_rose;
    bit          ring_clk_rose;
    int          status_word_windows;
    int          status_word_changes;

    initial begin
        status_word_open       = 1'b0;
        status_word_reloaded   = 1'b0;
        status_word_taken_at   = -1.0;
        status_word_loaded_at  = -1.0;
        status_word_sampled_at = -1.0;
        status_word_windows    = 0;
        status_word_changes    = 0;
    end

    assign status_word = {status_events, status_symbols};

    always @(clk or ring_clk) begin
        clk_rose          = clk === 1'b1 && clk_level !== 1'b1;
        ring_clk_rose     = ring_clk === 1'b1 && ring_clk_level !== 1'b1;
        clk_level         = clk;
        ring_clk_level    = ring_clk;
        status_word_moved = 1'b0;

        // word at either edge
        if ((clk_rose || ring_clk_rose) && status_word_open && status_word !== status_word_kept) begin
            status_word_moved    = 1'b1;
            status_word_from     = status_word_kept;
            status_word_to       = status_word;
            status_word_kept     = status_word;
            status_word_reloaded = 1'b0;
        end

        // ring side takes the word or has seen the request withdrawn
        if (ring_clk_rose) begin
            status_take = ring_rst_n === 1'b1 && status_request_seen === 1'b1 && status_acknowledge_low === 1'b1;
            if (status_take)
                status_word_sampled_at = $realtime;
        end
        if (ring_clk_rose && status_word_open) begin
            status_withdrawn = status_request === 1'b0 && u_status_request_sync.stage1 === 1'b0
                               && status_request_seen === 1'b0;
            if (status_take) begin
                status_word_taken_at = $realtime;
                if (status_word_reloaded && status_word_next !== status_word_kept) begin
                    status_word_moved = 1'b1;
                    status_word_from  = status_word_kept;
                    status_word_to    = status_word_next;
                end
            end
            if ((status_take || status_withdrawn) && status_word_reloaded) begin
                status_word_kept     = status_word_next;
                status_word_reloaded = 1'b0;
                status_word_windows++;
            end else if (status_take || status_withdrawn) begin
                status_word_open = 1'b0;
            end
        end

        // The main side ends a hand-over when it sees the acknowledge low. A
        // ring edge must have taken the word after the clk edge that loaded
        // it, since a take in the same step samples the word before the load
        // and an acknowledge from before a main reset can end the next
        // hand-over.
        status_word_lost = 1'b0;
        if (clk_rose && reset_acted && rst_n === 1'b1 && status_request === 1'b1
            && status_acknowledge_low_seen === 1'b0)
            status_word_lost = !(status_word_sampled_at > status_word_loaded_at);

        // main side loads a word
        if (clk_rose && reset_acted && status_start === 1'b1) begin
            status_word_loaded_at = $realtime;
            if (status_word_open) begin
                status_word_next     = {events_waiting, symbols_count};
                status_word_reloaded = 1'b1;
            end else begin
                if (status_word_taken_at == $realtime && {events_waiting, symbols_count} !== status_word_kept) begin
                    status_word_moved = 1'b1;
                    status_word_from  = status_word_kept;
                    status_word_to    = {events_waiting, symbols_count};
                end
                status_word_kept = {events_waiting, symbols_count};
                status_word_open = 1'b1;
                status_word_windows++;
            end
        end

        if (status_word_moved)
            status_word_changes++;
        if (clk_rose || ring_clk_rose) begin
            status_word_held: assert (!status_word_moved)
                else $error("status word changed from %h to %h while the ring side could still take it (request %b, synchronizer %b%b, acknowledge low %b, main reset %b, ring reset %b)",
                            status_word_from, status_word_to, status_request, u_status_request_sync.stage1,
                            status_request_seen, status_acknowledge_low, !rst_n, !ring_rst_n);
        end
        if (clk_rose) begin
            status_word_taken: assert (!status_word_lost)
                else $error("status hand-over ended with the word %h loaded at %0.3f ns, but the ring side last took a word at %0.3f ns",
                            status_word, status_word_loaded_at, status_word_sampled_at);
        end
    end
`endif

endmodule
