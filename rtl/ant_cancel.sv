// Cancel phase: re-modulates the estimate and subtracts it from the residual grid.
module ant_cancel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [9:0]  group_base,
    input  logic [3:0]  sequence_bits,
    output logic        sequence_step,

    // ESTIMATE READS FROM BANK A
    output logic        bank_read,
    output logic [6:0]  bank_index,
    input  logic [31:0] bank_data0,
    input  logic [31:0] bank_data1,

    // RESIDUAL GRID
    output logic        grid_read,
    output logic        grid_write,
    output logic [9:0]  grid_address,
    output logic [63:0] grid_write_data,
    input  logic [63:0] grid_read_data,
    output logic        done
);

    localparam logic [6:0] LAST_WORD = 7'd99;

    // FUNCTIONS
    function automatic logic [15:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end
        if (value < -18'sd32767) begin
            return 16'h8001;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [16:0] signed_term(input logic signed [15:0] value, input logic negate);
        logic signed [16:0] wide;
        wide = 17'(value);
        return negate ? -wide : wide;
    endfunction

    // E = H times the pilot, as sign changes of H
    function automatic logic [33:0] remodulate(input logic [31:0] estimate, input logic a, input logic b);
        logic signed [15:0] h_i;
        logic signed [15:0] h_q;
        logic signed [16:0] e_i;
        logic signed [16:0] e_q;
        h_i = estimate[31:16];
        h_q = estimate[15:0];
        e_i = signed_term(h_i, a) + signed_term(h_q, !b);
        e_q = signed_term(h_i, b) + signed_term(h_q, a);
        return {e_i, e_q};
    endfunction

    function automatic logic [31:0] subtract(input logic [31:0] received, input logic [33:0] product);
        logic signed [15:0] y_i;
        logic signed [15:0] y_q;
        logic signed [16:0] e_i;
        logic signed [16:0] e_q;
        logic signed [17:0] r_i;
        logic signed [17:0] r_q;
        y_i = received[31:16];
        y_q = received[15:0];
        e_i = product[33:17];
        e_q = product[16:0];
        r_i = 18'(y_i) - 18'(e_i);
        r_q = 18'(y_q) - 18'(e_q);
        return {saturate(r_i), saturate(r_q)};
    endfunction

    // READ SEQUENCE
    // Reads go out on even cycles and write-backs on odd ones, so the single port of
    // the grid never sees both in one cycle.
    logic       running;
    logic [7:0] position;
    logic [7:0] issue_position;
    logic       issue_read;
    logic [5:1] pipe_valid;
    logic [6:0] write_word;

    assign issue_position = start ? 8'd0 : position;
    assign issue_read = (start | running) & !issue_position[0];
    assign bank_read = issue_read;
    assign bank_index = issue_read ? issue_position[7:1] : 7'd0;
    assign grid_read = issue_read;
    assign grid_write = pipe_valid[5];

    always_comb begin
        grid_address = 10'd0;
        if (issue_read) begin
            grid_address = group_base + {3'd0, issue_position[7:1]};
        end else if (grid_write) begin
            grid_address = group_base + {3'd0, write_word};
        end
    end

    // The sequence holds while it is idle and done is low.
    logic control_enable;
    logic control_clk;

    assign control_enable = start | running | (|pipe_valid) | done;

    mca_clock_gate u_control_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            position <= 8'd0;
            pipe_valid <= 5'd0;
        end else begin
            pipe_valid <= {pipe_valid[4:1], issue_read};
            if (start | running) begin
                position <= issue_position + 8'd1;
                running <= issue_position != {LAST_WORD, 1'b0};
            end
        end
    end

    // RE-MODULATE
    // The estimate words come from bank A, which the transform reads too, so they reach
    // the re-modulation only with a valid read.
    logic [63:0] received;
    logic [33:0] product0;
    logic [33:0] product1;
    logic [31:0] estimate0;
    logic [31:0] estimate1;

    assign estimate0 = pipe_valid[3] ? bank_data0 : 32'd0;
    assign estimate1 = pipe_valid[3] ? bank_data1 : 32'd0;

    logic        remodulate_clk;

    assign sequence_step = pipe_valid[3];

    mca_clock_gate u_remodulate_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (remodulate_clk)
    );

    always_ff @(posedge remodulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            received <= 64'd0;
            product0 <= 34'd0;
            product1 <= 34'd0;
        end else begin
            received <= grid_read_data;
            product0 <= remodulate(estimate0, sequence_bits[0], sequence_bits[1]);
            product1 <= remodulate(estimate1, sequence_bits[2], sequence_bits[3]);
        end
    end

    // SUBTRACT
    logic subtract_clk;

    mca_clock_gate u_subtract_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[4]),
        .scan_en   (scan_en),
        .gated_clk (subtract_clk)
    );

    always_ff @(posedge subtract_clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_write_data <= 64'd0;
        end else begin
            grid_write_data <= {subtract(received[63:32], product1), subtract(received[31:0], product0)};
        end
    end

    // WRITE-BACK
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 7'd0;
            done <= 1'b0;
        end else begin
            done <= grid_write & (write_word == LAST_WORD);
            if (start) begin
                write_word <= 7'd0;
            end else if (grid_write) begin
                write_word <= write_word + 7'd1;
            end
        end
    end

endmodule
