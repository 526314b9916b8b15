// Four-antenna tap power sum, noise floor, threshold and mask return.
module top_combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  tap_valid,
    input  logic [3:0]  tap_floor,
    input  logic [31:0] tap_power [4],
    input  logic [7:0]  threshold_scale,

    output logic [3:0]  mask_valid,
    output logic [3:0]  mask_keep,

    output logic        head_valid,
    output logic        head_keep,
    output logic [32:0] head_power,
    output logic [6:0]  head_index,
    output logic [32:0] floor_value
);

    // INPUT REGISTERS (edge 1)
    logic [3:0]  input_valid;
    logic [3:0]  input_floor;
    logic [30:0] input_power [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 4'd0;
            input_floor <= 4'd0;
        end else begin
            input_valid <= tap_valid;
            input_floor <= tap_floor;
        end
    end

    // Each power stage loads only with a valid tap, so that the adders and the
    // compare see no change between taps. The partitions run in lockstep, and the
    // valids of antennas 1 to 3 stay unread.
    logic input_clock;
    mca_clock_gate u_input_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tap_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (input_clock)
    );

    always_ff @(posedge input_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int antenna = 0; antenna < 4; antenna++) begin
                input_power[antenna] <= 31'd0;
            end
        end else begin
            for (int antenna = 0; antenna < 4; antenna++) begin
                input_power[antenna] <= tap_power[antenna][30:0];
            end
        end
    end

    // the four partitions run in lockstep, so partition 0 gives the timing
    logic input_head;
    assign input_head = input_valid[0] && !input_floor[0];

    // PARTIAL SUMS (edge 2)
    logic        pair_valid;
    logic        pair_floor;
    logic [31:0] pair_sum_low;
    logic [31:0] pair_sum_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_floor <= 1'b0;
        end else begin
            pair_valid <= input_valid[0];
            pair_floor <= input_floor[0];
        end
    end

    logic pair_clock;
    mca_clock_gate u_pair_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (input_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (pair_clock)
    );

    always_ff @(posedge pair_clock or negedge rst_n) begin
        if (!rst_n) begin
            pair_sum_low  <= 32'd0;
            pair_sum_high <= 32'd0;
        end else begin
            pair_sum_low  <= 32'(input_power[0]) + 32'(input_power[1]);
            pair_sum_high <= 32'(input_power[2]) + 32'(input_power[3]);
        end
    end

    // FOUR-ANTENNA SUM (edge 3)
    logic        sum_valid;
    logic        sum_floor;
    logic [32:0] sum_power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_floor <= 1'b0;
        end else begin
            sum_valid <= pair_valid;
            sum_floor <= pair_floor;
        end
    end

    logic sum_clock;
    mca_clock_gate u_sum_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pair_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clock)
    );

    always_ff @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
            sum_power <= 33'd0;
        end else begin
            sum_power <= 33'(pair_sum_low) + 33'(pair_sum_high);
        end
    end

    logic sum_head;
    logic sum_floor_tap;
    assign sum_head      = sum_valid && !sum_floor;
    assign sum_floor_tap = sum_valid && sum_floor;

    // NOISE FLOOR AND THRESHOLD
    logic [38:0] floor_sum;
    logic        floor_active;
    logic        floor_done;
    logic        partial_ready;
    logic [36:0] partial_low;
    logic [36:0] partial_high;
    logic [36:0] threshold;

    assign floor_done = floor_active && !sum_floor_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            floor_active  <= 1'b0;
            partial_ready <= 1'b0;
        end else begin
            floor_active  <= sum_floor_tap;
            partial_ready <= floor_done;
        end
    end

    // head taps restart the floor sum for the next cell
    logic tap_clock;
    mca_clock_gate u_tap_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (sum_valid),
        .scan_en   (scan_en),
        .gated_clk (tap_clock)
    );

    always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
            floor_sum <= 39'd0;
        end else if (sum_floor_tap) begin
            floor_sum <= floor_sum + 39'(sum_power);
        end else if (sum_head) begin
            floor_sum <= 39'd0;
        end
    end

    // the floor and threshold load twice a cell
    logic threshold_clock;
    mca_clock_gate u_threshold_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (floor_done || partial_ready),
        .scan_en   (scan_en),
        .gated_clk (threshold_clock)
    );

    always_ff @(posedge threshold_clock or negedge rst_n) begin
        if (!rst_n) begin
            floor_value  <= 33'd0;
            partial_low  <= 37'd0;
            partial_high <= 37'd0;
            threshold    <= 37'd0;
        end else begin
            if (floor_done) begin
                floor_value  <= floor_sum[38:6];
                partial_low  <= 37'(floor_sum[38:6]) * 37'(threshold_scale[3:0]);
                partial_high <= 37'(floor_sum[38:6]) * 37'(threshold_scale[7:4]);
            end

            if (partial_ready) begin
                threshold <= 37'((41'(partial_low) + (41'(partial_high) << 4)) >> 4);
            end
        end
    end

    // COMPARE (edge 4)
    logic [6:0] head_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_keep  <= 1'b0;
        end else begin
            head_valid <= sum_head;
            head_keep  <= sum_head && (37'(sum_power) > threshold);
        end
    end

    always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
            head_power <= 33'd0;
            head_index <= 7'd0;
            head_count <= 7'd0;
        end else begin
            head_power <= sum_power;
            head_index <= head_count;
            if (sum_floor_tap) begin
                head_count <= 7'd0;
            end else if (sum_head) begin
                head_count <= head_count + 7'd1;
            end
        end
    end

    // MASK OUTPUT REGISTERS (edge 5), one set for each partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_valid <= 4'd0;
            mask_keep  <= 4'd0;
        end else begin
            mask_valid <= {4{head_valid}};
            mask_keep  <= {4{head_keep}};
        end
    end

    // ASSERTIONS
    // A cell's floor taps clear the mark and its threshold load sets it
    // again, so a head tap compared without the mark would meet an old
    // threshold. The arrival history exists for the mask latency check only.
    // Checks start on the second edge after reset, so that neither a random
    // nor an unknown start state is sampled before the reset has acted.
    logic       checking;
    logic       threshold_current;
    logic [3:0] arrival_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking          <= 1'b0;
            threshold_current <= 1'b0;
            arrival_history   <= 4'd0;
        end else begin
            checking <= 1'b1;
            if (sum_floor_tap) begin
                threshold_current <= 1'b0;
            end else if (partial_ready) begin
                threshold_current <= 1'b1;
            end
            arrival_history <= {arrival_history[2:0], input_head};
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

    always @(posedge clk) begin
        if (rst_n && checking && reset_acted) begin
            head_threshold_current : assert (!sum_head || threshold_current);

            // arrival at edge 1 and mask out at edge 5 put the mask into
            // the partitions at edge 6 after the launch
            mask_follows_tap : assert (mask_valid == {4{arrival_history[3]}});

            partitions_in_lockstep : assert ((input_valid == {4{input_valid[0]}})
                                             && (input_floor == {4{input_floor[0]}}));
        end
    end
`endif

endmodule
