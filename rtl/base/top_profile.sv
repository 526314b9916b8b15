// Head-tap profile banks: written during the taps, read out for the records.
module top_profile #(
    parameter int NUM_CELLS     = 16,
    parameter int ADDRESS_WIDTH = (NUM_CELLS > 16) ? 11 : 10
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // write side, from the combiner and the cell context
    input  logic                     cell_start,
    input  logic                     cell_bank,
    input  logic                     cell_profile,
    input  logic [3:0]               cell_base,
    input  logic                     head_valid,
    input  logic [32:0]              head_power,
    input  logic [6:0]               head_index,

    // read side, from the result formatter
    input  logic                     read_request,
    input  logic                     read_bank,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic                     read_valid,
    output logic [31:0]              read_data
);

    // WRITE CONTEXT
    logic                     write_bank;
    logic [3:0]               write_base;
    logic                     write_profile;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [31:0]              write_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            write_base <= 4'd0;
        end else if (cell_start) begin
            write_bank <= cell_bank;
            write_base <= cell_base;
        end
    end

    // a cell without a profile record is never read back, so its taps are not written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_profile <= 1'b0;
        end else if (cell_start) begin
            write_profile <= cell_profile;
        end
    end

    assign write_address = ADDRESS_WIDTH'({write_base, head_index});
    assign write_value   = head_power[32] ? 32'hFFFFFFFF : head_power[31:0];

    // BANKS
    logic [1:0]  read_pending;
    logic [2:0]  read_select;
    logic [31:0] bank_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic                     macro_enable;
        logic                     macro_write;
        logic [ADDRESS_WIDTH-1:0] macro_address;
        logic [31:0]              macro_data;
        logic                     write_here;
        logic                     read_here;

        assign write_here = head_valid && write_profile && (write_bank == 1'(bank));
        assign read_here  = read_request && (read_bank == 1'(bank));

        // the credit rule keeps reads off the bank being written
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                macro_enable <= 1'b0;
                macro_write  <= 1'b0;
            end else begin
                macro_enable <= write_here || read_here;
                macro_write  <= write_here;
            end
        end

        logic access_clock;
        mca_clock_gate u_access_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (write_here || read_here),
            .scan_en   (scan_en),
            .gated_clk (access_clock)
        );

        always_ff @(posedge access_clock or negedge rst_n) begin
            if (!rst_n) begin
                macro_address <= '0;
                macro_data    <= 32'd0;
            end else if (write_here) begin
                macro_address <= write_address;
                macro_data    <= write_value;
            end else begin
                macro_address <= read_address;
            end
        end

        always @(posedge clk) begin
            if (rst_n) begin
                bank_write_read_apart : assert (!(write_here && read_here));
            end
        end

        // Read data goes straight into a register at each macro. The macro's
        // output changes only after a read, so the register loads only then.
        logic        main_enable;
        logic [31:0] main_output;
        logic [31:0] main_data;
        logic        data_clock;

        mca_clock_gate u_data_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (read_pending[1] && (read_select[1] == 1'(bank))),
            .scan_en   (scan_en),
            .gated_clk (data_clock)
        );

        mca_sram_sp1024x32 u_main (
            .clk          (clk),
            .enable       (main_enable),
            .write_enable (macro_write),
            .address      (macro_address[9:0]),
            .write_data   (macro_data),
            .read_data    (main_output)
        );

        always_ff @(posedge data_clock or negedge rst_n) begin
            if (!rst_n) begin
                main_data <= 32'd0;
            end else begin
                main_data <= main_output;
            end
        end

        // EXTENSION ABOVE 16 CELLS
        if (ADDRESS_WIDTH > 10) begin : g_extension
            logic        extension_enable;
            logic [31:0] extension_output;
            logic [31:0] extension_data;
            logic [1:0]  extension_select;

            assign main_enable      = macro_enable && !macro_address[10];
            assign extension_enable = macro_enable && macro_address[10];

            mca_sram_sp512x32 u_extension (
                .clk          (clk),
                .enable       (extension_enable),
                .write_enable (macro_write),
                .address      (macro_address[8:0]),
                .write_data   (macro_data),
                .read_data    (extension_output)
            );

            always_ff @(posedge data_clock or negedge rst_n) begin
                if (!rst_n) begin
                    extension_data <= 32'd0;
                end else begin
                    extension_data <= extension_output;
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    extension_select <= 2'd0;
                end else begin
                    extension_select <= {extension_select[0], macro_address[10]};
                end
            end

            assign bank_data[bank] = extension_select[1] ? extension_data : main_data;
        end else begin : g_single
            assign main_enable     = macro_enable;
            assign bank_data[bank] = main_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'd0;
            read_select  <= 3'd0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= {read_pending[0], read_request};
            read_select  <= {read_select[1:0], read_bank};
            read_valid   <= read_pending[1];
        end
    end

    assign read_data = bank_data[read_select[2]];

endmodule
