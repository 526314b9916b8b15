`timescale 1ns/1ps

module mca_stream_source #(
    parameter int ANTENNA = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  longint      cycle,
    input  int          go_level,       // released barrier count
    output logic        valid,
    output logic [31:0] iq,
    output logic [7:0]  tag,
    input  logic        ready
);

    // QUEUE
    // Each entry is {barrier[7:0], gap[15:0], tag[7:0], iq[31:0]}. A nonzero
    // barrier holds the word back until go_level reaches it.
    logic [63:0] words[$];
    int          errors = 0;
    longint      accepted = 0;
    longint      last_accept_cycle = 0;
    logic [7:0]  last_accept_tag = 8'h00;

    // READY RULES
    int          edges_since_release = 0;
    bit          reset_seen = 1'b1;
    bit          ready_seen = 1'b0;
    bit          check_ready_rise = 1'b1;

    function automatic void push(input logic [63:0] word);
        words.push_back(word);
    endfunction

    function automatic void flush();
        flush_request = 1'b1;
    endfunction

    function automatic int pending();
        return words.size();
    endfunction

    task automatic report(input string text);
        errors++;
        if (errors <= 8)
            $display("ERROR ant%0d cycle %0d: %s", ANTENNA, cycle, text);
    endtask

    always @(negedge rst_n)
        reset_seen <= 1'b1;

    // Ready must be low at every edge that the reset reaches and at the
    // first four edges after the pin rises, high by the eighth, and then stay
    // high. The synchronizer releases on the second edge at the earliest and
    // ready rises on the second edge after that.
    always @(posedge clk) begin
        if (!rst_n || reset_seen) begin
            // the first edge of a run is where a reset that met no falling
            // edge in simulation acts, so it is not judged
            if (ready && cycle > 0)
                report("ant_ready high while rst_n is asserted");
            edges_since_release = rst_n ? 1 : 0;
            ready_seen = 1'b0;
            reset_seen = 1'b0;
        end else begin
            edges_since_release++;
            if (ready && edges_since_release <= 4)
                report($sformatf("ant_ready high at edge %0d after rst_n rose", edges_since_release));
            if (!ready && edges_since_release == 8 && check_ready_rise)
                report("ant_ready still low 8 edges after rst_n rose");
            if (ready_seen && !ready)
                report("ant_ready fell outside reset");
            if (ready)
                ready_seen = 1'b1;
        end
    end

    // DRIVER
    bit          flush_request = 1'b0;
    bit          loaded = 1'b0;
    bit          presenting = 1'b0;
    logic [63:0] current;
    int          count;

    initial begin
        valid = 1'b0;
        iq    = $urandom;
        tag   = $urandom;
    end

    always @(posedge clk) begin
        if (valid && ready) begin
            accepted++;
            last_accept_cycle = cycle;
            last_accept_tag = tag;
            if (words.size() > 0)
                void'(words.pop_front());
            loaded = 1'b0;
            presenting = 1'b0;
        end
        if (flush_request) begin
            words.delete();
            flush_request = 1'b0;
            loaded = 1'b0;
            presenting = 1'b0;
        end
        if (!loaded && words.size() > 0) begin
            current = words[0];
            count = int'(current[55:40]);
            loaded = 1'b1;
        end
        if (loaded && !presenting) begin
            if (current[63:56] == 8'd0 || go_level >= int'(current[63:56])) begin
                if (count == 0)
                    presenting = 1'b1;
                else
                    count--;
            end
        end
        if (presenting) begin
            valid <= 1'b1;
            tag   <= current[39:32];
            iq    <= current[31:0];
        end else begin
            valid <= 1'b0;
            tag   <= $urandom;
            iq    <= $urandom;
        end
    end

endmodule
