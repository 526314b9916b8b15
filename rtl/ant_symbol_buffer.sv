// Two symbol buffers: one captures while the other holds the residual grid.
module ant_symbol_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        swap,

    // CAPTURE WRITES
    input  logic        capture_write,
    input  logic [9:0]  capture_address,
    input  logic [31:0] capture_data,
    input  logic        capture_half,

    // LOAD READS
    input  logic        load_read,
    input  logic [9:0]  load_address,

    // CANCEL READ-MODIFY-WRITE
    input  logic        cancel_read,
    input  logic        cancel_write,
    input  logic [9:0]  cancel_address,
    input  logic [63:0] cancel_data,

    // PROCESSING BUFFER READ DATA
    output logic [63:0] read_data
);

    // Buffer 0 captures after reset, buffer 1 is the processing buffer.
    logic capture_select;
    logic capture_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_select <= 1'b0;
        end else if (swap) begin
            capture_select <= !capture_select;
        end
    end

    // A SWAP arms the capture side in its own cycle, so a word of that cycle goes
    // to the buffer that the swap hands to capture.
    assign capture_target = capture_select ^ swap;

    // PROCESSING REQUEST
    logic        process_enable;
    logic        process_write;
    logic [9:0]  process_address;

    assign process_enable = load_read | cancel_read | cancel_write;
    assign process_write = cancel_write;
    assign process_address = load_read ? load_address : cancel_address;

    // MACRO INPUT REGISTERS
    logic        enable [2];
    logic        write_enable [2];
    logic        read_enable [2];
    logic [9:0]  address [2];
    logic [63:0] write_data [2];
    logic [1:0]  half_enable [2];
    logic [63:0] macro_data [2];
    logic [63:0] read_register [2];

    for (genvar i = 0; i < 2; i++) begin : g_buffer
        logic capturing;
        logic enable_next;
        logic write_next;
        logic address_clk;
        logic write_clk;
        logic read_clk;
        logic read_pending;

        assign capturing = capture_target == 1'(i);
        assign enable_next = capturing ? capture_write : process_enable;
        assign write_next = capturing ? capture_write : process_write;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable[i] <= 1'b0;
                write_enable[i] <= 1'b0;
                read_enable[i] <= 1'b0;
            end else begin
                enable[i] <= enable_next;
                write_enable[i] <= write_next;
                read_enable[i] <= enable_next & !write_next;
            end
        end

        // Address and mask load only with an access, the write data only with a write.
        mca_clock_gate u_address_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (enable_next),
            .scan_en   (scan_en),
            .gated_clk (address_clk)
        );

        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                address[i] <= 10'd0;
                half_enable[i] <= 2'b00;
            end else if (capturing) begin
                address[i] <= capture_address;
                half_enable[i] <= {capture_half, !capture_half};
            end else begin
                address[i] <= process_address;
                half_enable[i] <= 2'b11;
            end
        end

        mca_clock_gate u_write_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (write_next),
            .scan_en   (scan_en),
            .gated_clk (write_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_data[i] <= 64'd0;
            end else if (capturing) begin
                write_data[i] <= {capture_data, capture_data};
            end else begin
                write_data[i] <= cancel_data;
            end
        end

        mca_sram_sp1024x64 u_buffer (
            .clk          (clk),
            .enable       (enable[i]),
            .write_enable (write_enable[i]),
            .read_enable  (read_enable[i]),
            .address      (address[i]),
            .write_data   (write_data[i]),
            .write_mask   ({{32{half_enable[i][1]}}, {32{half_enable[i][0]}}}),
            .read_data    (macro_data[i])
        );

        // READ REGISTER
        // The macro output changes only on a read, so the register loads only in the
        // cycle after one and still holds what it held when clocked in every cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_pending <= 1'b0;
            end else begin
                read_pending <= read_enable[i];
            end
        end

        mca_clock_gate u_read_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (read_pending),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_register[i] <= 64'd0;
            end else begin
                read_register[i] <= macro_data[i];
            end
        end
    end

    assign read_data = capture_select ? read_register[0] : read_register[1];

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

    processing_port_single_user: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        $countones({load_read, cancel_read, cancel_write}) <= 1);

    // A buffer reads only when it is enabled and does not write, because a read in a
    // write cycle would pass the write data to the read register.
    buffer_reads_alone: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(read_enable[0] && (!enable[0] || write_enable[0]))
        && !(read_enable[1] && (!enable[1] || write_enable[1])));

    no_swap_during_processing: assert property (@(posedge clk) disable iff (!reset_acted || !checking)
        !(swap && process_enable));
`endif

endmodule
