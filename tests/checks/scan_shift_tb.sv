// Shifts a random pattern through every scan chain of the block and checks it at the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 11;
    localparam int CHECKED = 64;                // pattern bits seen at each output

    // SETTINGS
    real period_ns;
    int  seed = 1;
    int  length [CHAINS];
    int  longest = 0;
    int  errors = 0;

    // PORTS
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [10:0] scan_in = '0;
    wire  [10:0] scan_out;
    wire  [3:0]  ant_ready;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    mca_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ant0_valid     (1'b0),
        .ant0_ready     (ant_ready[0]),
        .ant0_iq        (32'd0),
        .ant0_tag       (8'd0),
        .ant1_valid     (1'b0),
        .ant1_ready     (ant_ready[1]),
        .ant1_iq        (32'd0),
        .ant1_tag       (8'd0),
        .ant2_valid     (1'b0),
        .ant2_ready     (ant_ready[2]),
        .ant2_iq        (32'd0),
        .ant2_tag       (8'd0),
        .ant3_valid     (1'b0),
        .ant3_ready     (ant_ready[3]),
        .ant3_iq        (32'd0),
        .ant3_tag       (8'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b0),
        .res_data       (res_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // CLOCKS
    // Both clocks run in phase at the shift period.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            $fatal(1, "no +period_ns given");
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
            ring_clk = ~ring_clk;
        end
    end

    // SHIFT
    bit pattern [CHAINS][];
    int mismatches [CHAINS];
    int checked [CHAINS];

    initial begin
        int unused;
        void'($value$plusargs("seed=%d", seed));
        unused = $urandom(seed);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no +length%0d given", chain);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[longest + CHECKED];
            for (int index = 0; index < longest + CHECKED; index++) begin
                pattern[chain][index] = $urandom_range(1, 0);
            end
        end

        // In test mode both resets come straight from their pins.
        #1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("shift clock period %0.1f ns, longest chain %0d flops", period_ns, longest);

        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (int edge_count = 1; edge_count < longest + CHECKED; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = edge_count - length[chain];
                if (index >= 0) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern[chain][index]) begin
                        if (mismatches[chain] < 4) begin
                            $display("ERROR chain %0d after %0d edges: scan_out %b, shifted in %b at edge %0d",
                                     chain, edge_count, scan_out[chain], pattern[chain][index], index + 1);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][edge_count];
            end
        end

        // VERDICT
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches",
                     chain, length[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] > 0 || checked[chain] < CHECKED) begin
                errors++;
            end
        end
        if (errors > 0) begin
            $error("SCAN FAIL: %0d chains", errors);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
