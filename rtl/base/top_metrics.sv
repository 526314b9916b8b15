// Per-cell power and delay sums, slot windows, and the window figures.
module top_metrics #(
    parameter int NUM_CELLS  = 16,
    parameter int SLOT_WIDTH = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // cell context from the sequencer
    input  logic                  cell_start,
    input  logic [SLOT_WIDTH-1:0] cell_slot,
    input  logic [4:0]            cell_place,
    input  logic [8:0]            cell_id,
    input  logic [7:0]            cell_tag,
    input  logic                  cell_profile,
    input  logic                  cell_bank,
    input  logic [3:0]            accumulation_length,

    // window clear of changed slots
    input  logic                  window_clear,
    input  logic [NUM_CELLS-1:0]  window_clear_mask,

    // taps from the combiner
    input  logic                  head_valid,
    input  logic                  head_keep,
    input  logic [32:0]           head_power,
    input  logic [32:0]           floor_value,

    output logic                  busy,
    output logic                  record_valid,
    output logic [192:0]          record,
    output logic                  rsrp_write,
    output logic [SLOT_WIDTH-1:0] rsrp_slot,
    output logic [40:0]           rsrp_value
);

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_TAPS,
        STATE_EXTRA_STEP,
        STATE_MOMENT_PARTIAL,
        STATE_MOMENT_FINAL,
        STATE_WINDOW_READ,
        STATE_WINDOW_ADD,
        STATE_DIVIDE_SINR,
        STATE_DIVIDE_MEAN,
        STATE_DIVIDE_SPREAD,
        STATE_SQUARE,
        STATE_ROOT_LOAD,
        STATE_ROOT,
        STATE_RECORD
    } state_t;

    state_t state;

    // CELL CONTEXT
    logic [SLOT_WIDTH-1:0] slot;
    logic [4:0]            place;
    logic [8:0]            identity;
    logic [7:0]            tag;
    logic                  profile;
    logic                  bank;
    logic [32:0]           cell_floor;

    logic context_clock;
    mca_clock_gate u_context_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (cell_start),
        .scan_en   (scan_en),
        .gated_clk (context_clock)
    );

    always_ff @(posedge context_clock or negedge rst_n) begin
        if (!rst_n) begin
            slot     <= '0;
            place    <= 5'd0;
            identity <= 9'd0;
            tag      <= 8'd0;
            profile  <= 1'b0;
            bank     <= 1'b0;
        end else if (cell_start) begin
            slot     <= cell_slot;
            place    <= cell_place;
            identity <= cell_id;
            tag      <= cell_tag;
            profile  <= cell_profile;
            bank     <= cell_bank;
        end
    end

    // EXCESS POWER
    logic        excess_valid;
    logic        excess_keep;
    logic [32:0] excess;
    logic [33:0] excess_difference;

    assign excess_difference = {1'b0, head_power} - {1'b0, floor_value};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            excess_valid <= 1'b0;
            excess_keep  <= 1'b0;
        end else begin
            excess_valid <= head_valid;
            excess_keep  <= head_keep;
        end
    end

    // The excess loads once more after the last head tap, to return to zero
    // for the extra step, which adds it without a valid.
    logic excess_clock;
    mca_clock_gate u_excess_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (head_valid || excess_valid),
        .scan_en   (scan_en),
        .gated_clk (excess_clock)
    );

    always_ff @(posedge excess_clock or negedge rst_n) begin
        if (!rst_n) begin
            excess     <= 33'd0;
            cell_floor <= 33'd0;
        end else begin
            excess <= (head_keep && !excess_difference[33]) ? excess_difference[32:0] : 33'd0;
            if (head_valid) begin
                cell_floor <= floor_value;
            end
        end
    end

    // RUNNING SUMS
    // Three chained running sums replace the n and n^2 products. After the
    // 128 taps and one extra step, first_sum holds R1, the sum of
    // (128 - n) e(n), and second_sum R2, the sum of (127 - n)(128 - n)/2 e(n).
    // Two states then turn them into S1 = 128 S0 - R1, low half first, and
    // S2 = 2 R2 - 255 R1 + 16384 S0, which reads R1 and not S1.
    logic [40:0] power_sum;     // S0
    logic [47:0] first_sum;     // running sum, then S1
    logic [55:0] second_sum;    // running sum, then S2
    logic        first_borrow;  // from the low half of S1
    logic [7:0]  kept;
    logic [7:0]  steps;

    logic take_step;
    assign take_step = ((state == STATE_TAPS) && excess_valid) || (state == STATE_EXTRA_STEP);

    logic [24:0] first_low;
    logic [23:0] first_high;
    assign first_low  = {1'b0, power_sum[16:0], 7'd0} - {1'b0, first_sum[23:0]};
    assign first_high = power_sum[40:17] - first_sum[47:24] - 24'(first_borrow);

    logic sum_enable;
    logic sum_clock;
    assign sum_enable = cell_start || take_step || (state == STATE_MOMENT_PARTIAL)
                        || (state == STATE_MOMENT_FINAL);

    mca_clock_gate u_sum_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clock)
    );

    // The partial 2 R2 - 255 R1 is mostly below zero and wraps. Adding
    // 16384 S0 brings it back exactly, since S2 fits its 56 bits.
    always_ff @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
            power_sum    <= 41'd0;
            first_sum    <= 48'd0;
            second_sum   <= 56'd0;
            first_borrow <= 1'b0;
            kept         <= 8'd0;
            steps        <= 8'd0;
        end else if (cell_start) begin
            power_sum  <= 41'd0;
            first_sum  <= 48'd0;
            second_sum <= 56'd0;
            kept       <= 8'd0;
            steps      <= 8'd0;
        end else if (take_step) begin
            power_sum  <= power_sum + 41'(excess);
            first_sum  <= first_sum + 48'(power_sum);
            second_sum <= second_sum + 56'(first_sum);
            steps      <= steps + 8'd1;
            if (excess_valid && excess_keep) begin
                kept <= kept + 8'd1;
            end
        end else if (state == STATE_MOMENT_PARTIAL) begin
            first_sum[23:0] <= first_low[23:0];
            first_borrow    <= first_low[24];
            second_sum      <= (second_sum << 1) + 56'(first_sum) - (56'(first_sum) << 8);
        end else if (state == STATE_MOMENT_FINAL) begin
            first_sum[47:24] <= first_high;
            second_sum       <= second_sum + (56'(power_sum) << 14);
        end
    end

    // SLOT WINDOWS
    // Each slot's window sits behind its own clock gate, and all slots share
    // one write bus, which carries zero for a clear.
    logic [43:0] window_power  [NUM_CELLS];    // A0
    logic [50:0] window_first  [NUM_CELLS];    // A1
    logic [57:0] window_second [NUM_CELLS];    // A2
    logic [35:0] window_floor  [NUM_CELLS];    // AF
    logic [3:0]  window_count  [NUM_CELLS];    // Q

    logic [43:0] work_power;
    logic [50:0] work_first;
    logic [57:0] work_second;
    logic [35:0] work_floor;
    logic [3:0]  work_count;

    logic [43:0] sum_power;
    logic [50:0] sum_first;
    logic [57:0] sum_second;
    logic [35:0] sum_floor;
    logic [3:0]  sum_count;

    assign sum_power  = work_power + 44'(power_sum);
    assign sum_first  = work_first + 51'(first_sum);
    assign sum_second = work_second + 58'(second_sum);
    assign sum_floor  = work_floor + 36'(cell_floor);
    assign sum_count  = work_count + 4'd1;

    logic window_write;
    assign window_write = (state == STATE_WINDOW_ADD);

    logic [43:0] bus_power;
    logic [50:0] bus_first;
    logic [57:0] bus_second;
    logic [35:0] bus_floor;
    logic [3:0]  bus_count;

    assign bus_power  = window_clear ? 44'd0 : sum_power;
    assign bus_first  = window_clear ? 51'd0 : sum_first;
    assign bus_second = window_clear ? 58'd0 : sum_second;
    assign bus_floor  = window_clear ? 36'd0 : sum_floor;
    assign bus_count  = window_clear ? 4'd0 : sum_count;

    for (genvar index = 0; index < NUM_CELLS; index++) begin : g_window
        logic window_enable;
        logic window_clock;

        assign window_enable = (window_clear && window_clear_mask[index])
                               || (window_write && (slot == SLOT_WIDTH'(index)));

        mca_clock_gate u_window_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (window_enable),
            .scan_en   (scan_en),
            .gated_clk (window_clock)
        );

        logic [43:0] power_stored;
        logic [50:0] first_stored;
        logic [57:0] second_stored;
        logic [35:0] floor_stored;
        logic [3:0]  count_stored;

        always_ff @(posedge window_clock or negedge rst_n) begin
            if (!rst_n) begin
                power_stored  <= 44'd0;
                first_stored  <= 51'd0;
                second_stored <= 58'd0;
                floor_stored  <= 36'd0;
                count_stored  <= 4'd0;
            end else begin
                power_stored  <= bus_power;
                first_stored  <= bus_first;
                second_stored <= bus_second;
                floor_stored  <= bus_floor;
                count_stored  <= bus_count;
            end
        end

        assign window_power[index]  = power_stored;
        assign window_first[index]  = first_stored;
        assign window_second[index] = second_stored;
        assign window_floor[index]  = floor_stored;
        assign window_count[index]  = count_stored;
    end

    // The current slot's window is read through a compare per slot, so that
    // a slot past the last one reads 0 rather than x.
    logic [43:0] slot_power;
    logic [50:0] slot_first;
    logic [57:0] slot_second;
    logic [35:0] slot_floor;
    logic [3:0]  slot_count;
    always_comb begin
        slot_power  = 44'd0;
        slot_first  = 51'd0;
        slot_second = 58'd0;
        slot_floor  = 36'd0;
        slot_count  = 4'd0;
        for (int index = 0; index < NUM_CELLS; index++) begin
            if (slot == SLOT_WIDTH'(index)) begin
                slot_power  = window_power[index];
                slot_first  = window_first[index];
                slot_second = window_second[index];
                slot_floor  = window_floor[index];
                slot_count  = window_count[index];
            end
        end
    end

    // a full window is cleared before this symbol is added
    logic window_full;
    assign window_full = (slot_count >= accumulation_length);

    logic work_clock;
    mca_clock_gate u_work_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    ((state == STATE_WINDOW_READ) || window_write),
        .scan_en   (scan_en),
        .gated_clk (work_clock)
    );

    always_ff @(posedge work_clock or negedge rst_n) begin
        if (!rst_n) begin
            work_power  <= 44'd0;
            work_first  <= 51'd0;
            work_second <= 58'd0;
            work_floor  <= 36'd0;
            work_count  <= 4'd0;
        end else if (state == STATE_WINDOW_READ) begin
            work_power  <= window_full ? 44'd0 : slot_power;
            work_first  <= window_full ? 51'd0 : slot_first;
            work_second <= window_full ? 58'd0 : slot_second;
            work_floor  <= window_full ? 36'd0 : slot_floor;
            work_count  <= window_full ? 4'd0 : slot_count;
        end else if (window_write) begin
            work_power  <= sum_power;
            work_first  <= sum_first;
            work_second <= sum_second;
            work_floor  <= sum_floor;
            work_count  <= sum_count;
        end
    end

    // SHARED DIVIDER
    // Each quotient is known to fit its width (the SINR is checked apart), so
    // the remainder starts from the upper part of the dividend and only the
    // quotient bits are iterated.
    logic [44:0] divide_remainder;
    logic [43:0] divide_divisor;
    logic [29:0] divide_bits;
    logic [28:0] divide_quotient;
    logic [4:0]  divide_count;
    logic        divide_running;
    logic        divide_load;
    logic        divide_done;

    logic [45:0] divide_shifted;
    logic [45:0] divide_trial;
    logic [29:0] divide_result;
    assign divide_shifted = {divide_remainder, divide_bits[29]};
    assign divide_trial   = divide_shifted - {2'b00, divide_divisor};
    assign divide_done    = divide_running && (divide_count == 5'd0);
    assign divide_result  = {divide_quotient, !divide_trial[45]};

    logic power_zero;
    assign power_zero = (work_power == 44'd0);

    assign divide_load = (state == STATE_WINDOW_ADD)
                         || ((state == STATE_DIVIDE_SINR) && divide_done && !power_zero)
                         || ((state == STATE_DIVIDE_MEAN) && divide_done);

    // every load but the first comes at the end of a division
    logic divide_clock;
    mca_clock_gate u_divide_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    ((state == STATE_WINDOW_ADD) || divide_running),
        .scan_en   (scan_en),
        .gated_clk (divide_clock)
    );

    always_ff @(posedge divide_clock or negedge rst_n) begin
        if (!rst_n) begin
            divide_remainder <= 45'd0;
            divide_divisor   <= 44'd0;
            divide_bits      <= 30'd0;
            divide_quotient  <= 29'd0;
            divide_count     <= 5'd0;
            divide_running   <= 1'b0;
        end else if (divide_load) begin
            divide_running  <= 1'b1;
            divide_quotient <= 29'd0;
            case (state)
                STATE_WINDOW_ADD: begin
                    divide_remainder <= 45'(sum_power[43:23]);
                    divide_divisor   <= 44'(sum_floor);
                    divide_bits      <= {sum_power[22:0], 7'd0};
                    divide_count     <= 5'd22;
                end
                STATE_DIVIDE_SINR: begin
                    divide_remainder <= 45'(work_first[50:8]);
                    divide_divisor   <= work_power;
                    divide_bits      <= {work_first[7:0], 22'd0};
                    divide_count     <= 5'd15;
                end
                default: begin
                    divide_remainder <= 45'(work_second[57:14]);
                    divide_divisor   <= work_power;
                    divide_bits      <= {work_second[13:0], 16'd0};
                    divide_count     <= 5'd29;
                end
            endcase
        end else if (divide_running) begin
            divide_bits     <= divide_bits << 1;
            divide_quotient <= divide_result[28:0];
            divide_count    <= divide_count - 5'd1;
            if (!divide_trial[45]) begin
                divide_remainder <= divide_trial[44:0];
            end else begin
                divide_remainder <= divide_shifted[44:0];
            end
            if (divide_done) begin
                divide_running <= 1'b0;
            end
        end
    end

    // MEAN SQUARED
    logic [22:0] sinr;
    logic [15:0] mean;
    logic [15:0] spread;
    logic [29:0] spread_square;
    logic [31:0] square;
    logic [4:0]  square_count;

    logic [16:0] square_add;
    assign square_add = 17'(square[31:16]) + (square[0] ? 17'(mean) : 17'd0);

    // SQUARE ROOT
    logic [15:0] root_remainder;
    logic [14:0] root;
    logic [29:0] root_radicand;
    logic [3:0]  root_count;

    logic [17:0] root_shifted;
    logic [18:0] root_trial;
    logic [1:0]  unused_root_trial;
    assign root_shifted      = {root_remainder, root_radicand[29:28]};
    assign root_trial        = {1'b0, root_shifted} - {2'd0, root, 2'b01};
    assign unused_root_trial = root_trial[17:16];

    logic [30:0] spread_excess;
    assign spread_excess = {1'b0, spread_square} - {1'b0, square[29:0]};

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (cell_start) begin
                        state <= STATE_TAPS;
                    end
                end
                STATE_TAPS: begin
                    if (take_step && (steps == 8'd127)) begin
                        state <= STATE_EXTRA_STEP;
                    end
                end
                STATE_EXTRA_STEP: begin
                    state <= STATE_MOMENT_PARTIAL;
                end
                STATE_MOMENT_PARTIAL: begin
                    state <= STATE_MOMENT_FINAL;
                end
                STATE_MOMENT_FINAL: begin
                    state <= STATE_WINDOW_READ;
                end
                STATE_WINDOW_READ: begin
                    state <= STATE_WINDOW_ADD;
                end
                STATE_WINDOW_ADD: begin
                    state <= STATE_DIVIDE_SINR;
                end
                STATE_DIVIDE_SINR: begin
                    if (divide_done) begin
                        state <= power_zero ? STATE_RECORD : STATE_DIVIDE_MEAN;
                    end
                end
                STATE_DIVIDE_MEAN: begin
                    if (divide_done) begin
                        state <= STATE_DIVIDE_SPREAD;
                    end
                end
                STATE_DIVIDE_SPREAD: begin
                    if (divide_done) begin
                        state <= STATE_SQUARE;
                    end
                end
                STATE_SQUARE: begin
                    if (square_count == 5'd0) begin
                        state <= STATE_ROOT_LOAD;
                    end
                end
                STATE_ROOT_LOAD: begin
                    state <= STATE_ROOT;
                end
                STATE_ROOT: begin
                    if (root_count == 4'd0) begin
                        state <= STATE_RECORD;
                    end
                end
                STATE_RECORD: begin
                    state <= STATE_IDLE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // FIGURES
    // The quotients, the square, the root and the shared-pilots set load only
    // at the end of a division, in the square and root steps and at the record.
    logic figure_enable;
    logic figure_clock;
    assign figure_enable = divide_done || (state == STATE_SQUARE) || (state == STATE_ROOT_LOAD)
                           || (state == STATE_ROOT) || (state == STATE_RECORD);

    mca_clock_gate u_figure_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (figure_enable),
        .scan_en   (scan_en),
        .gated_clk (figure_clock)
    );

    always_ff @(posedge figure_clock or negedge rst_n) begin
        if (!rst_n) begin
            sinr           <= 23'd0;
            mean           <= 16'd0;
            spread         <= 16'd0;
            spread_square  <= 30'd0;
            square         <= 32'd0;
            square_count   <= 5'd0;
            root_remainder <= 16'd0;
            root           <= 15'd0;
            root_radicand  <= 30'd0;
            root_count     <= 4'd0;
        end else begin
            case (state)
                STATE_DIVIDE_SINR: begin
                    if (divide_done) begin
                        sinr <= (36'(work_power[43:23]) >= work_floor) ? 23'h7FFFFF : divide_result[22:0];
                        mean   <= 16'd0;
                        spread <= 16'd0;
                    end
                end
                STATE_DIVIDE_MEAN: begin
                    if (divide_done) begin
                        mean <= divide_result[15:0];
                    end
                end
                STATE_DIVIDE_SPREAD: begin
                    if (divide_done) begin
                        spread_square <= divide_result;
                        square        <= {16'd0, mean};
                        square_count  <= 5'd15;
                    end
                end
                STATE_SQUARE: begin
                    square       <= {square_add, square[15:1]};
                    square_count <= square_count - 5'd1;
                end
                STATE_ROOT_LOAD: begin
                    root_remainder <= 16'd0;
                    root           <= 15'd0;
                    root_radicand  <= spread_excess[30] ? 30'd0 : spread_excess[29:0];
                    root_count     <= 4'd14;
                end
                STATE_ROOT: begin
                    root_radicand <= root_radicand << 2;
                    root_count    <= root_count - 4'd1;
                    if (!root_trial[18]) begin
                        root_remainder <= root_trial[15:0];
                        root           <= {root[13:0], 1'b1};
                    end else begin
                        root_remainder <= root_shifted[15:0];
                        root           <= {root[13:0], 1'b0};
                    end
                    if (root_count == 4'd0) begin
                        spread <= {1'b0, root[13:0], !root_trial[18]};
                    end
                end
            endcase
        end
    end

    // SHARED PILOTS
    // Shifts (cell ID mod 6) of this symbol's earlier cells that kept a tap, taken at
    // each record and restarted at place 0.
    logic [2:0] shift;
    logic [5:0] shifts_seen;
    logic [5:0] shifts_before;
    logic       shared_pilots;

    assign shift         = 3'(identity % 9'd6);
    assign shifts_before = (place == 5'd0) ? 6'd0 : shifts_seen;
    assign shared_pilots = shifts_before[shift];

    always_ff @(posedge figure_clock or negedge rst_n) begin
        if (!rst_n) begin
            shifts_seen <= 6'd0;
        end else if (state == STATE_RECORD) begin
            shifts_seen <= shifts_before | ((kept != 8'd0) ? (6'd1 << shift) : 6'd0);
        end
    end

    // RECORD AND RSRP
    logic [31:0] floor_saturated;
    assign floor_saturated = cell_floor[32] ? 32'hFFFFFFFF : cell_floor[31:0];

    assign busy         = (state != STATE_IDLE);
    assign record_valid = (state == STATE_RECORD);
    assign record       = {bank,
                           mean, spread, floor_saturated,
                           power_sum, sinr,
                           4'hA, 5'(slot), place, identity, tag, kept, work_count, 19'd0, shared_pilots,
                           profile};
    assign rsrp_write   = (state == STATE_RECORD);
    assign rsrp_slot    = slot;
    assign rsrp_value   = power_sum;

    // ASSERTIONS
    // The excess gate stays shut between head taps, which is exact only while
    // the excess is zero there. Checks start on the second edge after reset.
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

    keep_only_with_valid: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        head_keep |-> head_valid);

    excess_zero_between_taps: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !excess_valid |-> (excess == 33'd0));
`endif

endmodule
