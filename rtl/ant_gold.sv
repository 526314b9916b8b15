// Pilot sequence generator, four sequence bits a cycle from the 1,620th step on.
module ant_gold (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       start,
    input  logic [8:0] cell_id,
    input  logic [7:0] tag,
    input  logic       restart,
    input  logic       step,
    output logic [3:0] sequence_bits
);

    localparam int ADVANCE = 1620;

    // FUNCTIONS
    function automatic logic [30:0] x1_step(input logic [30:0] state);
        return {state[3] ^ state[0], state[30:1]};
    endfunction

    function automatic logic [30:0] x2_step(input logic [30:0] state);
        return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    endfunction

    function automatic logic [30:0] x1_advanced();
        logic [30:0] state;
        state = 31'd1;
        for (int n = 0; n < ADVANCE; n++) begin
            state = x1_step(state);
        end
        return state;
    endfunction

    // column j is the advanced state of a register that starts with bit j alone
    function automatic logic [31*31-1:0] x2_advance_columns();
        logic [31*31-1:0] columns;
        logic [30:0] state;
        for (int j = 0; j < 31; j++) begin
            state = 31'd1 << j;
            for (int n = 0; n < ADVANCE; n++) begin
                state = x2_step(state);
            end
            columns[j*31 +: 31] = state;
        end
        return columns;
    endfunction

    localparam logic [30:0] X1_START = x1_advanced();
    localparam logic [31*31-1:0] X2_COLUMNS = x2_advance_columns();

    // INITIAL VALUE
    // The tag changes only on a swap, at least a cycle before the next start, so its
    // factor is registered ahead of the product.
    logic [7:0]  symbol_factor;
    logic [9:0]  odd_id;
    logic [17:0] product;
    logic [30:0] initial_value;
    logic        load_pending;
    logic        initial_clk;

    assign odd_id = {cell_id, 1'b1};
    assign product = 18'(symbol_factor) * 18'(odd_id);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_factor <= 8'd0;
            load_pending <= 1'b0;
        end else begin
            symbol_factor <= 8'd7 * ({3'd0, tag[7:3]} + 8'd1) + {5'd0, tag[2:0]} + 8'd1;
            load_pending <= start;
        end
    end

    mca_clock_gate u_initial_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (initial_clk)
    );

    always_ff @(posedge initial_clk or negedge rst_n) begin
        if (!rst_n) begin
            initial_value <= 31'd0;
        end else begin
            initial_value <= {3'd0, product, odd_id};
        end
    end

    // ADVANCE BY MATRIX
    logic [30:0] x2_start;

    always_comb begin
        x2_start = 31'd0;
        for (int j = 0; j < 31; j++) begin
            if (initial_value[j]) begin
                x2_start = x2_start ^ X2_COLUMNS[j*31 +: 31];
            end
        end
    end

    // SEQUENCE REGISTERS
    logic [30:0] x1;
    logic [30:0] x2;
    logic [30:0] x1_next4;
    logic [30:0] x2_next4;

    always_comb begin
        x1_next4 = x1;
        x2_next4 = x2;
        for (int n = 0; n < 4; n++) begin
            x1_next4 = x1_step(x1_next4);
            x2_next4 = x2_step(x2_next4);
        end
    end

    logic sequence_enable;
    logic sequence_clk;

    assign sequence_enable = load_pending | restart | step;

    mca_clock_gate u_sequence_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (sequence_enable),
        .scan_en   (scan_en),
        .gated_clk (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            x1 <= 31'd0;
            x2 <= 31'd0;
        end else if (load_pending || restart) begin
            x1 <= X1_START;
            x2 <= x2_start;
        end else begin
            x1 <= x1_next4;
            x2 <= x2_next4;
        end
    end

    assign sequence_bits = x1[3:0] ^ x2[3:0];

endmodule
