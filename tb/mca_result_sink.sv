`timescale 1ns/1ps

module mca_result_sink (
    input  logic        clk,
    input  logic        rst_n,
    input  longint      cycle,
    input  logic        valid,
    input  logic [63:0] data,
    output logic        ready
);

    // ACCEPTED WORDS
    logic [63:0] words[$];
    longint      word_cycles[$];
    int          errors = 0;

    // READY PATTERN
    int          ready_percent = 100;   // chance of ready in a cycle
    bit          hold = 1'b0;           // ready low while set

    bit          reset_seen = 1'b1;
    bit          waiting = 1'b0;
    logic [63:0] waiting_data;

    task automatic report(input string text);
        errors++;
        if (errors <= 8)
            $display("ERROR result port cycle %0d: %s", cycle, text);
    endtask

    function automatic void clear();
        words.delete();
        word_cycles.delete();
    endfunction

    initial
        ready = 1'b0;

    always @(negedge rst_n)
        reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (!rst_n || reset_seen) begin
            if (valid && cycle > 0)
                report("res_valid high while rst_n is asserted");
            waiting = 1'b0;
            reset_seen = rst_n ? 1'b0 : 1'b1;
        end else begin
            if (waiting && !valid)
                report("res_valid fell before its word was accepted");
            if (waiting && valid && data != waiting_data)
                report($sformatf("res_data changed from %016h to %016h while not accepted", waiting_data, data));
            if (valid && ready) begin
                words.push_back(data);
                word_cycles.push_back(cycle);
            end
            waiting = valid && !ready;
            waiting_data = data;
        end
        ready <= !hold && ($urandom_range(99) < ready_percent);
    end

endmodule
