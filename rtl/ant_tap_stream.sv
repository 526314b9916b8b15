// Taps phase: tap powers to the top and the returned keep bits.
module ant_tap_stream (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    output logic         done,

    // BANK A READS
    output logic         read,
    output logic [7:0]   read_address,
    input  logic [31:0]  read_data,

    // TAPS TO THE TOP
    output logic         tap_valid,
    output logic         tap_floor,
    output logic [31:0]  tap_power,

    // MASK FROM THE TOP
    input  logic         mask_valid,
    input  logic         mask_keep,
    output logic [127:0] keep
);

    // Positions 0 to 63 read floor taps 160 to 223, 64 and 65 are idle, 66 to 193
    // read head taps 0 to 127.
    localparam logic [7:0] FLOOR_END = 8'd64;
    localparam logic [7:0] HEAD_START = 8'd66;
    localparam logic [7:0] LAST_READ = 8'd193;

    // The keep bit of head tap 127 is in the keep register 11 cycles after its read.
    // The inverse looks at the keep register 3 cycles after its first read, so it may
    // start 9 cycles after the last read.
    localparam logic [7:0] DONE_POSITION = LAST_READ + 8'd8;

    // READ SEQUENCE
    logic       running;
    logic [7:0] position;
    logic [7:0] issue_position;
    logic       issue_active;
    logic       issue_floor;
    logic [7:0] tap_number;

    assign issue_position = start ? 8'd0 : position;
    assign issue_active = start | running;
    assign issue_floor = issue_position < FLOOR_END;
    assign read = issue_active & (issue_floor | ((issue_position >= HEAD_START) & (issue_position <= LAST_READ)));
    assign tap_number = issue_floor ? issue_position + 8'd160 : issue_position - HEAD_START;

    always_comb begin
        read_address = 8'd0;
        if (read) begin
            for (int i = 0; i < 8; i++) begin
                read_address[i] = tap_number[7 - i];
            end
        end
    end

    // The sequence and both pipelines hold once the last tap is out and done is low.
    // The floor bits then hold too, which is safe because each is read only with the
    // valid bit beside it.
    logic control_enable;
    logic control_clk;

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
            done <= 1'b0;
        end else begin
            done <= running & (position == DONE_POSITION);
            if (issue_active) begin
                position <= issue_position + 8'd1;
                running <= issue_position != DONE_POSITION;
            end
        end
    end

    // POWER PIPELINE
    logic [3:1]         pipe_valid;
    logic [3:1]         pipe_floor;
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic [31:0]        square_i;
    logic [31:0]        square_q;
    logic               square_valid;
    logic               square_floor;
    logic signed [31:0] product_i;
    logic signed [31:0] product_q;

    // Bank A is read for the transform too, so the squares see its data only with a tap.
    assign tap_i = pipe_valid[3] ? read_data[31:16] : 16'sd0;
    assign tap_q = pipe_valid[3] ? read_data[15:0] : 16'sd0;
    assign product_i = tap_i * tap_i;
    assign product_q = tap_q * tap_q;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= 3'd0;
            pipe_floor <= 3'd0;
            square_valid <= 1'b0;
            square_floor <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[2:1], read};
            pipe_floor <= {pipe_floor[2:1], issue_floor};
            square_valid <= pipe_valid[3];
            square_floor <= pipe_floor[3];
        end
    end

    logic square_clk;

    mca_clock_gate u_square_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (square_clk)
    );

    always_ff @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_i <= 32'd0;
            square_q <= 32'd0;
        end else begin
            square_i <= product_i;
            square_q <= product_q;
        end
    end

    // OUTPUT REGISTERS
    logic output_clk;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_floor <= 1'b0;
        end else begin
            tap_valid <= square_valid;
            tap_floor <= square_floor & square_valid;
        end
    end

    mca_clock_gate u_output_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (square_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_power <= 32'd0;
        end else begin
            tap_power <= square_i + square_q;
        end
    end

    assign control_enable = issue_active | (|pipe_valid) | square_valid | tap_valid | done;

    // MASK INPUT REGISTERS
    logic mask_valid_in;
    logic mask_keep_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_valid_in <= 1'b0;
            mask_keep_in <= 1'b0;
        end else begin
            mask_valid_in <= mask_valid;
            mask_keep_in <= mask_keep;
        end
    end

    // KEEP REGISTER
    // Bits shift in from the top, so head tap n ends in bit n after the 128th.
    logic keep_clk;

    mca_clock_gate u_keep_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (mask_valid_in),
        .scan_en   (scan_en),
        .gated_clk (keep_clk)
    );

    always_ff @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep <= 128'd0;
        end else begin
            keep <= {mask_keep_in, keep[127:1]};
        end
    end

endmodule
