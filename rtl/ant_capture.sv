// Antenna stream intake: symbol checks and the write address of each captured word.
module ant_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // STREAM
    input  logic        ant_valid,
    output logic        ant_ready,
    input  logic [31:0] ant_iq,
    input  logic [7:0]  ant_tag,

    // COMMANDS
    input  logic        arm,

    // BUFFER WRITES
    output logic        write,
    output logic [9:0]  write_address,
    output logic [31:0] write_data,
    output logic        write_half,

    // STATUS
    output logic        captured,
    output logic [7:0]  captured_tag,
    output logic        short_symbol,
    output logic        long_symbol
);

    localparam logic [10:0] SYMBOL_WORDS = 11'd1200;

    // READY
    logic ready_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_stage <= 1'b0;
            ant_ready <= 1'b0;
        end else begin
            ready_stage <= 1'b1;
            ant_ready <= ready_stage;
        end
    end

    // INPUT REGISTERS
    logic        word_valid;
    logic [31:0] word_iq;
    logic [7:0]  word_tag;
    logic        input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= ant_valid & ant_ready;
        end
    end

    mca_clock_gate u_input_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (ant_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_iq <= 32'd0;
            word_tag <= 8'd0;
        end else begin
            word_iq <= ant_iq;
            word_tag <= ant_tag;
        end
    end

    // Registers that load only with a word
    logic word_clk;

    mca_clock_gate u_word_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    // SYMBOL LENGTH
    logic        seen_word;
    logic [7:0]  previous_tag;
    logic [10:0] symbol_count;
    logic        first_word;

    assign first_word = word_valid & (!seen_word | (word_tag != previous_tag));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            short_symbol <= 1'b0;
            long_symbol <= 1'b0;
        end else begin
            short_symbol <= first_word & seen_word & (symbol_count < SYMBOL_WORDS);
            long_symbol <= word_valid & !first_word & (symbol_count == SYMBOL_WORDS);
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_word <= 1'b0;
            previous_tag <= 8'd0;
            symbol_count <= 11'd0;
        end else begin
            seen_word <= 1'b1;
            previous_tag <= word_tag;
            if (first_word) begin
                symbol_count <= 11'd1;
            end else if (symbol_count <= SYMBOL_WORDS) begin
                symbol_count <= symbol_count + 11'd1;
            end
        end
    end

    // CAPTURE STATE
    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        CAPTURING,
        COMPLETE
    } capture_state_t;

    capture_state_t state;
    capture_state_t armed_state;
    logic           reference_start;
    logic           take_word;
    logic           start_word;
    logic [2:0]     group;
    logic [9:0]     group_base;
    logic [7:0]     pilot;
    logic           last_word;

    // an ARM or SWAP in the same cycle as a word already applies to that word
    assign armed_state = arm ? ARMED : state;
    assign reference_start = first_word & ((word_tag[2:0] == 3'd0) | (word_tag[2:0] == 3'd4)) & (word_tag[7:3] <= 5'd19);
    assign start_word = reference_start & ((armed_state == ARMED) | (armed_state == CAPTURING));
    assign take_word = start_word | (word_valid & !first_word & (armed_state == CAPTURING));
    assign last_word = (group == 3'd5) & (pilot == 8'd199);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            captured <= 1'b0;
        end else begin
            state <= armed_state;
            if (arm) begin
                captured <= 1'b0;
            end
            if (first_word && armed_state == CAPTURING) begin
                state <= ARMED;
            end
            if (start_word) begin
                state <= CAPTURING;
            end
            if (take_word && last_word && !start_word) begin
                state <= COMPLETE;
                captured <= 1'b1;
            end
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_tag <= 8'd0;
            group <= 3'd0;
            group_base <= 10'd0;
            pilot <= 8'd0;
        end else begin
            if (start_word) begin
                captured_tag <= word_tag;
            end
            if (take_word) begin
                if (group == 3'd5 || start_word) begin
                    group <= start_word ? 3'd1 : 3'd0;
                    group_base <= start_word ? 10'd100 : 10'd0;
                end else begin
                    group <= group + 3'd1;
                    group_base <= group_base + 10'd100;
                end
                if (start_word) begin
                    pilot <= 8'd0;
                end else if (group == 3'd5) begin
                    pilot <= pilot + 8'd1;
                end
            end
        end
    end

    // WRITE REQUEST
    logic [9:0] take_base;
    logic [7:0] take_pilot;

    assign take_base = start_word ? 10'd0 : group_base;
    assign take_pilot = start_word ? 8'd0 : pilot;
    assign write = take_word;
    assign write_address = take_base + {3'd0, take_pilot[7:1]};
    assign write_data = word_iq;
    assign write_half = take_pilot[0];

endmodule
