// Result records: a two-record queue, the profile read-out and a skid-buffered port.
module top_results #(
    parameter int ADDRESS_WIDTH = 10
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     record_valid,
    input  logic [192:0]             record,

    output logic                     read_request,
    output logic                     read_bank,
    output logic [ADDRESS_WIDTH-1:0] read_address,
    input  logic                     read_valid,
    input  logic [31:0]              read_data,

    output logic                     res_valid,
    output logic [63:0]              res_data,
    input  logic                     res_ready,

    output logic                     cell_accepted
);

    // RECORD QUEUE
    // The sequencer starts a cell only while at most one earlier cell has
    // words left, so two entries always have room.
    logic [192:0] entry [2];
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   entry_count;
    logic         entry_pop;

    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic entry_clock;

        mca_clock_gate u_entry_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (record_valid && (write_pointer == 1'(index))),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        logic [192:0] entry_stored;

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_stored <= '0;
            end else begin
                entry_stored <= record;
            end
        end

        assign entry[index] = entry_stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            entry_count   <= 2'd0;
        end else begin
            if (record_valid) begin
                write_pointer <= !write_pointer;
            end
            if (entry_pop) begin
                read_pointer <= !read_pointer;
            end
            entry_count <= entry_count + {1'b0, record_valid} - {1'b0, entry_pop};
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            queue_has_room : assert (!record_valid || (entry_count < 2'd2));
            reads_within_entry : assert (!read_valid || (entry_count != 2'd0));
        end
    end

    logic [192:0] current;
    logic [63:0]  header;
    logic         with_profile;
    logic         current_bank;
    logic [3:0]   profile_base;
    assign current      = entry[read_pointer];
    assign header       = current[63:0];
    assign with_profile = current[0];
    assign current_bank = current[192];
    assign profile_base = current[54:51];

    // WORD SEQUENCE
    // Words 0 to 2 come from the entry; words 3 to 66 pair two profile reads,
    // the even tap in the lower half.
    logic [6:0]  word_index;
    logic [5:0]  pair_index;
    logic [1:0]  reads_issued;
    logic        half_high;
    logic [31:0] low_half;
    logic [31:0] pair_high;
    logic        pair_ready;
    logic [63:0] next_word;
    logic        next_ready;
    logic        next_last;

    // The sequence hands a word on whenever the skid is empty, so it never
    // waits for res_ready.
    logic skid_valid;
    logic take_word;
    assign take_word = next_ready && !skid_valid;

    logic in_profile;
    logic last_header;
    assign in_profile  = (word_index >= 7'd3);
    assign last_header = (word_index == 7'd2);

    assign read_request = (entry_count != 2'd0) && in_profile && !next_ready && (reads_issued != 2'd2);
    assign read_bank    = current_bank;
    assign read_address = ADDRESS_WIDTH'({profile_base, pair_index, reads_issued[0]});

    always_comb begin
        next_word  = {pair_high, low_half};
        next_ready = 1'b0;
        next_last  = 1'b0;
        if (entry_count != 2'd0) begin
            if (!in_profile) begin
                next_ready = 1'b1;
                next_last  = last_header && !with_profile;
                case (word_index[1:0])
                    2'd0:    next_word = header;
                    2'd1:    next_word = current[127:64];
                    default: next_word = current[191:128];
                endcase
            end else begin
                next_ready = pair_ready;
                next_last  = (pair_index == 6'd63);
            end
        end
    end

    assign entry_pop = take_word && next_last;

    // The word sequence runs only while a record is queued, and every read
    // returns before its record leaves the queue.
    logic word_clock;
    mca_clock_gate u_word_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (entry_count != 2'd0),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
    );

    logic half_clock;
    mca_clock_gate u_half_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (half_clock)
    );

    always_ff @(posedge half_clock or negedge rst_n) begin
        if (!rst_n) begin
            low_half  <= 32'd0;
            pair_high <= 32'd0;
        end else if (half_high) begin
            pair_high <= read_data;
        end else begin
            low_half <= read_data;
        end
    end

    always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_index   <= 7'd0;
            pair_index   <= 6'd0;
            reads_issued <= 2'd0;
            half_high    <= 1'b0;
            pair_ready   <= 1'b0;
        end else begin
            if (read_request) begin
                reads_issued <= reads_issued + 2'd1;
            end

            if (read_valid) begin
                half_high <= !half_high;
                if (half_high) begin
                    pair_ready <= 1'b1;
                end
            end

            if (take_word) begin
                if (next_last) begin
                    word_index <= 7'd0;
                    pair_index <= 6'd0;
                end else begin
                    word_index <= word_index + 7'd1;
                    if (in_profile) begin
                        pair_index <= pair_index + 6'd1;
                    end
                end
                if (in_profile) begin
                    pair_ready   <= 1'b0;
                    reads_issued <= 2'd0;
                end
            end
        end
    end

    // SKID REGISTER
    // The skid takes every word that meets a full output register, so that
    // res_ready stays off its load. skid_valid says whether it holds one.
    logic        skid_clock;
    logic [63:0] skid_data;
    logic        skid_last;

    mca_clock_gate u_skid_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (take_word && res_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= 64'd0;
            skid_last <= 1'b0;
        end else if (take_word && res_valid) begin
            skid_data <= next_word;
            skid_last <= next_last;
        end
    end

    // OUTPUT PORT
    // res_ready only selects between holding the port and loading it, from
    // the skid first.
    logic output_free;
    logic output_last;
    assign output_free = !res_valid || res_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            output_last <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            if (output_free) begin
                res_valid   <= skid_valid || take_word;
                output_last <= skid_valid ? skid_last : (take_word && next_last);
            end
            skid_valid <= !output_free && (skid_valid || take_word);
        end
    end

    logic output_clock;
    mca_clock_gate u_output_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (skid_valid || next_ready),
        .scan_en   (scan_en),
        .gated_clk (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 64'd0;
        end else if (output_free) begin
            res_data <= skid_valid ? skid_data : next_word;
        end
    end

    // The credit returns on the edge that transfers a record's last word. Its
    // path from res_ready is no longer than that of the data select.
    assign cell_accepted = res_valid && res_ready && output_last;

    // ASSERTIONS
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

    skid_never_overflows: assert property (@(posedge clk) disable iff (!reset_acted || !rst_n)
        skid_valid |-> (res_valid && !take_word));

    port_held_while_stalled: assert property (@(posedge clk) disable iff (!reset_acted || !rst_n)
        (res_valid && !res_ready) |=> (res_valid && $stable(res_data)));

    // A host may wait for res_valid before it raises res_ready, which the
    // bench's sink never does, so this is the only check that the port does
    // not wait for it.
    word_reaches_port: assert property (@(posedge clk) disable iff (!reset_acted || !rst_n)
        (!res_valid && next_ready) |=> res_valid);
`endif

endmodule
