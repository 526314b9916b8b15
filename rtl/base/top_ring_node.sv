// Register ring node with the shadow configuration and status registers.
module top_ring_node #(
    parameter int NUM_CELLS    = 16,
    parameter int CONFIG_WIDTH = 18 + 10 * NUM_CELLS
) (
    input  logic                    ring_clk,
    input  logic                    ring_rst_n,

    input  logic                    ring_in_valid,
    input  logic [7:0]              ring_in_data,
    output logic                    ring_out_valid,
    output logic [7:0]              ring_out_data,

    output logic [CONFIG_WIDTH-1:0] shadow_config,
    output logic                    commit_request,
    input  logic                    commit_busy,
    input  logic [5:0]              status_set,
    input  logic                    symbols_load,
    input  logic [7:0]              symbols_value
);

    localparam logic [6:0] ADDRESS_ID      = 7'h00;
    localparam logic [6:0] ADDRESS_CTRL    = 7'h01;
    localparam logic [6:0] ADDRESS_THRESH  = 7'h02;
    localparam logic [6:0] ADDRESS_ACC_LEN = 7'h03;
    localparam logic [6:0] ADDRESS_COMMIT  = 7'h04;
    localparam logic [6:0] ADDRESS_STATUS  = 7'h05;
    localparam logic [6:0] ADDRESS_SYMBOLS = 7'h06;
    localparam logic [6:0] ADDRESS_CELLS   = 7'h07;
    localparam logic [6:0] ADDRESS_SLOTS   = 7'h10;
    localparam logic [7:0] BLOCK_ID        = 8'h4D;
    localparam logic [7:0] CELL_COUNT      = 8'(NUM_CELLS);
    localparam int         SLOT_WIDTH      = $clog2(NUM_CELLS);

    // FRAME DECODE
    logic [1:0] byte_position;
    logic       serving;
    logic       frame_write;
    logic [6:0] frame_address;

    logic first_byte;
    logic address_byte;
    logic data_byte;
    assign first_byte   = ring_in_valid && (byte_position == 2'd0);
    assign address_byte = ring_in_valid && (byte_position == 2'd1);
    assign data_byte    = ring_in_valid && (byte_position == 2'd2);

    logic served_write;
    logic served_read;
    assign served_write = data_byte && serving && frame_write;
    assign served_read  = data_byte && serving && !frame_write;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_position <= 2'd0;
            serving       <= 1'b0;
            frame_write   <= 1'b0;
            frame_address <= 7'd0;
        end else begin
            if (!ring_in_valid || byte_position == 2'd2) begin
                byte_position <= 2'd0;
            end else begin
                byte_position <= byte_position + 2'd1;
            end

            if (first_byte) begin
                serving <= !ring_in_data[7] && (ring_in_data[6:0] == 7'd0);
            end else if (!ring_in_valid || data_byte) begin
                serving <= 1'b0;
            end

            if (address_byte) begin
                frame_write   <= ring_in_data[7];
                frame_address <= ring_in_data[6:0];
            end
        end
    end

    // SHADOW REGISTERS
    logic [1:0] control;
    logic [7:0] threshold_scale;
    logic [7:0] accumulation_length;
    logic [7:0] cell_low  [NUM_CELLS];
    logic [1:0] cell_high [NUM_CELLS];    // valid, cell ID bit 8

    logic                  slot_address;
    logic [SLOT_WIDTH-1:0] slot_index;
    assign slot_index   = SLOT_WIDTH'((frame_address - ADDRESS_SLOTS) >> 1);
    assign slot_address = (frame_address >= ADDRESS_SLOTS)
                          && (frame_address < ADDRESS_SLOTS + 7'(2 * NUM_CELLS));

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control             <= 2'd0;
            threshold_scale     <= 8'h40;
            accumulation_length <= 8'h01;
        end else if (served_write) begin
            if (frame_address == ADDRESS_CTRL) begin
                control <= ring_in_data[1:0];
            end
            if (frame_address == ADDRESS_THRESH) begin
                threshold_scale <= ring_in_data;
            end
            if (frame_address == ADDRESS_ACC_LEN) begin
                accumulation_length <= ring_in_data;
            end
        end
    end

    for (genvar slot = 0; slot < NUM_CELLS; slot++) begin : g_slot
        always_ff @(posedge ring_clk or negedge ring_rst_n) begin
            if (!ring_rst_n) begin
                cell_low[slot]  <= 8'd0;
                cell_high[slot] <= 2'd0;
            end else if (served_write && slot_address && (slot_index == SLOT_WIDTH'(slot))) begin
                if (frame_address[0] == ADDRESS_SLOTS[0]) begin
                    cell_low[slot] <= ring_in_data;
                end else begin
                    cell_high[slot] <= {ring_in_data[7], ring_in_data[0]};
                end
            end
        end

        assign shadow_config[18 + 10 * slot +: 10] = {cell_high[slot], cell_low[slot]};
    end

    assign shadow_config[17:0] = {accumulation_length, threshold_scale, control};

    // COMMIT AND STATUS
    logic commit_write;
    assign commit_write = served_write && (frame_address == ADDRESS_COMMIT) && ring_in_data[0];
    assign commit_request = commit_write && !commit_busy;

    logic [6:0] status;
    logic [7:0] symbols;
    logic [6:0] status_clear;
    assign status_clear = (served_write && (frame_address == ADDRESS_STATUS)) ? ring_in_data[6:0] : 7'd0;

    // a set and a clear of one bit in the same cycle leave it set
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status  <= 7'd0;
            symbols <= 8'd0;
        end else begin
            status <= (status & ~status_clear) | {commit_write && commit_busy, status_set};
            if (symbols_load) begin
                symbols <= symbols_value;
            end
        end
    end

    // READ BACK
    // The slot registers are read through a compare per slot, not by index,
    // so that an index past the last slot reads 0 rather than x.
    logic [7:0] slot_low;
    logic [1:0] slot_high;
    always_comb begin
        slot_low  = 8'd0;
        slot_high = 2'd0;
        for (int index = 0; index < NUM_CELLS; index++) begin
            if (slot_index == SLOT_WIDTH'(index)) begin
                slot_low  = cell_low[index];
                slot_high = cell_high[index];
            end
        end
    end

    logic [7:0] read_value;
    always_comb begin
        read_value = 8'd0;
        if (slot_address) begin
            if (frame_address[0] == ADDRESS_SLOTS[0]) begin
                read_value = slot_low;
            end else begin
                read_value = {slot_high[1], 6'd0, slot_high[0]};
            end
        end else begin
            case (frame_address)
                ADDRESS_ID:      read_value = BLOCK_ID;
                ADDRESS_CTRL:    read_value = {6'd0, control};
                ADDRESS_THRESH:  read_value = threshold_scale;
                ADDRESS_ACC_LEN: read_value = accumulation_length;
                ADDRESS_COMMIT:  read_value = {7'd0, commit_busy};
                ADDRESS_STATUS:  read_value = {1'b0, status};
                ADDRESS_SYMBOLS: read_value = symbols;
                ADDRESS_CELLS:   read_value = CELL_COUNT;
                default:         read_value = 8'd0;
            endcase
        end
    end

    // FORWARD
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (first_byte && !ring_in_data[7]) begin
                if (ring_in_data[6:0] == 7'd0) begin
                    ring_out_data <= 8'h80;
                end else begin
                    ring_out_data <= {1'b0, ring_in_data[6:0] - 7'd1};
                end
            end else if (served_read) begin
                ring_out_data <= read_value;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
