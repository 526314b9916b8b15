// Resets both domains of the block, idles it and checks that no control or status signal is unknown.
`timescale 1ns/1ps

module reset_state_tb;

    localparam real PERIOD_NS = 10.0;
    localparam real RING_PERIOD_NS = 40.0;
    localparam int  IDLE_CYCLES = 400;
    localparam real MAIN_RESET_NS = 80.0;       // minimum low time of rst_n
    localparam real MAIN_LAST_NS = 400.0;       // about four ring_clk cycles after the ring side
    localparam int  RING_RESET_CYCLES = 4;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    wire  [10:0] scan_out;
    wire  [3:0]  ant_ready;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    int          errors = 0;
    int          checks = 0;
    bit          status_loaded = 1'b0;
    realtime     status_loaded_at;

`ifdef MCA_TOP_C24
    mca_top_c24 dut (
`else
    mca_top dut (
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (11'd0),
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
        .res_ready      (1'b1),
        .res_data       (res_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;
    always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

    // The status word has no reset. It may be unknown until the clk edge at
    // which the main side first loads it, and the ring side must not take it
    // before.
    always @(posedge clk) begin
        if (!status_loaded && dut.u_cdc.rst_n === 1'b1 && dut.u_cdc.status_start === 1'b1) begin
            status_loaded <= 1'b1;
            status_loaded_at = $realtime;
        end
    end

    // CONTROL SIGNALS
    // The block's control outputs, then each partition's handshake and status ports,
    // then the ring side of the status hand-over and the registers it writes.
    function automatic void check(string name, logic [7:0] value);
        checks++;
        if ($isunknown(value)) begin
            if (errors < 20) begin
                $display("ERROR %s is %b at %0t", name, value, $time);
            end
            errors++;
        end
    endfunction

    task automatic check_all();
        check("ant_ready", ant_ready);
        check("res_valid", res_valid);
        check("ring_out_valid", ring_out_valid);
        check("u_ant0 tap_valid", dut.u_ant0.tap_valid);
        check("u_ant0 mask_valid", dut.u_ant0.mask_valid);
        check("u_ant0 cmd_valid", dut.u_ant0.cmd_valid);
        check("u_ant0 sts", {dut.u_ant0.sts_busy, dut.u_ant0.sts_captured, dut.u_ant0.sts_short, dut.u_ant0.sts_long});
        check("u_ant0 sts_tag", dut.u_ant0.sts_tag);
        check("u_ant1 tap_valid", dut.u_ant1.tap_valid);
        check("u_ant1 mask_valid", dut.u_ant1.mask_valid);
        check("u_ant1 cmd_valid", dut.u_ant1.cmd_valid);
        check("u_ant1 sts", {dut.u_ant1.sts_busy, dut.u_ant1.sts_captured, dut.u_ant1.sts_short, dut.u_ant1.sts_long});
        check("u_ant1 sts_tag", dut.u_ant1.sts_tag);
        check("u_ant2 tap_valid", dut.u_ant2.tap_valid);
        check("u_ant2 mask_valid", dut.u_ant2.mask_valid);
        check("u_ant2 cmd_valid", dut.u_ant2.cmd_valid);
        check("u_ant2 sts", {dut.u_ant2.sts_busy, dut.u_ant2.sts_captured, dut.u_ant2.sts_short, dut.u_ant2.sts_long});
        check("u_ant2 sts_tag", dut.u_ant2.sts_tag);
        check("u_ant3 tap_valid", dut.u_ant3.tap_valid);
        check("u_ant3 mask_valid", dut.u_ant3.mask_valid);
        check("u_ant3 cmd_valid", dut.u_ant3.cmd_valid);
        check("u_ant3 sts", {dut.u_ant3.sts_busy, dut.u_ant3.sts_captured, dut.u_ant3.sts_short, dut.u_ant3.sts_long});
        check("u_ant3 sts_tag", dut.u_ant3.sts_tag);
        check("u_cdc status_set", dut.u_cdc.status_set);
        check("u_cdc symbols_load", dut.u_cdc.symbols_load);
        check("u_cdc symbols_value", dut.u_cdc.symbols_value);
        check("u_ring_node status", dut.u_ring_node.status);
        check("u_ring_node symbols", dut.u_ring_node.symbols);
        if (status_loaded) begin
            check("u_cdc status_events", dut.u_cdc.status_events);
            check("u_cdc status_symbols", dut.u_cdc.status_symbols);
        end
    endtask

    // RESET AND IDLE
    // Both resets fall between clock edges and are held for their minimum length, or
    // with +main_last the main reset is released after the ring side has run. The
    // checks start at the first edge of clk in reset and run to the end.
    initial begin
        realtime main_reset_ns;

        main_reset_ns = $test$plusargs("main_last") ? MAIN_LAST_NS : MAIN_RESET_NS;
        $display("main reset %0.1f ns, ring reset %0d ring_clk cycles", main_reset_ns, RING_RESET_CYCLES);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                #(main_reset_ns);
                rst_n = 1'b1;
            end
            begin
                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                #(RING_PERIOD_NS / 16.0);
                ring_rst_n = 1'b1;
            end
            begin
                repeat (IDLE_CYCLES) begin
                    @(posedge clk);
                    #1;
                    check_all();
                end
            end
        join

        // VERDICT
        $display("%0d cycles idle after reset, %0d values checked, %0d unknown", IDLE_CYCLES, checks, errors);
        if (status_loaded) begin
            $display("first status load at %0.1f ns", status_loaded_at);
        end else begin
            $display("ERROR no status load in %0d cycles", IDLE_CYCLES);
            errors++;
        end
        if (errors > 0) begin
            $error("RESET STATE FAIL");
        end else begin
            $display("RESET STATE PASS");
        end
        $finish;
    end

endmodule
