// Symbol loop: configuration, capture, cell order and commands to the partitions.
module top_sequencer #(
    parameter int NUM_CELLS    = 16,
    parameter int SLOT_WIDTH   = 4,
    parameter int CONFIG_WIDTH = 18 + 10 * NUM_CELLS
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    // partitions
    input  logic [3:0]                      sts_busy,
    input  logic [3:0]                      sts_captured,
    input  logic [7:0]                      sts_tag [4],
    input  logic [3:0]                      sts_short,
    input  logic [3:0]                      sts_long,
    output logic [3:0]                      cmd_valid,
    output logic [1:0]                      cmd_op [4],
    output logic [8:0]                      cmd_cell_id [4],

    // configuration
    input  logic                            pending_valid,
    input  logic                            pending_fresh,
    input  logic [CONFIG_WIDTH-1:0]         pending_config,
    output logic                            pending_taken,
    output logic [7:0]                      threshold_scale,
    output logic [3:0]                      accumulation_length,
    output logic [NUM_CELLS-1:0]            slot_valid,
    output logic                            slot_clear,
    output logic [NUM_CELLS-1:0]            slot_clear_mask,

    // ranking
    output logic                            rank_allow,
    input  logic                            rank_ready,
    input  logic [NUM_CELLS*SLOT_WIDTH-1:0] order,

    // cells
    output logic                            cell_start,
    output logic [SLOT_WIDTH-1:0]           cell_slot,
    output logic [4:0]                      cell_place,
    output logic [8:0]                      cell_id,
    output logic [7:0]                      cell_tag,
    output logic                            cell_profile,
    output logic                            cell_bank,
    input  logic                            metrics_busy,
    input  logic                            cell_accepted,

    // status
    output logic [5:0]                      event_set,
    output logic [7:0]                      symbols_count
);

    localparam logic [1:0] OP_ARM  = 2'd1;
    localparam logic [1:0] OP_SWAP = 2'd2;
    localparam logic [1:0] OP_CELL = 2'd3;
    localparam logic [8:0] MAX_CELL_ID = 9'd503;

    // PARTITION STATUS INPUT REGISTERS
    logic [3:0] busy_seen;
    logic [3:0] captured_seen;
    logic [7:0] tag_seen [4];
    logic [3:0] short_seen;
    logic [3:0] long_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_seen     <= 4'd0;
            captured_seen <= 4'd0;
            short_seen    <= 4'd0;
            long_seen     <= 4'd0;
            for (int antenna = 0; antenna < 4; antenna++) begin
                tag_seen[antenna] <= 8'd0;
            end
        end else begin
            busy_seen     <= sts_busy;
            captured_seen <= sts_captured;
            short_seen    <= sts_short;
            long_seen     <= sts_long;
            for (int antenna = 0; antenna < 4; antenna++) begin
                tag_seen[antenna] <= sts_tag[antenna];
            end
        end
    end

    logic any_busy;
    logic all_captured;
    logic tags_equal;
    assign any_busy     = |busy_seen;
    assign all_captured = &captured_seen;
    assign tags_equal   = (tag_seen[1] == tag_seen[0]) && (tag_seen[2] == tag_seen[0])
                          && (tag_seen[3] == tag_seen[0]);

    // PENDING SET CHECK
    // One slot a cycle is compared with every later slot, so a refused set
    // is known NUM_CELLS cycles after it arrives.
    logic                  pending_slot_valid [NUM_CELLS];
    logic [8:0]            pending_slot_id    [NUM_CELLS];
    logic                  check_running;
    logic [SLOT_WIDTH-1:0] check_index;
    logic                  check_duplicate;
    logic                  check_range;

    for (genvar slot = 0; slot < NUM_CELLS; slot++) begin : g_pending
        assign pending_slot_valid[slot] = pending_config[18 + 10 * slot + 9];
        assign pending_slot_id[slot]    = pending_config[18 + 10 * slot +: 9];
    end

    // The slot under check is read through a compare per slot, so that an
    // index past the last slot reads 0 rather than x.
    logic       check_slot_valid;
    logic [8:0] check_slot_id;
    always_comb begin
        check_slot_valid = 1'b0;
        check_slot_id    = 9'd0;
        for (int slot = 0; slot < NUM_CELLS; slot++) begin
            if (check_index == SLOT_WIDTH'(slot)) begin
                check_slot_valid = pending_slot_valid[slot];
                check_slot_id    = pending_slot_id[slot];
            end
        end
    end

    logic [NUM_CELLS-1:0] later_match;
    always_comb begin
        for (int slot = 0; slot < NUM_CELLS; slot++) begin
            later_match[slot] = (slot > int'(check_index)) && pending_slot_valid[slot]
                                && (pending_slot_id[slot] == check_slot_id);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_running   <= 1'b0;
            check_index     <= '0;
            check_duplicate <= 1'b0;
            check_range     <= 1'b0;
        end else if (pending_fresh) begin
            check_running   <= 1'b1;
            check_index     <= '0;
            check_duplicate <= 1'b0;
            check_range     <= 1'b0;
        end else if (check_running) begin
            if (check_slot_valid) begin
                if (|later_match) begin
                    check_duplicate <= 1'b1;
                end
                if (check_slot_id > MAX_CELL_ID) begin
                    check_range <= 1'b1;
                end
            end
            check_index <= check_index + 1'b1;
            if (check_index == SLOT_WIDTH'(NUM_CELLS - 1)) begin
                check_running <= 1'b0;
            end
        end
    end

    // APPLIED CONFIGURATION
    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_ARM,
        STATE_WAIT_CAPTURE,
        STATE_BOUNDARY,
        STATE_SWAP,
        STATE_CELL,
        STATE_LAST_CELL
    } state_t;

    state_t state;
    logic   boundary_apply;

    logic [1:0]           applied_control;
    logic [7:0]           applied_threshold;
    logic [3:0]           applied_length;
    // The valid bits are kept packed. The sign-off reader numbers a one-bit
    // unpacked array from its last element, so it pairs the flop of slot k
    // with the netlist's flop of slot NUM_CELLS-1-k.
    logic [NUM_CELLS-1:0] applied_slot_valid;
    logic [8:0]           applied_slot_id    [NUM_CELLS];

    logic apply_window;
    logic apply_now;
    logic apply_accept;
    assign apply_window = (state == STATE_IDLE) || (state == STATE_WAIT_CAPTURE)
                          || ((state == STATE_BOUNDARY) && boundary_apply);
    assign apply_now    = apply_window && pending_valid && !pending_fresh && !check_running;
    assign apply_accept = apply_now && !check_duplicate && !check_range;
    assign pending_taken = apply_now;

    logic [7:0] pending_length;
    logic [3:0] pending_length_effective;
    assign pending_length = pending_config[17:10];
    assign pending_length_effective = (pending_length == 8'd0) ? 4'd1
                                      : (pending_length > 8'd8) ? 4'd8 : pending_length[3:0];

    logic applied_clock;
    mca_clock_gate u_applied_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (apply_accept),
        .scan_en   (scan_en),
        .gated_clk (applied_clock)
    );

    always_ff @(posedge applied_clock or negedge rst_n) begin
        if (!rst_n) begin
            applied_control   <= 2'd0;
            applied_threshold <= 8'h40;
            applied_length    <= 4'd1;
            for (int slot = 0; slot < NUM_CELLS; slot++) begin
                applied_slot_valid[slot] <= 1'b0;
                applied_slot_id[slot]    <= 9'd0;
            end
        end else begin
            applied_control   <= pending_config[1:0];
            applied_threshold <= pending_config[9:2];
            applied_length    <= pending_length_effective;
            for (int slot = 0; slot < NUM_CELLS; slot++) begin
                applied_slot_valid[slot] <= pending_slot_valid[slot];
                applied_slot_id[slot]    <= pending_slot_id[slot];
            end
        end
    end

    // a slot whose valid bit or cell ID changes loses its window and RSRP
    always_comb begin
        for (int slot = 0; slot < NUM_CELLS; slot++) begin
            slot_clear_mask[slot] = (pending_slot_valid[slot] != applied_slot_valid[slot])
                                    || (pending_slot_id[slot] != applied_slot_id[slot]);
            slot_valid[slot]      = applied_slot_valid[slot];
        end
    end

    assign slot_clear          = apply_accept;
    assign threshold_scale     = applied_threshold;
    assign accumulation_length = applied_length;

    logic       runnable;
    logic [4:0] valid_count;
    always_comb begin
        valid_count = 5'd0;
        for (int slot = 0; slot < NUM_CELLS; slot++) begin
            valid_count = valid_count + {4'd0, applied_slot_valid[slot]};
        end
    end
    assign runnable = applied_control[0] && (valid_count != 5'd0);

    // SYMBOL LOOP
    // A command takes four cycles to show in the registered status, so the
    // status is not read during the hold-off that follows each command.
    logic [2:0]            holdoff;
    logic                  holdoff_done;
    logic [4:0]            place;
    logic                  bank;
    logic [1:0]            outstanding;
    logic [7:0]            symbol_tag;
    logic                  issue_arm;
    logic                  issue_swap;
    logic                  issue_cell;
    logic                  symbol_end;
    logic                  tag_mismatch;
    logic                  busy_mismatch;
    logic [SLOT_WIDTH-1:0] next_slot;

    assign holdoff_done = (holdoff == 3'd0);

    always_comb begin
        next_slot = '0;
        for (int index = 0; index < NUM_CELLS; index++) begin
            if (place == 5'(index)) begin
                next_slot = order[index*SLOT_WIDTH +: SLOT_WIDTH];
            end
        end
    end

    // Captures with unequal tags are dropped at once, also while a symbol is
    // processed, so that the buffers are armed for the next reference symbol.
    assign busy_mismatch = ((state == STATE_CELL) || (state == STATE_LAST_CELL)) && holdoff_done
                           && all_captured && !tags_equal;
    assign issue_arm  = (state == STATE_ARM) || busy_mismatch;
    assign issue_swap = (state == STATE_SWAP);
    assign issue_cell = (state == STATE_CELL) && holdoff_done && !any_busy && !metrics_busy
                        && (outstanding < 2'd2) && !busy_mismatch;
    assign symbol_end = (state == STATE_LAST_CELL) && holdoff_done && !any_busy && !metrics_busy
                        && !busy_mismatch;
    assign tag_mismatch = ((state == STATE_WAIT_CAPTURE) && !apply_now && runnable && holdoff_done
                           && all_captured && !tags_equal) || busy_mismatch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            boundary_apply <= 1'b0;
            holdoff        <= 3'd4;
            place          <= 5'd0;
            bank           <= 1'b0;
        end else begin
            if (issue_arm || issue_swap || issue_cell) begin
                holdoff <= 3'd4;
            end else if (!holdoff_done) begin
                holdoff <= holdoff - 3'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (!apply_now && runnable && holdoff_done) begin
                        state <= STATE_ARM;
                    end
                end
                STATE_ARM: begin
                    state <= STATE_WAIT_CAPTURE;
                end
                STATE_WAIT_CAPTURE: begin
                    if (!apply_now) begin
                        if (!runnable) begin
                            state <= STATE_IDLE;
                        end else if (holdoff_done && all_captured) begin
                            if (tags_equal) begin
                                state          <= STATE_BOUNDARY;
                                boundary_apply <= pending_valid;
                            end else begin
                                state <= STATE_ARM;
                            end
                        end
                    end
                end
                STATE_BOUNDARY: begin
                    if (apply_now) begin
                        boundary_apply <= 1'b0;
                    end else if (!(boundary_apply && pending_valid)) begin
                        if (!runnable) begin
                            state <= STATE_IDLE;
                        end else if (rank_ready && !any_busy && !metrics_busy) begin
                            state <= STATE_SWAP;
                        end
                    end
                end
                STATE_SWAP: begin
                    place <= 5'd0;
                    state <= STATE_CELL;
                end
                STATE_CELL: begin
                    if (issue_cell) begin
                        place <= place + 5'd1;
                        bank  <= !bank;
                        if (place == valid_count - 5'd1) begin
                            state <= STATE_LAST_CELL;
                        end
                    end
                end
                STATE_LAST_CELL: begin
                    if (symbol_end) begin
                        state <= STATE_WAIT_CAPTURE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // SYMBOL TAG AND COUNT
    logic symbol_clock;
    mca_clock_gate u_symbol_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (issue_swap || symbol_end),
        .scan_en   (scan_en),
        .gated_clk (symbol_clock)
    );

    always_ff @(posedge symbol_clock or negedge rst_n) begin
        if (!rst_n) begin
            symbol_tag    <= 8'd0;
            symbols_count <= 8'd0;
        end else begin
            if (issue_swap) begin
                symbol_tag <= tag_seen[0];
            end
            if (symbol_end) begin
                symbols_count <= symbols_count + 8'd1;
            end
        end
    end

    // RESULT CREDIT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding + {1'b0, issue_cell} - {1'b0, cell_accepted};
        end
    end

    // the order is fixed from the swap until the last cell has been sent
    assign rank_allow = (state != STATE_SWAP) && (state != STATE_CELL);

    // CELL CONTEXT
    logic [8:0] next_slot_id;
    always_comb begin
        next_slot_id = 9'd0;
        for (int slot = 0; slot < NUM_CELLS; slot++) begin
            if (next_slot == SLOT_WIDTH'(slot)) begin
                next_slot_id = applied_slot_id[slot];
            end
        end
    end

    assign cell_start   = issue_cell;
    assign cell_slot    = next_slot;
    assign cell_place   = place;
    assign cell_id      = next_slot_id;
    assign cell_tag     = symbol_tag;
    assign cell_profile = applied_control[1];
    assign cell_bank    = bank;

    // COMMAND REGISTERS, one set for each partition
    // A command holds its registers for one cycle, and the cycle after it
    // returns the operation to zero.
    logic issue_any;
    logic command_clock;
    assign issue_any = issue_arm || issue_swap || issue_cell;

    mca_clock_gate u_command_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (issue_any || cmd_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (command_clock)
    );

    always_ff @(posedge command_clock or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 4'd0;
            for (int antenna = 0; antenna < 4; antenna++) begin
                cmd_op[antenna]      <= 2'd0;
                cmd_cell_id[antenna] <= 9'd0;
            end
        end else begin
            cmd_valid <= {4{issue_any}};
            for (int antenna = 0; antenna < 4; antenna++) begin
                if (issue_arm) begin
                    cmd_op[antenna] <= OP_ARM;
                end else if (issue_swap) begin
                    cmd_op[antenna] <= OP_SWAP;
                end else if (issue_cell) begin
                    cmd_op[antenna]      <= OP_CELL;
                    cmd_cell_id[antenna] <= cell_id;
                end else begin
                    cmd_op[antenna] <= 2'd0;
                end
            end
        end
    end

    // EVENTS
    assign event_set = {apply_accept,
                        tag_mismatch,
                        |long_seen,
                        |short_seen,
                        apply_now && check_range,
                        apply_now && check_duplicate};

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            swap_only_when_ready : assert (!issue_swap || (all_captured && !any_busy));
            operation_only_with_valid : assert ((cmd_op[0] == 2'd0) || cmd_valid[0]);
            credit_never_overflows : assert (!(issue_cell && (outstanding == 2'd2)));
        end
    end

endmodule
