// Command decode and the phase sequence of a cell.
module ant_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // COMMANDS
    input  logic       cmd_valid,
    input  logic [1:0] cmd_op,
    input  logic [8:0] cmd_cell_id,
    output logic       arm,
    output logic       swap,
    input  logic [7:0] captured_tag,

    // CELL
    output logic       busy,
    output logic [8:0] cell_id,
    output logic [7:0] processing_tag,
    output logic [9:0] group_base,

    // PHASES
    output logic       load_start,
    input  logic       load_done,
    output logic       forward_start,
    output logic       taps_start,
    input  logic       taps_done,
    output logic       inverse_start,
    input  logic       transform_done,
    output logic       cancel_start,
    input  logic       cancel_done,
    output logic       taps_phase
);

    localparam logic [1:0] OP_ARM = 2'd1;
    localparam logic [1:0] OP_SWAP = 2'd2;
    localparam logic [1:0] OP_CELL = 2'd3;

    // INPUT REGISTERS
    logic       command_valid;
    logic [1:0] command_op;
    logic [8:0] command_cell_id;
    logic       command_enable;
    logic       command_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= cmd_valid;
        end
    end

    // Open in a command's cycle at the port and the cycle after it
    assign command_enable = cmd_valid | command_valid;

    mca_clock_gate u_command_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (command_enable),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_op <= 2'd0;
            command_cell_id <= 9'd0;
        end else if (cmd_valid) begin
            command_op <= cmd_op;
            command_cell_id <= cmd_cell_id;
        end
    end

    // DECODE
    logic cell_command;

    assign swap = command_valid & (command_op == OP_SWAP);
    assign arm = (command_valid & (command_op == OP_ARM)) | swap;
    assign cell_command = command_valid & (command_op == OP_CELL) & !busy;

    // CELL GROUP
    // The pilots sit in group (v + N mod 6) mod 6, v = 3 in symbol 4 and 0 in symbol 0.
    logic [2:0] id_group;
    logic [3:0] shifted_group;
    logic [2:0] group;

    assign id_group = 3'(command_cell_id % 9'd6);
    assign shifted_group = {1'b0, id_group} + ((processing_tag[2:0] == 3'd4) ? 4'd3 : 4'd0);
    assign group = (shifted_group >= 4'd6) ? 3'(shifted_group - 4'd6) : shifted_group[2:0];

    // PHASE SEQUENCE
    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        FORWARD,
        TAPS,
        INVERSE,
        CANCEL
    } phase_t;

    phase_t phase;

    assign forward_start = load_done & (phase == LOAD);
    assign taps_start = transform_done & (phase == FORWARD);
    assign inverse_start = taps_done & (phase == TAPS);
    assign cancel_start = transform_done & (phase == INVERSE);
    assign taps_phase = phase == TAPS;

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_id <= 9'd0;
            group_base <= 10'd0;
            processing_tag <= 8'd0;
        end else begin
            if (swap) begin
                processing_tag <= captured_tag;
            end
            if (cell_command) begin
                cell_id <= command_cell_id;
                group_base <= 10'd100 * {7'd0, group};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            busy <= 1'b0;
            load_start <= 1'b0;
        end else begin
            load_start <= cell_command;
            if (cell_command) begin
                busy <= 1'b1;
                phase <= LOAD;
            end
            if (forward_start) begin
                phase <= FORWARD;
            end
            if (taps_start) begin
                phase <= TAPS;
            end
            if (inverse_start) begin
                phase <= INVERSE;
            end
            if (cancel_start) begin
                phase <= CANCEL;
            end
            if (cancel_done && phase == CANCEL) begin
                phase <= IDLE;
                busy <= 1'b0;
            end
        end
    end

endmodule
