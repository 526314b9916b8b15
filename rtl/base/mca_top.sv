// Otemanu-MCA block: four antenna partitions and the shared top logic.
module mca_top #(
    parameter int NUM_CELLS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [10:0] scan_in,
    output logic [10:0] scan_out,

    input  logic        ant0_valid,
    output logic        ant0_ready,
    input  logic [31:0] ant0_iq,
    input  logic [7:0]  ant0_tag,
    input  logic        ant1_valid,
    output logic        ant1_ready,
    input  logic [31:0] ant1_iq,
    input  logic [7:0]  ant1_tag,
    input  logic        ant2_valid,
    output logic        ant2_ready,
    input  logic [31:0] ant2_iq,
    input  logic [7:0]  ant2_tag,
    input  logic        ant3_valid,
    output logic        ant3_ready,
    input  logic [31:0] ant3_iq,
    input  logic [7:0]  ant3_tag,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data
);

    localparam int SLOT_WIDTH    = (NUM_CELLS > 16) ? 5 : 4;
    localparam int CONFIG_WIDTH  = 18 + 10 * NUM_CELLS;
    localparam int ADDRESS_WIDTH = (NUM_CELLS > 16) ? 11 : 10;

    // RESETS
    // The main reset register also resets the partitions, and in test mode
    // passes the pin so that scan controls it.
    logic main_rst_n;
    logic ring_domain_rst_n;

    mca_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (main_rst_n)
    );

    mca_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_domain_rst_n)
    );

    // PARTITIONS
    logic        ant_valid   [4];
    logic        ant_ready   [4];
    logic [31:0] ant_iq      [4];
    logic [7:0]  ant_tag     [4];
    logic [3:0]  tap_valid;
    logic [3:0]  tap_floor;
    logic [31:0] tap_power   [4];
    logic [3:0]  mask_valid;
    logic [3:0]  mask_keep;
    logic [3:0]  cmd_valid;
    logic [1:0]  cmd_op      [4];
    logic [8:0]  cmd_cell_id [4];
    logic [3:0]  sts_busy;
    logic [3:0]  sts_captured;
    logic [7:0]  sts_tag     [4];
    logic [3:0]  sts_short;
    logic [3:0]  sts_long;

    assign ant_valid[0] = ant0_valid;
    assign ant_valid[1] = ant1_valid;
    assign ant_valid[2] = ant2_valid;
    assign ant_valid[3] = ant3_valid;
    assign ant_iq[0]    = ant0_iq;
    assign ant_iq[1]    = ant1_iq;
    assign ant_iq[2]    = ant2_iq;
    assign ant_iq[3]    = ant3_iq;
    assign ant_tag[0]   = ant0_tag;
    assign ant_tag[1]   = ant1_tag;
    assign ant_tag[2]   = ant2_tag;
    assign ant_tag[3]   = ant3_tag;
    assign ant0_ready   = ant_ready[0];
    assign ant1_ready   = ant_ready[1];
    assign ant2_ready   = ant_ready[2];
    assign ant3_ready   = ant_ready[3];

    mca_antenna u_ant0 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0]),
        .ant_valid   (ant_valid[0]),
        .ant_ready   (ant_ready[0]),
        .ant_iq      (ant_iq[0]),
        .ant_tag     (ant_tag[0]),
        .tap_valid   (tap_valid[0]),
        .tap_floor   (tap_floor[0]),
        .tap_power   (tap_power[0]),
        .mask_valid  (mask_valid[0]),
        .mask_keep   (mask_keep[0]),
        .cmd_valid   (cmd_valid[0]),
        .cmd_op      (cmd_op[0]),
        .cmd_cell_id (cmd_cell_id[0]),
        .sts_busy    (sts_busy[0]),
        .sts_captured(sts_captured[0]),
        .sts_tag     (sts_tag[0]),
        .sts_short   (sts_short[0]),
        .sts_long    (sts_long[0])
    );

    mca_antenna u_ant1 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2]),
        .ant_valid   (ant_valid[1]),
        .ant_ready   (ant_ready[1]),
        .ant_iq      (ant_iq[1]),
        .ant_tag     (ant_tag[1]),
        .tap_valid   (tap_valid[1]),
        .tap_floor   (tap_floor[1]),
        .tap_power   (tap_power[1]),
        .mask_valid  (mask_valid[1]),
        .mask_keep   (mask_keep[1]),
        .cmd_valid   (cmd_valid[1]),
        .cmd_op      (cmd_op[1]),
        .cmd_cell_id (cmd_cell_id[1]),
        .sts_busy    (sts_busy[1]),
        .sts_captured(sts_captured[1]),
        .sts_tag     (sts_tag[1]),
        .sts_short   (sts_short[1]),
        .sts_long    (sts_long[1])
    );

    mca_antenna u_ant2 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4]),
        .ant_valid   (ant_valid[2]),
        .ant_ready   (ant_ready[2]),
        .ant_iq      (ant_iq[2]),
        .ant_tag     (ant_tag[2]),
        .tap_valid   (tap_valid[2]),
        .tap_floor   (tap_floor[2]),
        .tap_power   (tap_power[2]),
        .mask_valid  (mask_valid[2]),
        .mask_keep   (mask_keep[2]),
        .cmd_valid   (cmd_valid[2]),
        .cmd_op      (cmd_op[2]),
        .cmd_cell_id (cmd_cell_id[2]),
        .sts_busy    (sts_busy[2]),
        .sts_captured(sts_captured[2]),
        .sts_tag     (sts_tag[2]),
        .sts_short   (sts_short[2]),
        .sts_long    (sts_long[2])
    );

    mca_antenna u_ant3 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6]),
        .ant_valid   (ant_valid[3]),
        .ant_ready   (ant_ready[3]),
        .ant_iq      (ant_iq[3]),
        .ant_tag     (ant_tag[3]),
        .tap_valid   (tap_valid[3]),
        .tap_floor   (tap_floor[3]),
        .tap_power   (tap_power[3]),
        .mask_valid  (mask_valid[3]),
        .mask_keep   (mask_keep[3]),
        .cmd_valid   (cmd_valid[3]),
        .cmd_op      (cmd_op[3]),
        .cmd_cell_id (cmd_cell_id[3]),
        .sts_busy    (sts_busy[3]),
        .sts_captured(sts_captured[3]),
        .sts_tag     (sts_tag[3]),
        .sts_short   (sts_short[3]),
        .sts_long    (sts_long[3])
    );

    // the top's own chains are stitched in layout
    logic [2:0] unused_scan_in;
    assign unused_scan_in  = scan_in[10:8];
    assign scan_out[10:8]  = 3'd0;

    // RING DOMAIN
    logic [CONFIG_WIDTH-1:0] shadow_config;
    logic                    commit_request;
    logic                    commit_busy;
    logic [5:0]              status_set;
    logic                    symbols_load;
    logic [7:0]              symbols_value;

    top_ring_node #(
        .NUM_CELLS    (NUM_CELLS),
        .CONFIG_WIDTH (CONFIG_WIDTH)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .shadow_config  (shadow_config),
        .commit_request (commit_request),
        .commit_busy    (commit_busy),
        .status_set     (status_set),
        .symbols_load   (symbols_load),
        .symbols_value  (symbols_value)
    );

    // CLOCK CROSSING
    logic                    pending_valid;
    logic                    pending_fresh;
    logic [CONFIG_WIDTH-1:0] pending_config;
    logic                    pending_taken;
    logic [5:0]              event_set;
    logic [7:0]              symbols_count;

    top_cdc #(
        .CONFIG_WIDTH (CONFIG_WIDTH)
    ) u_cdc (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .scan_en        (scan_en),
        .commit_request (commit_request),
        .shadow_config  (shadow_config),
        .commit_busy    (commit_busy),
        .status_set     (status_set),
        .symbols_load   (symbols_load),
        .symbols_value  (symbols_value),
        .clk            (clk),
        .rst_n          (main_rst_n),
        .pending_valid  (pending_valid),
        .pending_fresh  (pending_fresh),
        .pending_config (pending_config),
        .pending_taken  (pending_taken),
        .event_set      (event_set),
        .symbols_count  (symbols_count)
    );

    // SEQUENCER
    logic [7:0]                      threshold_scale;
    logic [3:0]                      accumulation_length;
    logic [NUM_CELLS-1:0]            slot_valid;
    logic                            slot_clear;
    logic [NUM_CELLS-1:0]            slot_clear_mask;
    logic                            rank_allow;
    logic                            rank_ready;
    logic [NUM_CELLS*SLOT_WIDTH-1:0] order;
    logic                            cell_start;
    logic [SLOT_WIDTH-1:0]           cell_slot;
    logic [4:0]                      cell_place;
    logic [8:0]                      cell_id;
    logic [7:0]                      cell_tag;
    logic                            cell_profile;
    logic                            cell_bank;
    logic                            metrics_busy;
    logic                            cell_accepted;

    top_sequencer #(
        .NUM_CELLS    (NUM_CELLS),
        .SLOT_WIDTH   (SLOT_WIDTH),
        .CONFIG_WIDTH (CONFIG_WIDTH)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (main_rst_n),
        .scan_en             (scan_en),
        .sts_busy            (sts_busy),
        .sts_captured        (sts_captured),
        .sts_tag             (sts_tag),
        .sts_short           (sts_short),
        .sts_long            (sts_long),
        .cmd_valid           (cmd_valid),
        .cmd_op              (cmd_op),
        .cmd_cell_id         (cmd_cell_id),
        .pending_valid       (pending_valid),
        .pending_fresh       (pending_fresh),
        .pending_config      (pending_config),
        .pending_taken       (pending_taken),
        .threshold_scale     (threshold_scale),
        .accumulation_length (accumulation_length),
        .slot_valid          (slot_valid),
        .slot_clear          (slot_clear),
        .slot_clear_mask     (slot_clear_mask),
        .rank_allow          (rank_allow),
        .rank_ready          (rank_ready),
        .order               (order),
        .cell_start          (cell_start),
        .cell_slot           (cell_slot),
        .cell_place          (cell_place),
        .cell_id             (cell_id),
        .cell_tag            (cell_tag),
        .cell_profile        (cell_profile),
        .cell_bank           (cell_bank),
        .metrics_busy        (metrics_busy),
        .cell_accepted       (cell_accepted),
        .event_set           (event_set),
        .symbols_count       (symbols_count)
    );

    // COMBINER
    logic        head_valid;
    logic        head_keep;
    logic [32:0] head_power;
    logic [6:0]  head_index;
    logic [32:0] floor_value;

    top_combiner u_combiner (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .scan_en         (scan_en),
        .tap_valid       (tap_valid),
        .tap_floor       (tap_floor),
        .tap_power       (tap_power),
        .threshold_scale (threshold_scale),
        .mask_valid      (mask_valid),
        .mask_keep       (mask_keep),
        .head_valid      (head_valid),
        .head_keep       (head_keep),
        .head_power      (head_power),
        .head_index      (head_index),
        .floor_value     (floor_value)
    );

    // METRICS
    logic                  record_valid;
    logic [192:0]          record;
    logic                  rsrp_write;
    logic [SLOT_WIDTH-1:0] rsrp_slot;
    logic [40:0]           rsrp_value;

    top_metrics #(
        .NUM_CELLS  (NUM_CELLS),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) u_metrics (
        .clk                 (clk),
        .rst_n               (main_rst_n),
        .scan_en             (scan_en),
        .cell_start          (cell_start),
        .cell_slot           (cell_slot),
        .cell_place          (cell_place),
        .cell_id             (cell_id),
        .cell_tag            (cell_tag),
        .cell_profile        (cell_profile),
        .cell_bank           (cell_bank),
        .accumulation_length (accumulation_length),
        .window_clear        (slot_clear),
        .window_clear_mask   (slot_clear_mask),
        .head_valid          (head_valid),
        .head_keep           (head_keep),
        .head_power          (head_power),
        .floor_value         (floor_value),
        .busy                (metrics_busy),
        .record_valid        (record_valid),
        .record              (record),
        .rsrp_write          (rsrp_write),
        .rsrp_slot           (rsrp_slot),
        .rsrp_value          (rsrp_value)
    );

    // RANKING
    top_rank #(
        .NUM_CELLS  (NUM_CELLS),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) u_rank (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .scan_en         (scan_en),
        .slot_valid      (slot_valid),
        .refresh         (slot_clear),
        .allow           (rank_allow),
        .rsrp_clear      (slot_clear),
        .rsrp_clear_mask (slot_clear_mask),
        .rsrp_write      (rsrp_write),
        .rsrp_slot       (rsrp_slot),
        .rsrp_value      (rsrp_value),
        .ready           (rank_ready),
        .order           (order)
    );

    // PROFILE AND RESULTS
    logic                     read_request;
    logic                     read_bank;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic                     read_valid;
    logic [31:0]              read_data;

    top_profile #(
        .NUM_CELLS     (NUM_CELLS),
        .ADDRESS_WIDTH (ADDRESS_WIDTH)
    ) u_profile (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .cell_start   (cell_start),
        .cell_bank    (cell_bank),
        .cell_profile (cell_profile),
        .cell_base    (cell_place[4:1]),
        .head_valid   (head_valid),
        .head_power   (head_power),
        .head_index   (head_index),
        .read_request (read_request),
        .read_bank    (read_bank),
        .read_address (read_address),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    top_results #(
        .ADDRESS_WIDTH (ADDRESS_WIDTH)
    ) u_results (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .record_valid  (record_valid),
        .record        (record),
        .read_request  (read_request),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (res_ready),
        .cell_accepted (cell_accepted)
    );

    // ASSERTIONS
    // Outputs are checked at the clock edges of their own domain in reset,
    // once that reset has acted. The marks start at 0 in simulation whatever
    // the start state, because no register of a random start can tell it.
`ifndef SYNTHESIS
    bit main_reset_held;
    bit ring_reset_held;

    initial begin
        main_reset_held = 1'b0;
        ring_reset_held = 1'b0;
    end

    always @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            main_reset_held <= 1'b1;
        end else begin
            main_reset_held <= 1'b0;
        end
    end

    always @(posedge ring_clk or negedge ring_domain_rst_n) begin
        if (!ring_domain_rst_n) begin
            ring_reset_held <= 1'b1;
        end else begin
            ring_reset_held <= 1'b0;
        end
    end

    result_quiet_in_reset: assert property (@(posedge clk)
        main_reset_held |-> !res_valid);

    commands_quiet_in_reset: assert property (@(posedge clk)
        main_reset_held |-> (cmd_valid == 4'd0));

    ring_quiet_in_reset: assert property (@(posedge ring_clk)
        ring_reset_held |-> !ring_out_valid);
`endif

endmodule
