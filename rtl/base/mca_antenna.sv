// Antenna partition: capture, channel estimate, delay profile and cancellation of one antenna.
module mca_antenna (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    // ANTENNA STREAM
    input  logic        ant_valid,
    output logic        ant_ready,
    input  logic [31:0] ant_iq,
    input  logic [7:0]  ant_tag,

    // TAPS AND MASK
    output logic        tap_valid,
    output logic        tap_floor,
    output logic [31:0] tap_power,
    input  logic        mask_valid,
    input  logic        mask_keep,

    // COMMANDS AND STATUS
    input  logic        cmd_valid,
    input  logic [1:0]  cmd_op,
    input  logic [8:0]  cmd_cell_id,
    output logic        sts_busy,
    output logic        sts_captured,
    output logic [7:0]  sts_tag,
    output logic        sts_short,
    output logic        sts_long
);

    // Scan chains are stitched in layout.
    logic unused_test_inputs;

    assign scan_out = 2'b00;
    assign unused_test_inputs = ^{scan_in, test_mode};

    // CONTROL
    logic         arm;
    logic         swap;
    logic [7:0]   captured_tag;
    logic [8:0]   cell_id;
    logic [7:0]   processing_tag;
    logic [9:0]   group_base;
    logic         load_start;
    logic         load_done;
    logic         forward_start;
    logic         taps_start;
    logic         taps_done;
    logic         inverse_start;
    logic         transform_done;
    logic         cancel_start;
    logic         cancel_done;
    logic         taps_phase;

    ant_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_cell_id    (cmd_cell_id),
        .arm            (arm),
        .swap           (swap),
        .captured_tag   (captured_tag),
        .busy           (sts_busy),
        .cell_id        (cell_id),
        .processing_tag (processing_tag),
        .group_base     (group_base),
        .load_start     (load_start),
        .load_done      (load_done),
        .forward_start  (forward_start),
        .taps_start     (taps_start),
        .taps_done      (taps_done),
        .inverse_start  (inverse_start),
        .transform_done (transform_done),
        .cancel_start   (cancel_start),
        .cancel_done    (cancel_done),
        .taps_phase     (taps_phase)
    );

    // CAPTURE
    logic        capture_write;
    logic [9:0]  capture_address;
    logic [31:0] capture_data;
    logic        capture_half;

    ant_capture u_capture (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .ant_valid     (ant_valid),
        .ant_ready     (ant_ready),
        .ant_iq        (ant_iq),
        .ant_tag       (ant_tag),
        .arm           (arm),
        .write         (capture_write),
        .write_address (capture_address),
        .write_data    (capture_data),
        .write_half    (capture_half),
        .captured      (sts_captured),
        .captured_tag  (captured_tag),
        .short_symbol  (sts_short),
        .long_symbol   (sts_long)
    );

    assign sts_tag = captured_tag;

    // SYMBOL BUFFERS
    logic        load_read;
    logic [9:0]  load_address;
    logic        grid_read;
    logic        grid_write;
    logic [9:0]  grid_address;
    logic [63:0] grid_write_data;
    logic [63:0] grid_read_data;

    ant_symbol_buffer u_symbol_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .swap            (swap),
        .capture_write   (capture_write),
        .capture_address (capture_address),
        .capture_data    (capture_data),
        .capture_half    (capture_half),
        .load_read       (load_read),
        .load_address    (load_address),
        .cancel_read     (grid_read),
        .cancel_write    (grid_write),
        .cancel_address  (grid_address),
        .cancel_data     (grid_write_data),
        .read_data       (grid_read_data)
    );

    // PILOT SEQUENCE
    logic [3:0] sequence_bits;
    logic       load_step;
    logic       cancel_step;

    ant_gold u_gold (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (load_start),
        .cell_id       (cell_id),
        .tag           (processing_tag),
        .restart       (cancel_start),
        .step          (load_step | cancel_step),
        .sequence_bits (sequence_bits)
    );

    // LOAD
    logic        load_write;
    logic [6:0]  load_index;
    logic [31:0] load_data0;
    logic [31:0] load_data1;

    ant_pilot_ls u_pilot_ls (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (load_start),
        .group_base    (group_base),
        .sequence_bits (sequence_bits),
        .sequence_step (load_step),
        .read          (load_read),
        .read_address  (load_address),
        .read_data     (grid_read_data),
        .write         (load_write),
        .write_index   (load_index),
        .write_data0   (load_data0),
        .write_data1   (load_data1),
        .done          (load_done)
    );

    // TRANSFORM
    logic [127:0] keep;
    logic         tap_read;
    logic [7:0]   tap_address;
    logic         bank_read;
    logic [6:0]   bank_index;
    logic [31:0]  bank_data0;
    logic [31:0]  bank_data1;

    ant_fft u_fft (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start_forward (forward_start),
        .start_inverse (inverse_start),
        .done          (transform_done),
        .keep          (keep),
        .taps_phase    (taps_phase),
        .load_write    (load_write),
        .load_index    (load_index),
        .load_data0    (load_data0),
        .load_data1    (load_data1),
        .tap_read      (tap_read),
        .tap_address   (tap_address),
        .cancel_read   (bank_read),
        .cancel_index  (bank_index),
        .bank_a_data0  (bank_data0),
        .bank_a_data1  (bank_data1)
    );

    // TAPS
    ant_tap_stream u_tap_stream (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (taps_start),
        .done         (taps_done),
        .read         (tap_read),
        .read_address (tap_address),
        .read_data    (bank_data0),
        .tap_valid    (tap_valid),
        .tap_floor    (tap_floor),
        .tap_power    (tap_power),
        .mask_valid   (mask_valid),
        .mask_keep    (mask_keep),
        .keep         (keep)
    );

    // CANCEL
    ant_cancel u_cancel (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (cancel_start),
        .group_base      (group_base),
        .sequence_bits   (sequence_bits),
        .sequence_step   (cancel_step),
        .bank_read       (bank_read),
        .bank_index      (bank_index),
        .bank_data0      (bank_data0),
        .bank_data1      (bank_data1),
        .grid_read       (grid_read),
        .grid_write      (grid_write),
        .grid_address    (grid_address),
        .grid_write_data (grid_write_data),
        .grid_read_data  (grid_read_data),
        .done            (cancel_done)
    );

endmodule
