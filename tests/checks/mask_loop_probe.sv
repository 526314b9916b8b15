// Measures the combine-and-mask loop of one partition in the running block.
module mask_loop_probe #(
    parameter int HEAD_TAPS = 128
) (
    input logic clk,
    input logic rst_n,
    input logic tap_valid,
    input logic tap_floor
);

    // The mask input register sits inside the partition, below the port.
    logic mask_registered;
    assign mask_registered = u_ant0.u_tap_stream.mask_valid_in;

    int     most_cycles = 7;
    longint cycle = 0;
    longint launched [$];
    int     measured = 0;
    int     longest = 0;
    int     shortest = 1 << 30;

    initial begin
        void'($value$plusargs("loop_most=%d", most_cycles));
    end

    // Head tap n is launched at the edge after which tap_valid is high without tap_floor,
    // and its mask is in at the edge after which the mask input register is high.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && tap_valid && !tap_floor) begin
            launched.push_back(cycle);
        end
        if (rst_n && mask_registered) begin
            if (launched.size() == 0) begin
                $error("MASK LOOP FAIL: a mask arrived with no head tap launched");
                $finish;
            end else begin
                longint latency;
                latency = cycle - launched.pop_front();
                if (latency > longest) longest = int'(latency);
                if (latency < shortest) shortest = int'(latency);
                measured++;
            end
        end
        if (measured == HEAD_TAPS) begin
            $display("mask loop of u_ant0: %0d head taps, latency %0d to %0d cycles, at most %0d allowed",
                     measured, shortest, longest, most_cycles);
            if (longest > most_cycles) begin
                $error("MASK LOOP FAIL: %0d cycles", longest);
            end else begin
                $display("MASK LOOP PASS");
            end
            $finish;
        end
    end

    final begin
        if (measured < HEAD_TAPS) begin
            $error("MASK LOOP FAIL: only %0d head taps measured", measured);
        end
    end

endmodule

`ifdef MCA_TOP_C24
bind mca_top_c24 mask_loop_probe u_mask_loop_probe (
`else
bind mca_top mask_loop_probe u_mask_loop_probe (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid[0]),
    .tap_floor (tap_floor[0])
);
