`timescale 1ns/1ps

module mca_ring_host (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       in_valid,
    output logic [7:0] in_data,
    input  logic       out_valid,
    input  logic [7:0] out_data
);

    int          errors = 0;
    longint      ring_cycle = 0;

    // TRANSMIT
    logic [8:0]  transmit[$];           // {valid, byte}

    // RECEIVE
    logic [7:0]  received[$];           // bytes seen on ring_out
    int          received_index[$];     // their place in the frame

    // NODE MODEL
    // The domain reset is the pin through a two-stage synchronizer, so the
    // node takes its first byte on the third edge after ring_rst_n rises.
    bit          sync_first = 1'b0;
    bit          sync_second = 1'b0;
    bit          reset_seen = 1'b1;
    bit          active = 1'b0;
    int          position = 0;
    bit          serving = 1'b0;
    bit          frame_read = 1'b0;
    bit          expect_valid = 1'b0;
    bit          expect_check = 1'b0;
    logic [7:0]  expect_data;
    int          expect_index = 0;

    task automatic report(input string text);
        errors++;
        if (errors <= 8)
            $display("ERROR ring cycle %0d: %s", ring_cycle, text);
    endtask

    initial begin
        in_valid = 1'b0;
        in_data  = 8'h00;
    end

    always @(negedge ring_rst_n) begin
        sync_first  = 1'b0;
        sync_second = 1'b0;
        reset_seen  = 1'b1;
    end

    always @(posedge ring_clk) begin
        ring_cycle++;

        // compare what the node forwarded on the last edge
        if (reset_seen || !ring_rst_n) begin
            if (out_valid && ring_cycle > 1)
                report("ring_out_valid high while the ring domain is in reset");
        end else if (expect_valid) begin
            if (!out_valid)
                report($sformatf("byte %0d of a frame was not forwarded", expect_index));
            else if (expect_check && out_data != expect_data)
                report($sformatf("frame byte %0d forwarded as %02h, expected %02h", expect_index, out_data, expect_data));
            if (out_valid) begin
                received.push_back(out_data);
                received_index.push_back(expect_index);
            end
        end else if (out_valid) begin
            report($sformatf("ring_out_valid high with no byte to forward (data %02h)", out_data));
        end

        // what the node does with the byte on ring_in at this edge
        active = ring_rst_n && sync_second && !reset_seen;
        expect_valid = 1'b0;
        expect_check = 1'b1;
        if (!active || !in_valid) begin
            position = 0;
        end else begin
            expect_valid = 1'b1;
            expect_index = position;
            expect_data  = in_data;
            case (position)
                0: begin
                    serving = 1'b0;
                    if (!in_data[7] && in_data[6:0] != 7'd0)
                        expect_data = {1'b0, in_data[6:0] - 7'd1};
                    else if (!in_data[7]) begin
                        expect_data = 8'h80;
                        serving = 1'b1;
                    end
                    position = 1;
                end
                1: begin
                    frame_read = !in_data[7];
                    position = 2;
                end
                default: begin
                    // read data is checked by the access that asked for it
                    if (serving && frame_read)
                        expect_check = 1'b0;
                    position = 0;
                end
            endcase
        end

        // synchronizer model
        if (ring_rst_n) begin
            sync_second = sync_first;
            sync_first  = 1'b1;
            reset_seen  = 1'b0;
        end

        // drive the next byte
        if (transmit.size() > 0) begin
            logic [8:0] entry;
            entry = transmit.pop_front();
            in_valid <= entry[8];
            in_data  <= entry[7:0];
        end else begin
            in_valid <= 1'b0;
            in_data  <= $urandom;
        end
    end

    // ACCESSES
    function automatic void send(input logic [8:0] entry);
        transmit.push_back(entry);
    endfunction

    function automatic void clear_received();
        received.delete();
        received_index.delete();
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count)
            @(posedge ring_clk);
    endtask

    task automatic transfer(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                            output logic [7:0] reply[3], output bit ok);
        int waited;

        clear_received();
        send({1'b1, byte0});
        send({1'b1, byte1});
        send({1'b1, byte2});
        waited = 0;
        while (received.size() < 3 && waited < 40) begin
            @(posedge ring_clk);
            waited++;
        end
        ok = received.size() >= 3;
        for (int i = 0; i < 3; i++)
            reply[i] = ok ? received[i] : 8'hxx;
    endtask

    task automatic write(input logic [6:0] address, input logic [7:0] value);
        logic [7:0] reply[3];
        bit         ok;

        transfer(8'h00, {1'b1, address}, value, reply, ok);
        if (!ok)
            report($sformatf("write of %02h to register %02h did not come back", value, address));
        else if (reply[0] != 8'h80 || reply[1] != {1'b1, address} || reply[2] != value)
            report($sformatf("write of %02h to register %02h came back as %02h %02h %02h",
                             value, address, reply[0], reply[1], reply[2]));
    endtask

    task automatic read(input logic [6:0] address, output logic [7:0] value);
        logic [7:0] reply[3];
        bit         ok;

        transfer(8'h00, {1'b0, address}, $urandom, reply, ok);
        value = reply[2];
        if (!ok)
            report($sformatf("read of register %02h did not come back", address));
        else if (reply[0] != 8'h80 || reply[1] != {1'b0, address})
            report($sformatf("read of register %02h came back as %02h %02h %02h",
                             address, reply[0], reply[1], reply[2]));
    endtask

    task automatic check_read(input logic [6:0] address, input logic [7:0] expected, input logic [7:0] mask,
                              input string what);
        logic [7:0] value;

        read(address, value);
        if ((value & mask) !== (expected & mask))
            report($sformatf("%s: register %02h reads %02h, expected %02h (mask %02h)",
                             what, address, value, expected, mask));
    endtask

endmodule
