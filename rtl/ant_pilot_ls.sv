// Load phase: pilot reads, least-squares estimate by sign changes, writes into bank A.
module ant_pilot_ls (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [9:0]  group_base,
    input  logic [3:0]  sequence_bits,
    output logic        sequence_step,

    // PILOT READS
    output logic        read,
    output logic [9:0]  read_address,
    input  logic [63:0] read_data,

    // ESTIMATE WRITES
    output logic        write,
    output logic [6:0]  write_index,
    output logic [31:0] write_data0,
    output logic [31:0] write_data1,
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

    function automatic logic signed [17:0] signed_term(input logic signed [15:0] value, input logic negate);
        logic signed [17:0] wide;
        wide = 18'(value);
        return negate ? -wide : wide;
    endfunction

    // Y times the conjugate pilot, halved: the sequence bits a and b negate the terms
    function automatic logic [31:0] estimate(input logic [31:0] pilot, input logic a, input logic b);
        logic signed [15:0] y_i;
        logic signed [15:0] y_q;
        logic signed [17:0] real_sum;
        logic signed [17:0] imaginary_sum;
        y_i = pilot[31:16];
        y_q = pilot[15:0];
        real_sum = signed_term(y_i, a) + signed_term(y_q, b);
        imaginary_sum = signed_term(y_q, a) + signed_term(y_i, !b);
        return {saturate(real_sum >>> 1), saturate(imaginary_sum >>> 1)};
    endfunction

    // READ SEQUENCE
    logic       running;
    logic [6:0] word;
    logic [6:0] issue_word;
    logic [3:1] pipe_valid;

    assign read = start | running;
    assign issue_word = start ? 7'd0 : word;
    assign read_address = read ? group_base + {3'd0, issue_word} : 10'd0;

    // Every register of the phase holds while it is idle and done is low.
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
            word <= 7'd0;
            pipe_valid <= 3'd0;
        end else begin
            pipe_valid <= {pipe_valid[2:1], read};
            if (read) begin
                word <= issue_word + 7'd1;
                running <= issue_word != LAST_WORD;
            end
        end
    end

    // ESTIMATE AND WRITE
    logic [6:0]  write_word;
    logic [63:0] pilot_words;

    assign write = pipe_valid[3];
    assign write_index = write ? write_word : 7'd0;
    // The grid is read for cancellation too, so the estimate sees it only with a write.
    assign pilot_words = write ? read_data : 64'd0;
    assign write_data0 = estimate(pilot_words[31:0], sequence_bits[0], sequence_bits[1]);
    assign write_data1 = estimate(pilot_words[63:32], sequence_bits[2], sequence_bits[3]);
    assign sequence_step = pipe_valid[3];

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 7'd0;
            done <= 1'b0;
        end else begin
            done <= write & (write_word == LAST_WORD);
            if (start) begin
                write_word <= 7'd0;
            end else if (write) begin
                write_word <= write_word + 7'd1;
            end
        end
    end

endmodule
