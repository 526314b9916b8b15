// Radix-2 256-point transform over two ping-pong banks, one butterfly a cycle.
module ant_fft (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // CONTROL
    input  logic         start_forward,
    input  logic         start_inverse,
    output logic         done,
    input  logic [127:0] keep,
    input  logic         taps_phase,

    // LOAD WRITES TO BANK A
    input  logic         load_write,
    input  logic [6:0]   load_index,
    input  logic [31:0]  load_data0,
    input  logic [31:0]  load_data1,

    // TAP READS FROM BANK A
    input  logic         tap_read,
    input  logic [7:0]   tap_address,

    // CANCEL READS FROM BANK A
    input  logic         cancel_read,
    input  logic [6:0]   cancel_index,

    // BANK A READ DATA
    output logic [31:0]  bank_a_data0,
    output logic [31:0]  bank_a_data1
);

    // A butterfly read issued in cycle c has its write request in cycle c + 7.
    localparam int DEPTH = 7;
    localparam logic [2:0] TURN_GAP = 3'(DEPTH);

    // FUNCTIONS
    function automatic logic [15:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            return 16'h7fff;
        end
        if (value < -20'sd32767) begin
            return 16'h8001;
        end
        return value[15:0];
    endfunction

    // zero bit inserted at position span_bit of the butterfly number
    function automatic logic [7:0] first_index(input logic [6:0] butterfly_number, input logic [2:0] span_bit);
        logic [7:0] wide;
        logic [7:0] low_mask;
        wide = {1'b0, butterfly_number};
        low_mask = (8'd1 << span_bit) - 8'd1;
        return ((wide & ~low_mask) << 1) | (wide & low_mask);
    endfunction

    function automatic logic [2:0] span_bit_of(input logic inverse, input logic [2:0] stage_number);
        return inverse ? stage_number : 3'd7 - stage_number;
    endfunction

    function automatic logic [6:0] twiddle_index(input logic [6:0] butterfly_number, input logic [2:0] span_bit);
        logic [6:0] low_mask;
        low_mask = (7'd1 << span_bit) - 7'd1;
        return (butterfly_number & low_mask) << (3'd7 - span_bit);
    endfunction

    function automatic logic [6:0] reverse7(input logic [6:0] value);
        logic [6:0] result;
        for (int i = 0; i < 7; i++) begin
            result[i] = value[6 - i];
        end
        return result;
    endfunction

    // round(32767 cos(2 pi t / 256)) for t = 0 to 64
    function automatic logic [15:0] cosine(input logic [6:0] t);
        case (t)
            7'd0: return 16'd32767;
            7'd1: return 16'd32757;
            7'd2: return 16'd32728;
            7'd3: return 16'd32678;
            7'd4: return 16'd32609;
            7'd5: return 16'd32521;
            7'd6: return 16'd32412;
            7'd7: return 16'd32285;
            7'd8: return 16'd32137;
            7'd9: return 16'd31971;
            7'd10: return 16'd31785;
            7'd11: return 16'd31580;
            7'd12: return 16'd31356;
            7'd13: return 16'd31113;
            7'd14: return 16'd30852;
            7'd15: return 16'd30571;
            7'd16: return 16'd30273;
            7'd17: return 16'd29956;
            7'd18: return 16'd29621;
            7'd19: return 16'd29268;
            7'd20: return 16'd28898;
            7'd21: return 16'd28510;
            7'd22: return 16'd28105;
            7'd23: return 16'd27683;
            7'd24: return 16'd27245;
            7'd25: return 16'd26790;
            7'd26: return 16'd26319;
            7'd27: return 16'd25832;
            7'd28: return 16'd25329;
            7'd29: return 16'd24811;
            7'd30: return 16'd24279;
            7'd31: return 16'd23731;
            7'd32: return 16'd23170;
            7'd33: return 16'd22594;
            7'd34: return 16'd22005;
            7'd35: return 16'd21403;
            7'd36: return 16'd20787;
            7'd37: return 16'd20159;
            7'd38: return 16'd19519;
            7'd39: return 16'd18868;
            7'd40: return 16'd18204;
            7'd41: return 16'd17530;
            7'd42: return 16'd16846;
            7'd43: return 16'd16151;
            7'd44: return 16'd15446;
            7'd45: return 16'd14732;
            7'd46: return 16'd14010;
            7'd47: return 16'd13279;
            7'd48: return 16'd12539;
            7'd49: return 16'd11793;
            7'd50: return 16'd11039;
            7'd51: return 16'd10278;
            7'd52: return 16'd9512;
            7'd53: return 16'd8739;
            7'd54: return 16'd7962;
            7'd55: return 16'd7179;
            7'd56: return 16'd6393;
            7'd57: return 16'd5602;
            7'd58: return 16'd4808;
            7'd59: return 16'd4011;
            7'd60: return 16'd3212;
            7'd61: return 16'd2410;
            7'd62: return 16'd1608;
            7'd63: return 16'd804;
            default: return 16'd0;
        endcase
    endfunction

    // SEQUENCER
    logic       running;
    logic       inverse_mode;
    logic [2:0] stage;
    logic [6:0] butterfly;
    logic [2:0] gap;
    logic       start;
    logic       issue;
    logic       issue_inverse;
    logic [2:0] issue_stage;
    logic [6:0] issue_butterfly;
    logic [2:0] issue_span_bit;
    logic [7:0] issue_index0;
    logic [7:0] issue_index1;
    logic       issue_from_b;

    assign start = start_forward | start_inverse;
    assign issue = start | (running & (gap == 3'd0));
    assign issue_inverse = start ? start_inverse : inverse_mode;
    assign issue_stage = start ? 3'd0 : stage;
    assign issue_butterfly = start ? 7'd0 : butterfly;
    assign issue_span_bit = span_bit_of(issue_inverse, issue_stage);
    assign issue_index0 = first_index(issue_butterfly, issue_span_bit);
    assign issue_index1 = issue_index0 | (8'd1 << issue_span_bit);
    assign issue_from_b = issue_stage[0];

    // The sequencer and the control pipeline hold once the pipeline is empty and done
    // is low. The stage and butterfly of an empty pipeline slot then keep an old value,
    // which nothing reads without the valid bit.
    logic [DEPTH:1] pipe_valid;
    logic           control_enable;
    logic           control_clk;

    assign control_enable = start | running | done | (|pipe_valid);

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
            inverse_mode <= 1'b0;
            stage <= 3'd0;
            butterfly <= 7'd0;
            gap <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= running & (gap == 3'd1) & (stage == 3'd7);
            if (start) begin
                running <= 1'b1;
                inverse_mode <= start_inverse;
                stage <= 3'd0;
                butterfly <= 7'd1;
                gap <= 3'd0;
            end else if (running) begin
                if (gap == 3'd0) begin
                    butterfly <= butterfly + 7'd1;
                    if (butterfly == 7'd127) begin
                        gap <= TURN_GAP;
                    end
                end else begin
                    gap <= gap - 3'd1;
                    if (gap == 3'd1) begin
                        if (stage == 3'd7) begin
                            running <= 1'b0;
                        end else begin
                            stage <= stage + 3'd1;
                        end
                    end
                end
            end
        end
    end

    // CONTROL PIPELINE
    logic [DEPTH:1] pipe_inverse;
    logic [2:0]     pipe_stage [1:DEPTH];
    logic [6:0]     pipe_butterfly [1:DEPTH];

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            pipe_inverse <= '0;
            for (int i = 1; i <= DEPTH; i++) begin
                pipe_stage[i] <= 3'd0;
                pipe_butterfly[i] <= 7'd0;
            end
        end else begin
            pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
            pipe_inverse <= {pipe_inverse[DEPTH-1:1], issue_inverse};
            pipe_stage[1] <= issue_stage;
            pipe_butterfly[1] <= issue_butterfly;
            for (int i = 2; i <= DEPTH; i++) begin
                pipe_stage[i] <= pipe_stage[i-1];
                pipe_butterfly[i] <= pipe_butterfly[i-1];
            end
        end
    end

    // TWIDDLE TABLE
    // The table is read one cycle ahead, from the butterfly in pipe_*[2], and loads with the
    // control pipeline, so that it always holds the twiddle of the butterfly in pipe_*[3].
    logic [2:0]  table_span_bit;
    logic [6:0]  table_index;
    logic        table_cosine_negative;
    logic [14:0] table_cosine;
    logic [14:0] table_sine;
    logic        twiddle_cosine_negative;
    logic [14:0] twiddle_cosine_complement;
    logic [14:0] twiddle_sine;

    assign table_span_bit = span_bit_of(pipe_inverse[2], pipe_stage[2]);
    assign table_index = twiddle_index(pipe_butterfly[2], table_span_bit);

    // C(t) = -C(128 - t) and S(t) = C(64 - t) fold the table to a quarter wave. The sign
    // of C is applied in stage 1, so that no negation follows the table in this cycle.
    always_comb begin
        if (table_index <= 7'd64) begin
            table_cosine_negative = 1'b0;
            table_cosine = 15'(cosine(table_index));
            table_sine = 15'(cosine(7'd64 - table_index));
        end else begin
            table_cosine_negative = 1'b1;
            table_cosine = 15'(cosine(7'd0 - table_index));
            table_sine = 15'(cosine(table_index - 7'd64));
        end
    end

    // The reset state selects twiddle 0, whose cosine is 32767. The kit has no flop with
    // a set pin, so the cosine is held as 32767 - C, which resets to zero.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_cosine_negative <= 1'b0;
            twiddle_cosine_complement <= 15'd0;
            twiddle_sine <= 15'd0;
        end else begin
            twiddle_cosine_negative <= table_cosine_negative;
            twiddle_cosine_complement <= ~table_cosine;
            twiddle_sine <= table_sine;
        end
    end

    // BANK READ REGISTERS
    logic [31:0] bank_a_macro_data0;
    logic [31:0] bank_a_macro_data1;
    logic [31:0] bank_b_macro_data0;
    logic [31:0] bank_b_macro_data1;
    logic [31:0] bank_a_read0;
    logic [31:0] bank_a_read1;
    logic [31:0] bank_b_read0;
    logic [31:0] bank_b_read1;
    logic        bank_a_read_pending0;
    logic        bank_a_read_pending1;
    logic        bank_b_read_pending;
    logic        bank_a_read_clk0;
    logic        bank_a_read_clk1;
    logic        bank_b_read_clk;

    // A macro output changes only on a read, so each register loads only in the cycle
    // after a read of its port and still holds what it held when clocked in every cycle.
    // Both ports of bank B always read together.
    mca_clock_gate u_bank_a_read_gate0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bank_a_read_pending0),
        .scan_en   (scan_en),
        .gated_clk (bank_a_read_clk0)
    );

    mca_clock_gate u_bank_a_read_gate1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bank_a_read_pending1),
        .scan_en   (scan_en),
        .gated_clk (bank_a_read_clk1)
    );

    mca_clock_gate u_bank_b_read_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bank_b_read_pending),
        .scan_en   (scan_en),
        .gated_clk (bank_b_read_clk)
    );

    always_ff @(posedge bank_a_read_clk0 or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_read0 <= 32'd0;
        end else begin
            bank_a_read0 <= bank_a_macro_data0;
        end
    end

    always_ff @(posedge bank_a_read_clk1 or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_read1 <= 32'd0;
        end else begin
            bank_a_read1 <= bank_a_macro_data1;
        end
    end

    always_ff @(posedge bank_b_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_b_read0 <= 32'd0;
            bank_b_read1 <= 32'd0;
        end else begin
            bank_b_read0 <= bank_b_macro_data0;
            bank_b_read1 <= bank_b_macro_data1;
        end
    end

    assign bank_a_data0 = bank_a_read0;
    assign bank_a_data1 = bank_a_read1;

    // BUTTERFLY INPUTS AND TWIDDLE
    logic               input_from_b;
    logic [31:0]        input_word0;
    logic [31:0]        input_word1;
    logic [6:0]         input_reversed;
    logic [6:0]         mirror_tap;
    logic               input_first_stage;
    logic               zero0;
    logic               zero1;
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic [14:0]        cosine_magnitude;
    logic [15:0]        cosine_value;
    logic [15:0]        sine_value;

    assign input_from_b = pipe_stage[3][0];
    assign input_word0 = input_from_b ? bank_b_read0 : bank_a_read0;
    assign input_word1 = input_from_b ? bank_b_read1 : bank_a_read1;
    assign input_first_stage = pipe_stage[3] == 3'd0;
    assign input_reversed = reverse7(pipe_butterfly[3]);
    assign mirror_tap = 7'd0 - input_reversed;

    // Stage 0 of the forward transform reads bins 200 to 255 as zero. Stage 0 of the
    // inverse reads head tap r on port 0 and tap 128 + r on port 1, kept only where the
    // keep register says so (taps 224 to 255 by their mirror head tap).
    // Both inputs are also held at zero without a valid butterfly, so that tap and
    // cancel reads of bank A do not reach the butterfly logic.
    always_comb begin
        zero0 = 1'b0;
        zero1 = 1'b0;
        if (!pipe_valid[3]) begin
            zero0 = 1'b1;
            zero1 = 1'b1;
        end else if (input_first_stage) begin
            if (pipe_inverse[3]) begin
                zero0 = !keep[input_reversed];
                zero1 = !(input_reversed >= 7'd96 && keep[mirror_tap]);
            end else begin
                zero1 = pipe_butterfly[3] >= 7'd72;
            end
        end
    end

    assign a_i = zero0 ? 16'sd0 : input_word0[31:16];
    assign a_q = zero0 ? 16'sd0 : input_word0[15:0];
    assign b_i = zero1 ? 16'sd0 : input_word1[31:16];
    assign b_q = zero1 ? 16'sd0 : input_word1[15:0];
    assign sum_i = a_i + b_i;
    assign sum_q = a_q + b_q;

    assign cosine_magnitude = ~twiddle_cosine_complement;
    assign cosine_value = twiddle_cosine_negative ? 16'd0 - 16'(cosine_magnitude) : 16'(cosine_magnitude);
    assign sine_value = 16'(twiddle_sine);

    // STAGE 1: DIFFERENCE OR PASS
    // The sine operands carry the sign of each mode, so both sums below are plain
    // additions: forward I = xI C - xQ S, Q = xI S + xQ C, inverse I = xI C + xQ S,
    // Q = -xI S + xQ C.
    logic signed [16:0] operand_i;
    logic signed [16:0] operand_q;
    logic [31:0]        direct_word;
    logic signed [15:0] twiddle_c;
    logic signed [15:0] twiddle_s_real;
    logic signed [15:0] twiddle_s_imaginary;
    logic               stage1_clk;

    mca_clock_gate u_stage1_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_i <= 17'sd0;
            operand_q <= 17'sd0;
            direct_word <= 32'd0;
            twiddle_c <= 16'sd0;
            twiddle_s_real <= 16'sd0;
            twiddle_s_imaginary <= 16'sd0;
        end else begin
            if (pipe_inverse[3]) begin
                operand_i <= 17'(b_i);
                operand_q <= 17'(b_q);
                direct_word <= {a_i, a_q};
                twiddle_s_real <= sine_value;
                twiddle_s_imaginary <= 16'd0 - sine_value;
            end else begin
                operand_i <= a_i - b_i;
                operand_q <= a_q - b_q;
                direct_word <= {saturate(20'(sum_i >>> 1)), saturate(20'(sum_q >>> 1))};
                twiddle_s_real <= 16'd0 - sine_value;
                twiddle_s_imaginary <= sine_value;
            end
            twiddle_c <= cosine_value;
        end
    end

    // STAGE 2: PARTIAL PRODUCTS
    // Each 17 x 16 product is split by the twiddle's bytes over two stages to keep the
    // multiplier off the critical path.
    function automatic logic [50:0] partial_products(input logic signed [16:0] x, input logic [15:0] w);
        logic signed [25:0] low;
        logic signed [24:0] high;
        low = x * signed'({1'b0, w[7:0]});
        high = x * signed'(w[15:8]);
        return {high, low};
    endfunction

    function automatic logic signed [32:0] full_product(input logic [50:0] partial);
        logic signed [25:0] low;
        logic signed [24:0] high;
        low = partial[25:0];
        high = partial[50:26];
        return (33'(high) <<< 8) + 33'(low);
    endfunction

    logic [50:0] partial_ic;
    logic [50:0] partial_qs;
    logic [50:0] partial_is;
    logic [50:0] partial_qc;
    logic [31:0] direct_word2;
    logic        stage2_clk;

    mca_clock_gate u_stage2_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[4]),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_ic <= 51'd0;
            partial_qs <= 51'd0;
            partial_is <= 51'd0;
            partial_qc <= 51'd0;
            direct_word2 <= 32'd0;
        end else begin
            partial_ic <= partial_products(operand_i, twiddle_c);
            partial_qs <= partial_products(operand_q, twiddle_s_real);
            partial_is <= partial_products(operand_i, twiddle_s_imaginary);
            partial_qc <= partial_products(operand_q, twiddle_c);
            direct_word2 <= direct_word;
        end
    end

    // STAGE 3: PRODUCTS
    logic signed [32:0] product_ic;
    logic signed [32:0] product_qs;
    logic signed [32:0] product_is;
    logic signed [32:0] product_qc;
    logic [31:0]        direct_word3;
    logic               stage3_clk;

    mca_clock_gate u_stage3_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[5]),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    always_ff @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= 33'sd0;
            product_qs <= 33'sd0;
            product_is <= 33'sd0;
            product_qc <= 33'sd0;
            direct_word3 <= 32'd0;
        end else begin
            product_ic <= full_product(partial_ic);
            product_qs <= full_product(partial_qs);
            product_is <= full_product(partial_is);
            product_qc <= full_product(partial_qc);
            direct_word3 <= direct_word2;
        end
    end

    // STAGE 4: SUMS AND SCALING
    logic signed [33:0] sum_real;
    logic signed [33:0] sum_imaginary;
    logic signed [17:0] rotated_i;
    logic signed [17:0] rotated_q;
    logic [31:0]        direct_word4;

    assign sum_real = product_ic + product_qs;
    assign sum_imaginary = product_is + product_qc;

    logic stage4_clk;

    mca_clock_gate u_stage4_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pipe_valid[6]),
        .scan_en   (scan_en),
        .gated_clk (stage4_clk)
    );

    always_ff @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i <= 18'sd0;
            rotated_q <= 18'sd0;
            direct_word4 <= 32'd0;
        end else begin
            if (pipe_inverse[6]) begin
                rotated_i <= 18'(sum_real >>> 15);
                rotated_q <= 18'(sum_imaginary >>> 15);
            end else begin
                rotated_i <= 18'(sum_real >>> 16);
                rotated_q <= 18'(sum_imaginary >>> 16);
            end
            direct_word4 <= direct_word3;
        end
    end

    // STAGE 5: OUTPUTS
    logic signed [15:0] direct_i;
    logic signed [15:0] direct_q;
    logic [31:0]        output_word0;
    logic [31:0]        output_word1;
    logic [2:0]         output_span_bit;
    logic [7:0]         output_index0;
    logic [7:0]         output_index1;
    logic               output_valid;
    logic               output_to_a;

    assign direct_i = direct_word4[31:16];
    assign direct_q = direct_word4[15:0];
    assign output_span_bit = span_bit_of(pipe_inverse[DEPTH], pipe_stage[DEPTH]);
    assign output_index0 = first_index(pipe_butterfly[DEPTH], output_span_bit);
    assign output_index1 = output_index0 | (8'd1 << output_span_bit);
    assign output_valid = pipe_valid[DEPTH];
    assign output_to_a = pipe_stage[DEPTH][0];

    always_comb begin
        if (pipe_inverse[DEPTH]) begin
            output_word0 = {saturate(20'(direct_i) + 20'(rotated_i)), saturate(20'(direct_q) + 20'(rotated_q))};
            output_word1 = {saturate(20'(direct_i) - 20'(rotated_i)), saturate(20'(direct_q) - 20'(rotated_q))};
        end else begin
            output_word0 = direct_word4;
            output_word1 = {saturate(20'(rotated_i)), saturate(20'(rotated_q))};
        end
    end

    // BANK PORT REQUESTS
    logic       bank_a_enable0_next;
    logic       bank_a_write0_next;
    logic [7:0] bank_a_address0_next;
    logic [31:0] bank_a_data0_next;
    logic       bank_a_enable1_next;
    logic       bank_a_write1_next;
    logic [7:0] bank_a_address1_next;
    logic [31:0] bank_a_data1_next;
    logic       bank_b_enable0_next;
    logic       bank_b_write0_next;
    logic [7:0] bank_b_address0_next;
    logic       bank_b_enable1_next;
    logic       bank_b_write1_next;
    logic [7:0] bank_b_address1_next;
    logic       fft_read_a;
    logic       fft_read_b;
    logic       fft_write_a;
    logic       fft_write_b;

    assign fft_read_a = issue & !issue_from_b;
    assign fft_read_b = issue & issue_from_b;
    assign fft_write_a = output_valid & output_to_a;
    assign fft_write_b = output_valid & !output_to_a;

    // SKIPPED ACCESSES
    // Reads of stage 0 that the butterfly forces to zero are not made: bins 200 to 255
    // of the forward, and in the inverse every tap 128 + r with r below 96 and every tap
    // whose keep bit is clear. The keep register still shifts in the first butterflies
    // of the inverse, so keep bits are looked at only from butterfly KEEP_SETTLED on.
    localparam logic [6:0] FIRST_ZERO_BUTTERFLY = 7'd72;
    localparam logic [6:0] KEEP_SETTLED = 7'd4;

    logic       issue_first_stage;
    logic [6:0] issue_reversed;
    logic [6:0] settled_reversed;
    logic [6:0] settled_mirror;
    logic       keep_settled;
    logic       skip_read0;
    logic       skip_read1;

    assign issue_first_stage = issue_stage == 3'd0;
    assign issue_reversed = reverse7(issue_butterfly);
    assign settled_reversed = reverse7(butterfly);
    assign settled_mirror = 7'd0 - settled_reversed;
    assign keep_settled = !start & (butterfly >= KEEP_SETTLED);

    always_comb begin
        skip_read0 = 1'b0;
        skip_read1 = 1'b0;
        if (issue_first_stage) begin
            if (issue_inverse) begin
                skip_read0 = keep_settled & !keep[settled_reversed];
                skip_read1 = (issue_reversed < 7'd96) | (keep_settled & !keep[settled_mirror]);
            end else begin
                skip_read1 = issue_butterfly >= FIRST_ZERO_BUTTERFLY;
            end
        end
    end

    // Writes of the last stage that nothing reads are not made either. Taps 128 to 159
    // of the forward (port 1, butterflies 4k) are neither streamed nor read by the
    // inverse, and bins 200 to 255 of the inverse are neither cancelled nor read by the
    // next forward, which zeroes them.
    logic output_last_stage;
    logic skip_write1;

    assign output_last_stage = pipe_stage[DEPTH] == 3'd7;
    assign skip_write1 = output_last_stage & (pipe_inverse[DEPTH] ? pipe_butterfly[DEPTH] >= FIRST_ZERO_BUTTERFLY
                                                                  : pipe_butterfly[DEPTH][1:0] == 2'd0);

    always_comb begin
        bank_a_enable0_next = 1'b1;
        bank_a_write0_next = 1'b0;
        bank_a_address0_next = 8'd0;
        bank_a_data0_next = output_word0;
        if (fft_write_a) begin
            bank_a_write0_next = 1'b1;
            bank_a_address0_next = output_index0;
        end else if (fft_read_a) begin
            bank_a_enable0_next = !skip_read0;
            bank_a_address0_next = issue_index0;
        end else if (load_write) begin
            bank_a_write0_next = 1'b1;
            bank_a_address0_next = {load_index, 1'b0};
            bank_a_data0_next = load_data0;
        end else if (tap_read) begin
            bank_a_address0_next = tap_address;
        end else if (cancel_read) begin
            bank_a_address0_next = {cancel_index, 1'b0};
        end else begin
            bank_a_enable0_next = 1'b0;
        end
    end

    always_comb begin
        bank_a_enable1_next = 1'b1;
        bank_a_write1_next = 1'b0;
        bank_a_address1_next = 8'd0;
        bank_a_data1_next = output_word1;
        if (fft_write_a) begin
            bank_a_enable1_next = !skip_write1;
            bank_a_write1_next = !skip_write1;
            bank_a_address1_next = output_index1;
        end else if (fft_read_a) begin
            bank_a_enable1_next = !skip_read1;
            bank_a_address1_next = issue_index1;
        end else if (load_write) begin
            bank_a_write1_next = 1'b1;
            bank_a_address1_next = {load_index, 1'b1};
            bank_a_data1_next = load_data1;
        end else if (cancel_read) begin
            bank_a_address1_next = {cancel_index, 1'b1};
        end else begin
            bank_a_enable1_next = 1'b0;
        end
    end

    always_comb begin
        bank_b_enable0_next = fft_write_b | fft_read_b;
        bank_b_write0_next = fft_write_b;
        bank_b_address0_next = fft_write_b ? output_index0 : issue_index0;
        bank_b_enable1_next = fft_write_b | fft_read_b;
        bank_b_write1_next = fft_write_b;
        bank_b_address1_next = fft_write_b ? output_index1 : issue_index1;
    end

    // BANK PORT REGISTERS
    logic        bank_a_enable0;
    logic        bank_a_write0;
    logic        bank_a_read_enable0;
    logic [7:0]  bank_a_address0;
    logic [31:0] bank_a_write_data0;
    logic        bank_a_enable1;
    logic        bank_a_write1;
    logic        bank_a_read_enable1;
    logic [7:0]  bank_a_address1;
    logic [31:0] bank_a_write_data1;
    logic        bank_b_enable0;
    logic        bank_b_write0;
    logic        bank_b_read_enable0;
    logic [7:0]  bank_b_address0;
    logic [31:0] bank_b_write_data0;
    logic        bank_b_enable1;
    logic        bank_b_write1;
    logic        bank_b_read_enable1;
    logic [7:0]  bank_b_address1;
    logic [31:0] bank_b_write_data1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_enable0 <= 1'b0;
            bank_a_write0 <= 1'b0;
            bank_a_read_enable0 <= 1'b0;
            bank_a_address0 <= 8'd0;
            bank_a_enable1 <= 1'b0;
            bank_a_write1 <= 1'b0;
            bank_a_read_enable1 <= 1'b0;
            bank_a_address1 <= 8'd0;
            bank_b_enable0 <= 1'b0;
            bank_b_write0 <= 1'b0;
            bank_b_read_enable0 <= 1'b0;
            bank_b_address0 <= 8'd0;
            bank_b_enable1 <= 1'b0;
            bank_b_write1 <= 1'b0;
            bank_b_read_enable1 <= 1'b0;
            bank_b_address1 <= 8'd0;
        end else begin
            bank_a_enable0 <= bank_a_enable0_next;
            bank_a_write0 <= bank_a_write0_next;
            bank_a_read_enable0 <= bank_a_enable0_next & !bank_a_write0_next;
            bank_a_address0 <= bank_a_address0_next;
            bank_a_enable1 <= bank_a_enable1_next;
            bank_a_write1 <= bank_a_write1_next;
            bank_a_read_enable1 <= bank_a_enable1_next & !bank_a_write1_next;
            bank_a_address1 <= bank_a_address1_next;
            bank_b_enable0 <= bank_b_enable0_next;
            bank_b_write0 <= bank_b_write0_next;
            bank_b_read_enable0 <= bank_b_enable0_next & !bank_b_write0_next;
            bank_b_address0 <= bank_b_address0_next;
            bank_b_enable1 <= bank_b_enable1_next;
            bank_b_write1 <= bank_b_write1_next;
            bank_b_read_enable1 <= bank_b_enable1_next & !bank_b_write1_next;
            bank_b_address1 <= bank_b_address1_next;
        end
    end

    // A read in this cycle is in the macro output in the next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_read_pending0 <= 1'b0;
            bank_a_read_pending1 <= 1'b0;
            bank_b_read_pending <= 1'b0;
        end else begin
            bank_a_read_pending0 <= bank_a_read_enable0;
            bank_a_read_pending1 <= bank_a_read_enable1;
            bank_b_read_pending <= bank_b_read_enable0;
        end
    end

    // Write data loads only for a write.
    logic bank_a_write_enable;
    logic bank_a_write_clk;
    logic bank_b_write_clk;

    assign bank_a_write_enable = fft_write_a | load_write;

    mca_clock_gate u_bank_a_write_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bank_a_write_enable),
        .scan_en   (scan_en),
        .gated_clk (bank_a_write_clk)
    );

    mca_clock_gate u_bank_b_write_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (fft_write_b),
        .scan_en   (scan_en),
        .gated_clk (bank_b_write_clk)
    );

    always_ff @(posedge bank_a_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_write_data0 <= 32'd0;
            bank_a_write_data1 <= 32'd0;
        end else begin
            bank_a_write_data0 <= bank_a_data0_next;
            bank_a_write_data1 <= bank_a_data1_next;
        end
    end

    always_ff @(posedge bank_b_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_b_write_data0 <= 32'd0;
            bank_b_write_data1 <= 32'd0;
        end else begin
            bank_b_write_data0 <= output_word0;
            bank_b_write_data1 <= output_word1;
        end
    end

    // BANKS
    mca_sram_tp256x32 u_bank_a (
        .clk            (clk),
        .a_enable       (bank_a_enable0),
        .a_write_enable (bank_a_write0),
        .a_read_enable  (bank_a_read_enable0),
        .a_address      (bank_a_address0),
        .a_write_data   (bank_a_write_data0),
        .a_read_data    (bank_a_macro_data0),
        .b_enable       (bank_a_enable1),
        .b_write_enable (bank_a_write1),
        .b_read_enable  (bank_a_read_enable1),
        .b_address      (bank_a_address1),
        .b_write_data   (bank_a_write_data1),
        .b_read_data    (bank_a_macro_data1)
    );

    mca_sram_tp256x32 u_bank_b (
        .clk            (clk),
        .a_enable       (bank_b_enable0),
        .a_write_enable (bank_b_write0),
        .a_read_enable  (bank_b_read_enable0),
        .a_address      (bank_b_address0),
        .a_write_data   (bank_b_write_data0),
        .a_read_data    (bank_b_macro_data0),
        .b_enable       (bank_b_enable1),
        .b_write_enable (bank_b_write1),
        .b_read_enable  (bank_b_read_enable1),
        .b_address      (bank_b_address1),
        .b_write_data   (bank_b_write_data1),
        .b_read_data    (bank_b_macro_data1)
    );

    // ASSERTIONS
    // Checks start on the second edge after reset, so that neither a random nor an
    // unknown start state is sampled before the reset has acted.
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

    logic write_pending_a;
    logic write_pending_b;

    always_comb begin
        write_pending_a = 1'b0;
        write_pending_b = 1'b0;
        for (int i = 1; i <= DEPTH; i++) begin
            write_pending_a = write_pending_a | (pipe_valid[i] & pipe_stage[i][0]);
            write_pending_b = write_pending_b | (pipe_valid[i] & !pipe_stage[i][0]);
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

    bank_a_port0_single_user: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        $countones({fft_write_a, fft_read_a, load_write, tap_read, cancel_read}) <= 1);

    bank_a_port1_single_user: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        $countones({fft_write_a, fft_read_a, load_write, cancel_read}) <= 1);

    bank_b_single_user: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(fft_write_b && fft_read_b));

    bank_a_read_after_write: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !((fft_read_a || tap_read || cancel_read) && write_pending_a));

    bank_b_read_after_write: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(fft_read_b && write_pending_b));

    no_start_while_running: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(start && (running || (|pipe_valid))));

    keep_settled_at_use: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        (pipe_valid[3] && pipe_inverse[3] && input_first_stage && pipe_butterfly[3] >= KEEP_SETTLED)
        |-> keep == $past(keep, 3));

    skipped_read_zeroed0: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        $past(fft_read_a && skip_read0, 3) |-> zero0);

    skipped_read_zeroed1: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        $past(fft_read_a && skip_read1, 3) |-> zero1);

    skipped_accesses_not_made: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(fft_read_a && skip_read0 && bank_a_enable0_next)
        && !(fft_read_a && skip_read1 && bank_a_enable1_next)
        && !(fft_write_a && skip_write1 && bank_a_enable1_next));

    // A port reads only when it is enabled and does not write, because a read in a
    // write cycle would pass the write data to the read register.
    bank_reads_alone: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(bank_a_read_enable0 && (!bank_a_enable0 || bank_a_write0))
        && !(bank_a_read_enable1 && (!bank_a_enable1 || bank_a_write1))
        && !(bank_b_read_enable0 && (!bank_b_enable0 || bank_b_write0))
        && !(bank_b_read_enable1 && (!bank_b_enable1 || bank_b_write1)));

    // Every read of bank A finds a word that was written and not skipped since.
    logic [255:0] bank_a_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_stale <= '1;
        end else begin
            if (bank_a_write0) begin
                bank_a_stale[bank_a_address0] <= 1'b0;
            end
            if (bank_a_write1) begin
                bank_a_stale[bank_a_address1] <= 1'b0;
            end
            if (fft_write_a && skip_write1) begin
                bank_a_stale[output_index1] <= 1'b1;
            end
        end
    end

    bank_a_read_written0: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        bank_a_read_enable0 |-> !bank_a_stale[bank_a_address0]);

    bank_a_read_written1: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        bank_a_read_enable1 |-> !bank_a_stale[bank_a_address1]);

    no_bank_write_in_taps: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(taps_phase && (bank_a_write0_next || bank_a_write1_next || bank_b_write0_next || bank_b_write1_next)));

    // The table register holds the twiddle that pipe_*[3] selects in every cycle, empty
    // slots and the reset state included.
    logic [6:0]  check_index;
    logic [15:0] check_cosine;
    logic [15:0] check_sine;

    assign check_index = twiddle_index(pipe_butterfly[3], span_bit_of(pipe_inverse[3], pipe_stage[3]));

    always_comb begin
        if (check_index <= 7'd64) begin
            check_cosine = cosine(check_index);
            check_sine = cosine(7'd64 - check_index);
        end else begin
            check_cosine = 16'd0 - cosine(7'd0 - check_index);
            check_sine = cosine(check_index - 7'd64);
        end
    end

    twiddle_of_stage3: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        (cosine_value == check_cosine) && (sine_value == check_sine));
`endif

endmodule
