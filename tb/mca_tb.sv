`timescale 1ns/1ps

module mca_tb;

    localparam int STREAM_DEPTH = 1 << 17;
    localparam int EXPECT_DEPTH = 1 << 14;
    localparam int CONFIG_DEPTH = 1024;
    localparam int MAX_SYMBOLS  = 64;
    localparam int WORDS_PER_SYMBOL = 1200;
    // BUILD
    // The reset runs of the derivative play its full list of 24 cells, and
    // the main and double resets in mid-traffic wait for the 18th record, so
    // that they meet a cell whose profile lies in a bank's 512x32 extension.
    // The derivative's throughput goal also names the cell count of the
    // measured symbols, which the workload prints beside cell_cycles.
`ifdef MCA_TOP_C24
    localparam int    NUM_CELLS           = 24;     // slots of this build
    localparam string CASE_ROOT           = "tests/cases/c24";
    localparam string RESET_CASE          = "cells";
    localparam int    RESET_RECORDS       = 17;     // records that leave before a reset in mid-traffic
    localparam bit    SYMBOL_CELLS_FIGURE = 1'b1;
    localparam int    WATCHDOG_CYCLES     = 600000;
`else
    localparam int    NUM_CELLS           = 12;
    localparam string CASE_ROOT           = "tests/cases";
    localparam string RESET_CASE          = "sinr";
    localparam int    RESET_RECORDS       = 0;
    localparam bit    SYMBOL_CELLS_FIGURE = 1'b0;
    localparam int    WATCHDOG_CYCLES     = 400000;
`endif
    localparam int HANDOVER_RING_EDGES = 8;     // ring_clk edges of a configuration hand-over
    localparam real MAIN_RESET_NS = 80.0;       // minimum low time of rst_n, two ring_clk periods

    // REGISTER ADDRESSES
    localparam logic [6:0] REG_ID      = 7'h00;
    localparam logic [6:0] REG_CTRL    = 7'h01;
    localparam logic [6:0] REG_THRESH  = 7'h02;
    localparam logic [6:0] REG_ACC_LEN = 7'h03;
    localparam logic [6:0] REG_COMMIT  = 7'h04;
    localparam logic [6:0] REG_STATUS  = 7'h05;
    localparam logic [6:0] REG_SYMBOLS = 7'h06;
    localparam logic [6:0] REG_CELLS   = 7'h07;
    localparam logic [6:0] REG_CELL    = 7'h10;

    // STATUS BITS
    localparam logic [7:0] ST_DUPLICATE    = 8'h01;
    localparam logic [7:0] ST_RANGE        = 8'h02;
    localparam logic [7:0] ST_SHORT        = 8'h04;
    localparam logic [7:0] ST_LONG         = 8'h08;
    localparam logic [7:0] ST_TAG_MISMATCH = 8'h10;
    localparam logic [7:0] ST_APPLIED      = 8'h20;
    localparam logic [7:0] ST_COMMIT_LOST  = 8'h40;

    // WEAK CELL OF THE SINR CASE
    localparam int         WEAK_RECORD   = 8;
    localparam logic [4:0] WEAK_SLOT     = 5'd2;
    localparam logic [8:0] WEAK_ID       = 9'd17;
    localparam logic [7:0] WEAK_TAG      = 8'h34;
    localparam int         WEAK_SINR_MIN = 576;    // 3.5 dB in q8

    // RUN SETTINGS
    string  test_name = "workload";
    string  case_name;
    int     seed = 1;
    real    period_ns = 10.0;
    real    ring_period_ns = 40.0134;
    real    ring_half_ns = 20.0067;
    real    ring_phase_ns = 7.3;
    real    main_reset_ns = MAIN_RESET_NS;
    int     main_reset_cycles = 0;
    longint watchdog_cycles = WATCHDOG_CYCLES;
    int     errors = 0;
    string  verdict_notes[$];                   // repeated above the verdict

    // CLOCKS AND RESETS
    logic   clk = 1'b0;
    logic   ring_clk = 1'b0;
    logic   rst_n = 1'b1;
    logic   ring_rst_n = 1'b1;
    longint cycle = 0;

    // PORTS
    logic        ant_valid[4];
    logic        ant_ready[4];
    logic [31:0] ant_iq[4];
    logic [7:0]  ant_tag[4];
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [10:0] scan_out;
    int          go_level = 0;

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
        .ant0_valid     (ant_valid[0]),
        .ant0_ready     (ant_ready[0]),
        .ant0_iq        (ant_iq[0]),
        .ant0_tag       (ant_tag[0]),
        .ant1_valid     (ant_valid[1]),
        .ant1_ready     (ant_ready[1]),
        .ant1_iq        (ant_iq[1]),
        .ant1_tag       (ant_tag[1]),
        .ant2_valid     (ant_valid[2]),
        .ant2_ready     (ant_ready[2]),
        .ant2_iq        (ant_iq[2]),
        .ant2_tag       (ant_tag[2]),
        .ant3_valid     (ant_valid[3]),
        .ant3_ready     (ant_ready[3]),
        .ant3_iq        (ant_iq[3]),
        .ant3_tag       (ant_tag[3]),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // HELPERS
    mca_stream_source #(.ANTENNA(0)) source0 (
        .clk(clk), .rst_n(rst_n), .cycle(cycle), .go_level(go_level),
        .valid(ant_valid[0]), .iq(ant_iq[0]), .tag(ant_tag[0]), .ready(ant_ready[0]));
    mca_stream_source #(.ANTENNA(1)) source1 (
        .clk(clk), .rst_n(rst_n), .cycle(cycle), .go_level(go_level),
        .valid(ant_valid[1]), .iq(ant_iq[1]), .tag(ant_tag[1]), .ready(ant_ready[1]));
    mca_stream_source #(.ANTENNA(2)) source2 (
        .clk(clk), .rst_n(rst_n), .cycle(cycle), .go_level(go_level),
        .valid(ant_valid[2]), .iq(ant_iq[2]), .tag(ant_tag[2]), .ready(ant_ready[2]));
    mca_stream_source #(.ANTENNA(3)) source3 (
        .clk(clk), .rst_n(rst_n), .cycle(cycle), .go_level(go_level),
        .valid(ant_valid[3]), .iq(ant_iq[3]), .tag(ant_tag[3]), .ready(ant_ready[3]));

    mca_result_sink sink (
        .clk(clk), .rst_n(rst_n), .cycle(cycle),
        .valid(res_valid), .data(res_data), .ready(res_ready));

    mca_ring_host ring (
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .in_valid(ring_in_valid), .in_data(ring_in_data),
        .out_valid(ring_out_valid), .out_data(ring_out_data));

    // CASE DATA
    logic [31:0] sizes[0:7];
    logic [15:0] config_words[0:CONFIG_DEPTH-1];
    logic [55:0] stream0[0:STREAM_DEPTH-1];
    logic [55:0] stream1[0:STREAM_DEPTH-1];
    logic [55:0] stream2[0:STREAM_DEPTH-1];
    logic [55:0] stream3[0:STREAM_DEPTH-1];
    logic [63:0] expected[0:EXPECT_DEPTH-1];
    int          stream_lines = 0;
    int          config_lines = 0;
    int          expect_lines = 0;
    int          case_symbols = 0;
    int          case_cells = 0;
    int          case_idle = 0;
    int          symbol_end[MAX_SYMBOLS];      // expected words up to each symbol's end
    int          record_start[$];              // expected index of each record's header

    // STREAM SHAPING
    // Per antenna and reference symbol of the case: a skew added to the
    // symbol's first gap, a foreign symbol put in front of it, and extra
    // words of its own tag after its 1,200th.
    int          skew[4][MAX_SYMBOLS];
    logic [7:0]  foreign_tag[4][MAX_SYMBOLS];
    int          foreign_length[4][MAX_SYMBOLS];
    int          foreign_gap[4][MAX_SYMBOLS];
    int          extra_words[4][MAX_SYMBOLS];
    bit          use_barriers = 1'b0;
    bit          barriers_stop = 1'b0;
    logic [7:0]  last_tag = 8'h00;              // tag of the last word queued
    bit          last_tag_valid = 1'b0;
    int          symbol_limit = MAX_SYMBOLS;   // reference symbols sent
    longint      reference_end[4][MAX_SYMBOLS]; // accepted count at each one's last word
    int          references_sent = 0;
    bit          expect_short = 1'b0;
    bit          expect_long = 1'b0;
    longint      accepted_base[4];
    int          word_base = 0;                 // sink words before this replay

    // MODEL OF THE REGISTERS
    logic [7:0]  shadow[0:127];

    // ---------------------------------------------------------------------
    // REPORTING
    // ---------------------------------------------------------------------

    function automatic int total_errors();
        return errors + sink.errors + ring.errors + source0.errors + source1.errors
               + source2.errors + source3.errors;
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Printed whatever the error count and repeated above the verdict, for a
    // failure that the word compares of the same run would hide.
    task automatic fail_noted(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
        verdict_notes.push_back(text);
    endtask

    task automatic finish_run();
        int count;

        count = total_errors();
        if (count == 0) begin
            $display("run %s: %0d clk cycles, no errors", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("run %s: %0d errors", test_name, count);
            foreach (verdict_notes[i])
                $display("%s", verdict_notes[i]);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ---------------------------------------------------------------------
    // CLOCKS
    // ---------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
        // +main_reset_cycles=N holds every main reset N clk periods instead,
        // for the fault target that runs the length before release 1.4
        if ($value$plusargs("main_reset_cycles=%d", main_reset_cycles))
            main_reset_ns = real'(main_reset_cycles) * period_ns;
        void'($urandom(seed));
        // The ring period does not follow +period_ns. It lies 13 ps off four
        // 10 ns periods, so that at 10 ns the phase between the two clocks
        // still sweeps through every value during a run.
        ring_half_ns = ring_period_ns / 2.0;
        ring_phase_ns = 0.73 * period_ns + 0.001 * real'($urandom_range(9000));
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_phase_ns);
                forever #(ring_half_ns) ring_clk = ~ring_clk;
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // WATCHDOG
    initial begin
        #1;
        while (cycle < watchdog_cycles)
            @(posedge clk);
        $display("ERROR cycle %0d: watchdog, run %s did not finish", cycle, test_name);
        errors++;
        finish_run();
    end

    initial begin
        forever begin
            #(1000 * period_ns);
            if (total_errors() > 40) begin
                $display("ERROR: too many errors, run stopped");
                finish_run();
            end
        end
    end

    // ---------------------------------------------------------------------
    // RESETS
    // ---------------------------------------------------------------------

    task automatic clk_cycles(input int count);
        repeat (count)
            @(posedge clk);
    endtask

    // The hand-overs are paced mostly by ring_clk, so a reset's place in one
    // is listed in clk cycles at four to a ring_clk cycle and scaled here to
    // the ring period. At 10 ns the count stays as listed.
    function automatic int handover_cycles(input int listed);
        return $rtoi(real'(listed) * ring_period_ns / (4.0 * period_ns) + 0.5);
    endfunction

    // Each reset asserts and releases away from both clock edges. A main
    // reset lasts exactly main_reset_ns, a ring reset exactly the given
    // number of ring periods.
    task automatic main_reset();
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        #(main_reset_ns);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset(input int length = 4);
        @(posedge ring_clk);
        #(0.55 * ring_half_ns);
        ring_rst_n = 1'b0;
        #(real'(length) * 2.0 * ring_half_ns);
        ring_rst_n = 1'b1;
    endtask

    task automatic both_resets();
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            #(main_reset_ns) rst_n = 1'b1;
            #(8.0 * ring_half_ns) ring_rst_n = 1'b1;
        join
    endtask

    task automatic wait_ready();
        int waited;

        waited = 0;
        while (!(ant_ready[0] && ant_ready[1] && ant_ready[2] && ant_ready[3]) && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 100)
            fail("ant_ready did not rise after reset");
        ring.wait_cycles(3);
    endtask

    // Both resets fall 1 ns into the run, so that the asynchronous resets act
    // at once on whatever state the run started from.
    task automatic power_up();
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < MAX_SYMBOLS; r++) begin
                skew[k][r] = 0;
                foreign_length[k][r] = 0;
                foreign_tag[k][r] = 8'h00;
                foreign_gap[k][r] = 0;
                extra_words[k][r] = 0;
            end
        for (int a = 0; a < 128; a++)
            shadow[a] = 8'h00;
        shadow[REG_THRESH] = 8'h40;
        shadow[REG_ACC_LEN] = 8'h01;
        fork
            #(main_reset_ns + 0.37 * period_ns) rst_n = 1'b1;
            #(ring_phase_ns + 8.0 * ring_half_ns + 0.41 * ring_half_ns) ring_rst_n = 1'b1;
        join
        wait_ready();
    endtask

    // ---------------------------------------------------------------------
    // CASE FILES
    // ---------------------------------------------------------------------

    function automatic bit file_exists(input string path);
        int handle;

        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit is_reference(input logic [7:0] tag);
        return (tag[2:0] == 3'd0 || tag[2:0] == 3'd4) && tag[7:3] <= 5'd19;
    endfunction

    task automatic load_case(input string name);
        string folder;
        string names[6];
        int    position;
        int    records;

        case_name = name;
        if (!$value$plusargs("case_root=%s", folder))
            folder = CASE_ROOT;
        folder = {folder, "/", name, "/"};
        names = '{"sizes.hex", "config.hex", "ant0.hex", "ant1.hex", "ant2.hex", "expect.hex"};
        foreach (names[i])
            if (!file_exists({folder, names[i]})) begin
                fail($sformatf("case file %s%s is missing", folder, names[i]));
                finish_run();
            end
        if (!file_exists({folder, "ant3.hex"})) begin
            fail($sformatf("case file %sant3.hex is missing", folder));
            finish_run();
        end

        for (int i = 0; i < 8; i++)
            sizes[i] = 32'hxxxxxxxx;
        $readmemh({folder, "sizes.hex"}, sizes, 0, 7);
        if ($isunknown(sizes[7])) begin
            fail($sformatf("case %s: sizes.hex has fewer than 8 words", name));
            finish_run();
        end
        stream_lines = int'(sizes[0]);
        config_lines = int'(sizes[1]);
        expect_lines = int'(sizes[2]);
        case_symbols = int'(sizes[3]);
        case_cells   = int'(sizes[4]);
        case_idle    = int'(sizes[5]);
        if (stream_lines < 1 || stream_lines > STREAM_DEPTH || config_lines < 1 || config_lines > CONFIG_DEPTH
            || expect_lines > EXPECT_DEPTH || case_symbols > MAX_SYMBOLS) begin
            fail($sformatf("case %s has sizes out of range: %0d %0d %0d %0d", name, stream_lines,
                           config_lines, expect_lines, case_symbols));
            finish_run();
        end
        $readmemh({folder, "config.hex"}, config_words, 0, config_lines - 1);
        $readmemh({folder, "ant0.hex"}, stream0, 0, stream_lines - 1);
        $readmemh({folder, "ant1.hex"}, stream1, 0, stream_lines - 1);
        $readmemh({folder, "ant2.hex"}, stream2, 0, stream_lines - 1);
        $readmemh({folder, "ant3.hex"}, stream3, 0, stream_lines - 1);
        if (expect_lines > 0)
            $readmemh({folder, "expect.hex"}, expected, 0, expect_lines - 1);

        // record and symbol boundaries of the expected words
        record_start.delete();
        position = 0;
        records = 0;
        while (position < expect_lines) begin
            if (expected[position][63:60] != 4'hA) begin
                fail($sformatf("case %s: expected word %0d is no record header", name, position));
                finish_run();
            end
            record_start.push_back(position);
            position += expected[position][0] ? 67 : 3;
            records++;
            if (case_cells > 0 && records % case_cells == 0 && records / case_cells <= MAX_SYMBOLS)
                symbol_end[records / case_cells - 1] = position;
        end
        if (position != expect_lines || records != case_symbols * case_cells) begin
            fail($sformatf("case %s: %0d expected words hold %0d records, sizes give %0d symbols of %0d cells",
                           name, expect_lines, records, case_symbols, case_cells));
            finish_run();
        end
        $display("case %s: %0d stream words per antenna, %0d ring writes, %0d symbols of %0d cells, %0d result words",
                 name, stream_lines, config_lines, case_symbols, case_cells, expect_lines);
    endtask

    function automatic logic [55:0] stream_word(input int antenna, input int index);
        case (antenna)
            0: return stream0[index];
            1: return stream1[index];
            2: return stream2[index];
            default: return stream3[index];
        endcase
    endfunction

    function automatic void push_word(input int antenna, input logic [63:0] word);
        case (antenna)
            0: source0.push(word);
            1: source1.push(word);
            2: source2.push(word);
            default: source3.push(word);
        endcase
    endfunction

    function automatic longint accepted_count(input int antenna);
        case (antenna)
            0: return source0.accepted;
            1: return source1.accepted;
            2: return source2.accepted;
            default: return source3.accepted;
        endcase
    endfunction

    function automatic int pending_words(input int antenna);
        case (antenna)
            0: return source0.pending();
            1: return source1.pending();
            2: return source2.pending();
            default: return source3.pending();
        endcase
    endfunction

    function automatic void flush_streams();
        source0.flush();
        source1.flush();
        source2.flush();
        source3.flush();
    endfunction

    // ---------------------------------------------------------------------
    // RING ACCESSES
    // ---------------------------------------------------------------------

    task automatic reg_write(input logic [6:0] address, input logic [7:0] value);
        ring.write(address, value);
        shadow[address] = value;
    endtask

    task automatic wait_handover(input string what);
        logic [7:0] value;
        int         polls;

        polls = 0;
        do begin
            ring.read(REG_COMMIT, value);
            polls++;
        end while (value[0] && polls < 40);
        if (value[0])
            fail($sformatf("%s: COMMIT still reads a hand-over in progress after %0d reads", what, polls));
    endtask

    // Outcome of applying the shadow model's set, as the main domain checks it.
    function automatic logic [7:0] set_outcome();
        logic [7:0] bits;
        logic [8:0] id_a;
        logic [8:0] id_b;

        bits = 8'h00;
        for (int s = 0; s < NUM_CELLS; s++) begin
            if (!shadow[REG_CELL + 2 * s + 1][7])
                continue;
            id_a = {shadow[REG_CELL + 2 * s + 1][0], shadow[REG_CELL + 2 * s]};
            if (id_a > 9'd503)
                bits |= ST_RANGE;
            for (int t = s + 1; t < NUM_CELLS; t++) begin
                id_b = {shadow[REG_CELL + 2 * t + 1][0], shadow[REG_CELL + 2 * t]};
                if (shadow[REG_CELL + 2 * t + 1][7] && id_a == id_b)
                    bits |= ST_DUPLICATE;
            end
        end
        return bits == 8'h00 ? ST_APPLIED : bits;
    endfunction

    task automatic commit(input string what);
        reg_write(REG_COMMIT, 8'h01);
        wait_handover(what);
    endtask

    // Sends the case's ring writes. After each commit the bench waits for
    // the hand-over to end, so no commit of the case is lost.
    task automatic send_config(output logic [7:0] outcome);
        logic [6:0] address;
        logic [7:0] value;

        outcome = 8'h00;
        for (int i = 0; i < config_lines; i++) begin
            address = config_words[i][14:8];
            value = config_words[i][7:0];
            if (address == REG_COMMIT && value[0]) begin
                outcome |= set_outcome();
                commit($sformatf("config line %0d", i));
            end else
                reg_write(address, value);
        end
        ring.wait_cycles(8);
    endtask

    // All slots invalid, then the case's set again, so every slot's window
    // and RSRP start afresh.
    task automatic fresh_config();
        logic [7:0] outcome;

        for (int s = 0; s < NUM_CELLS; s++)
            if (shadow[REG_CELL + 2 * s + 1] != 8'h00)
                reg_write(REG_CELL + 2 * s + 1, 8'h00);
        commit("clearing the slots");
        ring.wait_cycles(4);
        send_config(outcome);
    endtask

    task automatic check_status(input logic [7:0] expected_bits, input logic [7:0] mask, input string what);
        ring.wait_cycles(36);
        ring.check_read(REG_STATUS, expected_bits, mask, what);
    endtask

    task automatic clear_status();
        ring.write(REG_STATUS, 8'hFF);
    endtask

    // ---------------------------------------------------------------------
    // STREAMS
    // ---------------------------------------------------------------------

    // Queues the case's streams from word `first_word` on, shaped by the
    // tables above, and notes where each reference symbol ends.
    task automatic queue_streams();
        logic [55:0] word;
        logic [7:0]  previous_tag;
        int          reference;
        int          run_length;
        int          gap;
        int          barrier;
        longint      pushed;
        bit          started;

        expect_short = 1'b0;
        expect_long = 1'b0;
        references_sent = 0;
        for (int k = 0; k < 4; k++) begin
            // a replay that starts with the tag that the last one ended
            // with gets a full non-reference symbol in between
            if (last_tag_valid && stream_word(k, 0)[39:32] == last_tag)
                for (int w = 0; w < WORDS_PER_SYMBOL; w++)
                    push_word(k, {8'd0, 16'd0, 8'h01 == last_tag ? 8'h02 : 8'h01, 32'($urandom)});
            accepted_base[k] = accepted_count(k) + longint'(pending_words(k));
            pushed = accepted_base[k];
            reference = -1;
            run_length = 0;
            started = 1'b0;
            previous_tag = 8'h00;
            for (int i = 0; i < stream_lines; i++) begin
                word = stream_word(k, i);
                gap = int'(word[55:40]);
                barrier = 0;
                if (!started || word[39:32] != previous_tag) begin
                    if (started && run_length < WORDS_PER_SYMBOL)
                        expect_short = 1'b1;
                    if (started && reference >= 0 && reference < MAX_SYMBOLS && is_reference(previous_tag)
                        && reference < symbol_limit) begin
                        for (int e = 0; e < extra_words[k][reference]; e++) begin
                            push_word(k, {8'd0, 16'd0, previous_tag, 32'($urandom)});
                            pushed++;
                            expect_long = 1'b1;
                        end
                    end
                    run_length = 0;
                    if (is_reference(word[39:32])) begin
                        reference++;
                        if (reference >= symbol_limit)
                            break;
                        if (use_barriers && reference >= 1)
                            barrier = reference;
                        if (reference < MAX_SYMBOLS && foreign_length[k][reference] > 0) begin
                            for (int f = 0; f < foreign_length[k][reference]; f++) begin
                                push_word(k, {f == 0 ? 8'(barrier) : 8'd0, f == 0 ? 16'(gap) : 16'd0,
                                              foreign_tag[k][reference], 32'($urandom)});
                                pushed++;
                            end
                            if (foreign_length[k][reference] < WORDS_PER_SYMBOL)
                                expect_short = 1'b1;
                            if (foreign_length[k][reference] > WORDS_PER_SYMBOL)
                                expect_long = 1'b1;
                            gap = foreign_gap[k][reference];
                            barrier = 0;
                        end
                        if (reference < MAX_SYMBOLS)
                            gap += skew[k][reference];
                    end
                    started = 1'b1;
                end
                if (run_length >= WORDS_PER_SYMBOL)
                    expect_long = 1'b1;
                push_word(k, {8'(barrier), 16'(gap > 65535 ? 65535 : gap), word[39:0]});
                pushed++;
                run_length++;
                previous_tag = word[39:32];
                if (reference >= 0 && reference < MAX_SYMBOLS && is_reference(previous_tag))
                    reference_end[k][reference] = pushed;
            end
            if (reference + 1 > references_sent)
                references_sent = reference + 1;
        end
        if (references_sent > symbol_limit)
            references_sent = symbol_limit;
        last_tag = previous_tag;
        last_tag_valid = 1'b1;
    endtask

    // Releases each reference symbol once the previous one is captured on
    // every antenna and the one before that has left the result port, so a
    // capture buffer is always armed for it whatever the result stalls.
    task automatic release_barriers();
        for (int r = 1; r < references_sent; r++) begin
            for (int k = 0; k < 4; k++)
                while (accepted_count(k) < reference_end[k][r - 1] && !barriers_stop)
                    @(posedge clk);
            if (r >= 2)
                while (sink.words.size() < word_base + symbol_end[r - 2] && !barriers_stop)
                    @(posedge clk);
            if (barriers_stop)
                return;
            clk_cycles(50);
            go_level = go_level < r ? r : go_level;
        end
    endtask

    task automatic wait_streams_sent(input int limit);
        int waited;

        waited = 0;
        while ((source0.pending() + source1.pending() + source2.pending() + source3.pending()) > 0
               && waited < limit) begin
            clk_cycles(16);
            waited += 16;
        end
        if (waited >= limit)
            fail("antenna streams were not accepted in time");
    endtask

    // ---------------------------------------------------------------------
    // RESULTS
    // ---------------------------------------------------------------------

    function automatic string word_place(input int index);
        int record;

        record = 0;
        for (int i = 0; i < record_start.size(); i++)
            if (record_start[i] <= index)
                record = i;
        if (case_cells == 0)
            return $sformatf("word %0d", index);
        return $sformatf("word %0d (symbol %0d, record %0d of the symbol, word %0d of the record)", index,
                         record / case_cells, record % case_cells, index - record_start[record]);
    endfunction

    // Waits for `count` words after `base` and compares them with the
    // expected words from `first` on.
    task automatic check_words(input int base, input int first, input int count, input longint limit,
                               input string what);
        longint start;
        int     shown;

        start = cycle;
        while (sink.words.size() < base + count && cycle - start < limit)
            @(posedge clk);
        if (sink.words.size() < base + count)
            fail($sformatf("%s: %0d of %0d result words arrived within %0d cycles", what,
                           sink.words.size() - base, count, limit));
        shown = 0;
        for (int i = 0; i < count && base + i < sink.words.size(); i++)
            if (sink.words[base + i] !== expected[first + i]) begin
                if (shown < 4)
                    fail($sformatf("%s: result %s is %016h, expected %016h", what, word_place(first + i),
                                   sink.words[base + i], expected[first + i]));
                else
                    errors++;
                shown++;
            end
        if (shown > 0)
            $display("%s: %0d result words differ", what, shown);
    endtask

    task automatic expect_silence(input int base, input int length, input string what);
        clk_cycles(length);
        if (sink.words.size() > base)
            fail($sformatf("%s: %0d unexpected result words, first %016h", what, sink.words.size() - base,
                           sink.words[base]));
    endtask

    function automatic longint result_limit(input int symbols);
        return longint'(symbols) * longint'(case_cells) * 3000 + 3000 * longint'(symbols) + 20000;
    endfunction

    // One pass of the case: streams from now on, every result word checked.
    task automatic play_case(input string what);
        word_base = sink.words.size();
        go_level = 0;
        queue_streams();
        barriers_stop = 1'b0;
        fork
            release_barriers();
        join_none
        check_words(word_base, 0, expect_lines, result_limit(case_symbols), what);
        wait_streams_sent(20000);
        barriers_stop = 1'b1;
        expect_silence(word_base + expect_lines, 3000, what);
    endtask

    // Waits until the header of record `count` of the case has been accepted,
    // which for record 0 is the first result word.
    task automatic wait_record(input int base, input int count);
        while (sink.words.size() <= base + record_start[count] && cycle < watchdog_cycles)
            @(posedge clk);
    endtask

    // STATUS and SYMBOLS as the case gives them after its last word.
    task automatic check_figures(input string what);
        check_status(sizes[6][7:0], 8'hFF, what);
        ring.check_read(REG_SYMBOLS, sizes[7][7:0], 8'hFF, what);
    endtask

    // ---------------------------------------------------------------------
    // SHARED STEPS
    // ---------------------------------------------------------------------

    longint capture_cycle[MAX_SYMBOLS];

    task automatic track_captures();
        for (int r = 0; r < references_sent; r++) begin
            for (int k = 0; k < 4; k++)
                while (accepted_count(k) < reference_end[k][r])
                    @(posedge clk);
            capture_cycle[r] = cycle;
        end
    endtask

    task automatic start_case(input string name);
        logic [7:0] outcome;

        load_case(name);
        send_config(outcome);
        clk_cycles(case_idle);
    endtask

    // First record of the case's first reference symbol, or nothing within
    // the time a capture and one cell take.
    task automatic probe(input bit must_apply, output bit applied, input string what);
        int     base;
        int     length;
        longint start;

        base = sink.words.size();
        length = expected[0][0] ? 67 : 3;
        symbol_limit = 1;
        use_barriers = 1'b0;
        go_level = 0;
        queue_streams();
        symbol_limit = MAX_SYMBOLS;
        wait_streams_sent(20000);
        start = cycle;
        while (sink.words.size() < base + length && cycle - start < 4000)
            @(posedge clk);
        applied = sink.words.size() > base;
        if (applied)
            check_words(base, 0, length, 10, what);
        else if (must_apply)
            fail($sformatf("%s: the committed set was not applied, no result after a reference symbol", what));
    endtask

    task automatic abort_traffic();
        flush_streams();
        main_reset();
        wait_ready();
        sink.hold = 1'b0;
        sink.ready_percent = 100;
    endtask

    function automatic logic [7:0] pick_tag(input logic [7:0] avoid_a, input logic [7:0] avoid_b,
                                            input bit reference);
        logic [7:0] tag;

        do begin
            tag = 8'($urandom);
            if (reference)
                tag = {5'($urandom_range(19)), $urandom_range(1) ? 3'd4 : 3'd0};
        end while (tag == avoid_a || tag == avoid_b || (!reference && is_reference(tag)));
        return tag;
    endfunction

    // Tag of the case's word before reference symbol `index`, and of the symbol.
    task automatic reference_tags(input int index, output logic [7:0] earlier, output logic [7:0] own);
        int         reference;
        logic [7:0] previous;

        reference = -1;
        previous = 8'hFF;
        earlier = 8'hFF;
        own = 8'hFF;
        for (int i = 0; i < stream_lines; i++) begin
            if (i == 0 || stream0[i][39:32] != previous) begin
                if (is_reference(stream0[i][39:32])) begin
                    reference++;
                    if (reference == index) begin
                        earlier = previous;
                        own = stream0[i][39:32];
                        return;
                    end
                end
            end
            previous = stream0[i][39:32];
        end
    endtask

    // ---------------------------------------------------------------------
    // WEAK-CELL BOUND
    // ---------------------------------------------------------------------

    bit weak_cell_checked = 1'b0;

    function automatic string weak_cell_name(input logic [63:0] header);
        return $sformatf("cell %0d (slot %0d, place %0d, tag %02h)", header[49:41], header[59:55], header[54:50],
                         header[40:33]);
    endfunction

    function automatic real q8_db(input logic [22:0] value);
        return value == 23'd0 ? -99.9 : 10.0 * $log10(real'(value) / 256.0);
    endfunction

    // record 8 of the case is the weak cell
    task automatic weak_cell_in_case(output bit found);
        logic [63:0] header;

        found = 1'b0;
        if (case_cells == 0 || record_start.size() <= WEAK_RECORD) begin
            fail($sformatf("weak-cell bound: case %s has no record %0d", case_name, WEAK_RECORD));
            return;
        end
        header = expected[record_start[WEAK_RECORD]];
        if (header[59:55] != WEAK_SLOT || header[49:41] != WEAK_ID || header[40:33] != WEAK_TAG) begin
            fail($sformatf("weak-cell bound: record %0d of case %s is %s, not cell %0d of slot %0d with tag %02h",
                           WEAK_RECORD, case_name, weak_cell_name(header), WEAK_ID, WEAK_SLOT, WEAK_TAG));
            return;
        end
        found = 1'b1;
    endtask

    // The record is found by slot, cell ID and tag rather than by position,
    // so a changed rank order still gives a reading.
    function automatic int find_weak_cell(input int base);
        int position;

        position = base;
        while (position + 1 < sink.words.size()) begin
            if (sink.words[position][63:60] != 4'hA) begin
                position++;
                continue;
            end
            if (sink.words[position][59:55] == WEAK_SLOT && sink.words[position][49:41] == WEAK_ID
                && sink.words[position][40:33] == WEAK_TAG)
                return position;
            position += sink.words[position][0] ? 67 : 3;
        end
        return -1;
    endfunction

    task automatic check_weak_cell(input int base);
        int          position;
        logic [22:0] reading;
        string       text;

        weak_cell_checked = 1'b1;
        position = find_weak_cell(base);
        if (position < 0) begin
            text = $sformatf("weak-cell bound: no record of cell %0d, slot %0d, tag %02h among %0d result words",
                             WEAK_ID, WEAK_SLOT, WEAK_TAG, sink.words.size() - base);
        end else begin
            reading = sink.words[position + 1][22:0];
            text = $sformatf("weak-cell bound: %s reads sinr_q8 %0d (%.1f dB), %s %0d (%.1f dB)",
                             weak_cell_name(sink.words[position]), reading, q8_db(reading),
                             int'(reading) >= WEAK_SINR_MIN ? "bound" : "below the bound of", WEAK_SINR_MIN,
                             q8_db(23'(WEAK_SINR_MIN)));
            if (int'(reading) >= WEAK_SINR_MIN) begin
                $display("%s", text);
                return;
            end
        end

        // Printed whatever the error count, because the word compare of the
        // same symbols may already have used up the printed lines.
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
        verdict_notes.push_back(text);
    endtask

    // ---------------------------------------------------------------------
    // SHARED PILOTS
    // ---------------------------------------------------------------------

    function automatic string record_name(input logic [63:0] header);
        return $sformatf("cell %0d (slot %0d, place %0d, tag %02h, kept %0d)", header[49:41], header[59:55],
                         header[54:50], header[40:33], header[32:25]);
    endfunction

    // The case must show what the run is named for before the streams start.
    task automatic shift_case_holds(input logic [8:0] cell_id, input bit flag);
        int seen;
        int set;

        seen = 0;
        set = 0;
        foreach (record_start[i]) begin
            if (expected[record_start[i]][1])
                set++;
            if (expected[record_start[i]][49:41] == cell_id) begin
                seen++;
                if (expected[record_start[i]][1] != flag)
                    fail($sformatf("shared_pilots: case %s expects %s to read %0d", case_name,
                                   record_name(expected[record_start[i]]), expected[record_start[i]][1]));
            end
        end
        if (seen != case_symbols)
            fail($sformatf("shared_pilots: case %s holds %0d records of cell %0d in %0d symbols", case_name, seen,
                           cell_id, case_symbols));
        if (set == 0)
            fail($sformatf("shared_pilots: case %s holds no record that reads 1", case_name));
    endtask

    // Bit 1 of every accepted header against what the host rebuilds from
    // word 0 of the earlier records of the symbol, and the named cell's flag.
    task automatic check_shared_pilots(input int base, input logic [8:0] cell_id, input bit flag);
        logic [5:0]  cancelled;
        logic [63:0] header;
        bit          rule;
        int          position;
        int          record;
        string       text;

        cancelled = '0;
        position = base;
        record = 0;
        while (position < sink.words.size()) begin
            header = sink.words[position];
            if (header[63:60] != 4'hA) begin
                fail($sformatf("shared_pilots: accepted word %0d is no record header", position - base));
                return;
            end
            if (header[54:50] == 5'd0)
                cancelled = '0;
            rule = cancelled[header[49:41] % 6];
            if (header[1] != rule)
                fail($sformatf("shared_pilots: record %0d, %s, reads %0d, the earlier records of its symbol give %0d",
                               record, record_name(header), header[1], rule));
            if (header[49:41] == cell_id && header[1] != flag) begin
                text = $sformatf("shared_pilots: %s reads %0d, case %s needs %0d", record_name(header), header[1],
                                 case_name, flag);
                errors++;
                $display("ERROR cycle %0d: %s", cycle, text);
                verdict_notes.push_back(text);
            end
            if (header[32:25] != 8'd0)
                cancelled[header[49:41] % 6] = 1'b1;
            position += header[0] ? 67 : 3;
            record++;
        end
    endtask

    // ---------------------------------------------------------------------
    // ORDER AND PROFILE BANKS
    // ---------------------------------------------------------------------

    localparam logic [8:0] NO_CELL = 9'h1FF;    // names no cell of a case

    // Records among the accepted words from `first` up to `last`.
    function automatic int records_between(input int first, input int last);
        int position;
        int count;

        position = first;
        count = 0;
        while (position < last && position < sink.words.size()) begin
            count++;
            position += sink.words[position][0] ? 67 : 3;
        end
        return count;
    endfunction

    // The first symbol after a fresh set runs in slot order, and every later
    // one by the rsrp that each slot reported in the symbol before, largest
    // first and equal values in slot order (interface notes, section Symbol
    // processing). The order is rebuilt from the accepted records alone.
    task automatic check_strongest_first(input int base);
        logic [40:0] previous[32];
        logic [40:0] current[32];
        int          slots[$];
        int          wanted[$];
        int          position;
        int          symbol;
        int          held;
        bit          held_first;
        string       rule;
        logic [63:0] header;

        for (int s = 0; s < 32; s++) begin
            previous[s] = '0;
            current[s] = '0;
        end
        position = base;
        symbol = 0;
        while (position <= sink.words.size()) begin
            if (position < sink.words.size())
                header = sink.words[position];
            if (slots.size() > 0 && (position == sink.words.size() || header[54:50] == 5'd0)) begin
                wanted = slots;
                for (int i = 1; i < wanted.size(); i++) begin
                    held = wanted[i];
                    for (int k = i; k > 0; k--) begin
                        held_first = symbol == 0 ? wanted[k - 1] > held
                                     : previous[wanted[k - 1]] < previous[held]
                                       || (previous[wanted[k - 1]] == previous[held] && wanted[k - 1] > held);
                        if (!held_first)
                            break;
                        wanted[k] = wanted[k - 1];
                        wanted[k - 1] = held;
                    end
                end
                if (symbol == 0)
                    rule = "in slot order";
                else
                    rule = "by the rsrp of the symbol before";
                foreach (slots[i])
                    if (slots[i] != wanted[i]) begin
                        fail($sformatf("order: place %0d of symbol %0d is slot %0d, expected slot %0d %s", i, symbol,
                                       slots[i], wanted[i], rule));
                        break;
                    end
                previous = current;
                $display("order: symbol %0d ran its %0d cells %s", symbol, slots.size(), rule);
                slots.delete();
                symbol++;
            end
            if (position == sink.words.size())
                break;
            if (header[63:60] != 4'hA || position + 2 >= sink.words.size()) begin
                fail($sformatf("order: accepted word %0d is no whole record", position - base));
                return;
            end
            slots.push_back(int'(header[59:55]));
            current[header[59:55]] = sink.words[position + 1][63:23];
            position += header[0] ? 67 : 3;
        end
    endtask

    // Cell c after a main reset writes its profile to bank c mod 2 (interface
    // notes, section Symbol processing), and the top keeps the profile of the
    // cell of place p at words 128 x (p / 2) on of that bank. A symbol of
    // NUM_CELLS cells thus fills NUM_CELLS / 2 blocks of 128 words in each
    // bank. Above 16 slots, blocks 8 on lie in the bank's 512x32 extension,
    // and each bank reads its word 1023 in block 7 and then 1024 in block 8.
    task automatic profile_tally(input int base, input int first_cell, input string what);
        bit          block_read[2][16];
        bit          slot_read[2][32];
        int          blocks[2];
        int          slots[2];
        int          position;
        int          processed;
        int          bank;
        logic [63:0] header;

        for (int b = 0; b < 2; b++) begin
            for (int i = 0; i < 16; i++)
                block_read[b][i] = 1'b0;
            for (int s = 0; s < 32; s++)
                slot_read[b][s] = 1'b0;
        end
        position = base;
        processed = first_cell;
        while (position < sink.words.size()) begin
            header = sink.words[position];
            if (header[63:60] != 4'hA) begin
                fail($sformatf("%s: accepted word %0d is no record header", what, position - base));
                return;
            end
            if (header[0] && position + 67 <= sink.words.size()) begin
                bank = processed % 2;
                block_read[bank][header[54:51]] = 1'b1;
                slot_read[bank][header[59:55]] = 1'b1;
            end
            processed++;
            position += header[0] ? 67 : 3;
        end
        for (int b = 0; b < 2; b++) begin
            blocks[b] = 0;
            slots[b] = 0;
            for (int i = 0; i < NUM_CELLS / 2; i++)
                blocks[b] += block_read[b][i];
            for (int s = 0; s < NUM_CELLS; s++)
                slots[b] += slot_read[b][s];
        end
        $display("%s: profiles read from %0d of %0d blocks of 128 words in bank 0 and %0d in bank 1 (words 0 to %0d of each), of %0d slots in bank 0 and %0d in bank 1",
                 what, blocks[0], NUM_CELLS / 2, blocks[1], 64 * NUM_CELLS - 1, slots[0], slots[1]);
        if (blocks[0] < NUM_CELLS / 2 || blocks[1] < NUM_CELLS / 2)
            fail($sformatf("%s: the profiles read leave blocks of a bank unread", what));
    endtask

    // ---------------------------------------------------------------------
    // RESET SWEEP
    // ---------------------------------------------------------------------

    // Place (j, i) is the i-th clk edge after the j-th ring edge from the
    // one that takes a commit, i = 0 being that ring edge itself. The main
    // side checks a committed set one slot a clk cycle, so every slot above
    // 12 delays the status hand-over of the commit's event by about a
    // quarter of a ring cycle, and the sweep spans that much longer.
    localparam int SWEEP_RING_CYCLES = 12 + (NUM_CELLS - 12) / 4;
    localparam int KIND_MAIN = 0;
    localparam int KIND_RING = 1;
    localparam int KIND_BOTH = 2;

    realtime    clk_rise = 0.0;                 // last rising edge of each clock
    realtime    ring_rise = 0.0;
    realtime    ring_period_seen = 0.0;
    // The places left are flags, because Verilator corrupted a queue in an
    // array of queues when one of its entries was deleted.
    bit         sweep_done[SWEEP_RING_CYCLES][16]; // by ring cycle and clk edge count
    int         sweep_left[SWEEP_RING_CYCLES];
    logic [7:0] sweep_tag = 8'h01;              // tag of the words now sent
    logic [6:0] burst_address[$];
    logic [7:0] burst_value[$];
    longint     commit_latency_most = 0;        // ring cycles to an event in STATUS
    longint     short_latency_most = 0;
    logic [7:0] sweep_symbols;                  // SYMBOLS before the reset
    int         symbols_old_reads = 0;          // reads of an old count unlike the fresh one
    int         symbols_reads = 0;

    always @(posedge clk)
        clk_rise = $realtime;

    always @(posedge ring_clk) begin
        if (ring_rise > 0.0)
            ring_period_seen = $realtime - ring_rise;
        ring_rise = $realtime;
    end

    function automatic string kind_name(input int kind);
        return kind == KIND_MAIN ? "main" : kind == KIND_RING ? "ring" : "both";
    endfunction

    function automatic realtime clk_rise_after(input realtime moment);
        return clk_rise + real'($rtoi((moment - clk_rise) / period_ns + 1.0e-6) + 1) * period_ns;
    endfunction

    // no ring edge of the span within 20 ps of a clk edge
    function automatic bit edges_apart(input realtime commit_edge);
        realtime ring_edge;
        realtime phase;

        for (int j = 0; j <= SWEEP_RING_CYCLES; j++) begin
            ring_edge = commit_edge + real'(j) * ring_period_seen;
            phase = clk_rise_after(ring_edge) - ring_edge;
            if (phase < 0.02 || phase > period_ns - 0.02)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic logic [7:0] other_plain_tag(input logic [7:0] current);
        logic [7:0] tag;
        int         symbol;

        do begin
            symbol = $urandom_range(5);
            tag = {5'($urandom), 3'(symbol < 3 ? symbol + 1 : symbol + 2)};
        end while (tag == current);
        return tag;
    endfunction

    function automatic void reset_shadow();
        for (int a = 0; a < 128; a++)
            shadow[a] = 8'h00;
        shadow[REG_THRESH] = 8'h40;
        shadow[REG_ACC_LEN] = 8'h01;
    endfunction

    // WRITE BURSTS
    function automatic void burst_add(input logic [6:0] address, input logic [7:0] value);
        burst_address.push_back(address);
        burst_value.push_back(value);
        if (address != REG_COMMIT && address != REG_STATUS)
            shadow[address] = value;
    endfunction

    task automatic burst_send();
        int count;
        int waited;

        count = burst_address.size();
        ring.clear_received();
        foreach (burst_address[n]) begin
            ring.send({1'b1, 8'h00});
            ring.send({1'b1, 1'b1, burst_address[n]});
            ring.send({1'b1, burst_value[n]});
        end
        waited = 0;
        while (ring.received.size() < 3 * count && waited < 3 * count + 8) begin
            @(posedge ring_clk);
            waited++;
        end
        for (int n = 0; n < count; n++)
            if (3 * n + 2 >= ring.received.size() || ring.received[3 * n] != 8'h80
                || ring.received[3 * n + 1] != {1'b1, burst_address[n]} || ring.received[3 * n + 2] != burst_value[n])
                fail($sformatf("write of %02h to register %02h in a burst did not come back served", burst_value[n],
                               burst_address[n]));
        burst_address.delete();
        burst_value.delete();
    endtask

    // One to three registers change, and about one set in four is made one
    // that the main domain refuses.
    function automatic void random_set_changes();
        int         slot;
        int         other;
        logic [8:0] id;

        repeat ($urandom_range(1, 3)) begin
            case ($urandom_range(4))
                0: burst_add(REG_CTRL, {6'd0, 1'($urandom), 1'($urandom_range(3) != 0)});
                1: burst_add(REG_THRESH, 8'($urandom));
                2: burst_add(REG_ACC_LEN, 8'($urandom_range(10)));
                default: begin
                    slot = $urandom_range(NUM_CELLS - 1);
                    id = 9'($urandom_range(503));
                    burst_add(REG_CELL + 7'(2 * slot), id[7:0]);
                    burst_add(REG_CELL + 7'(2 * slot + 1), {1'($urandom_range(2) != 0), 6'd0, id[8]});
                end
            endcase
        end

        if ($urandom_range(3) == 0) begin
            if (set_outcome() != ST_APPLIED)
                return;
            slot = $urandom_range(NUM_CELLS - 1);
            if ($urandom_range(1) == 1) begin
                other = (slot + $urandom_range(1, NUM_CELLS - 1)) % NUM_CELLS;
                burst_add(REG_CELL + 7'(2 * slot + 1), {1'b1, 6'd0, shadow[REG_CELL + 2 * slot + 1][0]});
                burst_add(REG_CELL + 7'(2 * other), shadow[REG_CELL + 2 * slot]);
                burst_add(REG_CELL + 7'(2 * other + 1), {1'b1, 6'd0, shadow[REG_CELL + 2 * slot + 1][0]});
            end else begin
                id = 9'($urandom_range(504, 511));
                burst_add(REG_CELL + 7'(2 * slot), id[7:0]);
                burst_add(REG_CELL + 7'(2 * slot + 1), {1'b1, 6'd0, id[8]});
            end
            return;
        end

        // slots that make the set refused
        for (int s = 0; s < NUM_CELLS; s++) begin
            if (!shadow[REG_CELL + 2 * s + 1][7])
                continue;
            id = {shadow[REG_CELL + 2 * s + 1][0], shadow[REG_CELL + 2 * s]};
            for (int t = s + 1; t < NUM_CELLS; t++)
                if (shadow[REG_CELL + 2 * t + 1][7] && id == {shadow[REG_CELL + 2 * t + 1][0], shadow[REG_CELL + 2 * t]})
                    id = 9'h1FF;
            if (id > 9'd503)
                burst_add(REG_CELL + 7'(2 * s + 1), 8'h00);
        end
    endfunction

    // RING POLLS
    task automatic poll_commit_clear(input string what, output longint clear_cycle);
        logic [7:0] value;
        int         polls;

        polls = 0;
        do begin
            ring.read(REG_COMMIT, value);
            polls++;
        end while (value[0] && polls < 40);
        clear_cycle = ring.ring_cycle;
        if (value[0])
            fail($sformatf("%s: COMMIT still reads a hand-over in progress after %0d reads", what, polls));
    endtask

    task automatic poll_status(input logic [7:0] bits, input longint deadline, output logic [7:0] value,
                               output longint seen_cycle);
        do begin
            ring.read(REG_STATUS, value);
            seen_cycle = ring.ring_cycle;
        end while ((value & bits) != bits && seen_cycle < deadline);
    endtask

    // ACCESSES AT THE RELEASE
    // The word is pushed after the last clk edge but one that the reset
    // holds, so that it is on the ports from the last.
    task automatic word_at_main_release(input realtime release_time, input string what);
        longint base[4];
        bit     ready_before[4];
        bit     taken[4];
        int     count;

        do
            @(posedge clk);
        while ($realtime + 2.0 * period_ns < release_time);
        #(0.1);
        for (int k = 0; k < 4; k++) begin
            push_word(k, {8'd0, 16'd0, sweep_tag, 32'($urandom)});
            base[k] = accepted_count(k);
            taken[k] = 1'b0;
        end
        #(release_time - $realtime);
        rst_n = 1'b1;
        #(0.05);
        for (int k = 0; k < 4; k++)
            if (!ant_valid[k])
                fail($sformatf("%s: the word of antenna %0d is not on the port at the release", what, k));

        count = 0;
        for (int edges = 0; edges < 12 && count < 4; edges++) begin
            for (int k = 0; k < 4; k++)
                ready_before[k] = ant_ready[k];
            @(posedge clk);
            #(0.1);
            for (int k = 0; k < 4; k++) begin
                if (taken[k])
                    continue;
                if (accepted_count(k) != base[k] + (ready_before[k] ? 1 : 0))
                    fail($sformatf("%s: antenna %0d took %0d words at edge %0d after the release, ant_ready was %0d",
                                   what, k, accepted_count(k) - base[k], edges + 1, ready_before[k]));
                if (ready_before[k]) begin
                    taken[k] = 1'b1;
                    count++;
                end
            end
        end
        if (count < 4)
            fail($sformatf("%s: the word offered at the release was not taken within 12 edges", what));
    endtask

    // one idle cycle, then a write whose first byte the node takes on the
    // third edge after the release
    task automatic frame_at_ring_release(input string what);
        logic [7:0] value;
        int         waited;

        ring.clear_received();
        value = 8'($urandom);
        ring.send({1'b0, 8'h00});
        ring.send({1'b1, 8'h00});
        ring.send({1'b1, 1'b1, REG_THRESH});
        ring.send({1'b1, value});
        shadow[REG_THRESH] = value;
        waited = 0;
        while (ring.received.size() < 3 && waited < 10) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring.received.size() < 3 || ring.received[0] != 8'h80)
            fail($sformatf("%s: the write in the first cycle after the ring reset was not served", what));
    endtask

    // ONE PLACE
    // The outcome line is joined to the probe's line of the same reset by
    // its time.
    task automatic sweep_place(input int kind, input int j, input int i, input realtime commit_edge,
                               input realtime phase, input logic [7:0] cut_outcome);
        realtime    swept_edge;
        realtime    next_edge;
        realtime    fall;
        realtime    ring_edge;
        logic [7:0] value;
        logic [7:0] expected_bits;
        longint     clear_cycle;
        longint     event_cycle;
        longint     seen_cycle;
        longint     base;
        bit         busy;
        int         read_at;
        int         waited;
        string      what;
        string      outcome;
        realtime    late_edge;
        bit         must_retake;
        bit         must_lose;
        bit         retaken;

        // COMMIT
        // For a main reset a read of COMMIT is served at the ring edge that
        // ends the reset's ring cycle, or at the third edge where the commit
        // frame is in the way (a hand-over still in progress then was in
        // progress at the reset). The clear of STATUS behind it comes after
        // the last edge at which an event from before the reset can reach
        // STATUS, and some five ring cycles before one from a set taken again.
        ring.clear_received();
        ring.send({1'b1, 8'h00});
        ring.send({1'b1, 1'b1, REG_COMMIT});
        ring.send({1'b1, 8'h01});
        read_at = j + 1 < 3 ? 3 : j + 1;
        if (kind == KIND_MAIN) begin
            repeat (read_at - 3)
                ring.send({1'b0, 8'h00});
            ring.send({1'b1, 8'h00});
            ring.send({1'b1, 1'b0, REG_COMMIT});
            ring.send({1'b1, 8'($urandom)});
            ring.send({1'b1, 8'h00});
            ring.send({1'b1, 1'b1, REG_STATUS});
            ring.send({1'b1, 8'h7F});
        end

        ring_edge = commit_edge + real'(j) * ring_period_seen;
        swept_edge = i == 0 ? ring_edge : clk_rise_after(ring_edge) + real'(i - 1) * period_ns;
        next_edge = i == 0 ? clk_rise_after(swept_edge) : swept_edge + period_ns;
        if (next_edge > ring_edge + ring_period_seen)
            next_edge = ring_edge + ring_period_seen;
        fall = swept_edge + (next_edge - swept_edge) * (0.1 + 0.0004 * real'($urandom_range(1000)));
        #(fall - $realtime);
        fall = $realtime;
        what = $sformatf("%s reset at %0.3f ns, place %0d.%0d", kind_name(kind), fall, j, i);

        // RESET
        if (kind != KIND_RING) begin
            rst_n = 1'b0;
            flush_streams();
        end
        if (kind != KIND_MAIN) begin
            ring_rst_n = 1'b0;
            reset_shadow();
        end
        // The releases stay inside this fork and join, because with a
        // join_none and a wait on the pin Verilator stopped passing the
        // edges of ring_rst_n to the design.
        fork
            if (kind != KIND_RING)
                word_at_main_release(fall + main_reset_ns, what);
            if (kind != KIND_MAIN) begin
                #(4.0 * ring_period_seen);
                ring_rst_n = 1'b1;
                frame_at_ring_release(what);
            end
        join

        // OUTCOME OF THE CUT HAND-OVER
        if (kind == KIND_MAIN) begin
            waited = 0;
            while (ring.received.size() < 9 && waited < 40) begin
                @(posedge ring_clk);
                waited++;
            end
            if (ring.received.size() < 9) begin
                fail($sformatf("%s: %0d of 9 bytes came back around the reset", what, ring.received.size()));
                busy = 1'b1;
            end else begin
                busy = ring.received[5][0];
                if (ring.received[3] != 8'h80 || ring.received[6] != 8'h80)
                    fail($sformatf("%s: a ring access during or right after the reset was not served", what));
            end
            // The status word that the reset cut reaches the ring side whole
            // or not at all, and the count is reported again after the reset.
            // The sweep sends no reference symbol, so the fresh count is 0.
            ring.read(REG_SYMBOLS, value);
            symbols_reads++;
            if (value != sweep_symbols && value != 8'h00)
                fail($sformatf("%s: SYMBOLS reads %02h after the reset, neither the old count %02h nor the fresh 00", what,
                               value, sweep_symbols));
            if (value == sweep_symbols && value != 8'h00)
                symbols_old_reads++;
            ring.check_read(REG_THRESH, shadow[REG_THRESH], 8'hFF, {what, ", THRESH kept"});
            poll_commit_clear(what, clear_cycle);
            // the transfer register is taken again, so the shadow may change
            random_set_changes();
            burst_send();
            // The ring side sees a main reset two edges late, so one after the
            // sixth ring edge of a hand-over that no reset has met comes after
            // its end on the eighth, and the set is cleared with the reset.
            // Within one clk period before the sixth edge either can happen.
            late_edge = commit_edge + real'(HANDOVER_RING_EDGES - 2) * ring_period_seen;
            must_retake = busy && fall <= late_edge - period_ns;
            must_lose = busy && fall > late_edge;
            expected_bits = busy ? cut_outcome : 8'h00;
            if (busy && !must_lose)
                poll_status(expected_bits, clear_cycle + 34, value, seen_cycle);
            else begin
                while (ring.ring_cycle < clear_cycle + 34)
                    @(posedge ring_clk);
                ring.read(REG_STATUS, value);
                seen_cycle = ring.ring_cycle;
            end
            retaken = busy && value == expected_bits && seen_cycle <= clear_cycle + 34;
            if (must_retake && !retaken)
                fail($sformatf("%s: COMMIT read 1 as the reset fell, but STATUS reads %02h %0d ring cycles after the hand-over, expected %02h from the set taken again",
                               what, value, seen_cycle - clear_cycle, expected_bits));
            if (must_lose && value != 8'h00)
                fail($sformatf("%s: the reset fell after ring edge %0d of the hand-over, but STATUS reads %02h after it, expected the set cleared with the reset",
                               what, HANDOVER_RING_EDGES - 2, value));
            if (busy && !must_retake && !must_lose && !retaken && value != 8'h00)
                fail($sformatf("%s: STATUS reads %02h after the reset, expected %02h or nothing", what, value,
                               expected_bits));
            if (!busy && value != 8'h00)
                fail($sformatf("%s: COMMIT read 0 as the reset fell, but STATUS reads %02h after it", what, value));
            ring.read(REG_SYMBOLS, value);
            symbols_reads++;
            if (value != 8'h00)
                fail($sformatf("%s: SYMBOLS reads %02h %0d ring cycles after COMMIT cleared, expected the fresh 00", what,
                               value, ring.ring_cycle - clear_cycle));
            sweep_symbols = 8'h00;
            outcome = !busy ? "hand-over over, nothing taken again"
                      : retaken ? (must_retake ? "hand-over in progress, set taken again"
                                               : "hand-over in progress near its end, set taken again (either allowed)")
                      : must_lose ? "last two ring cycles of the hand-over, set cleared with the reset"
                                  : "hand-over in progress near its end, set cleared with the reset (either allowed)";
        end else begin
            ring.check_read(REG_THRESH, shadow[REG_THRESH], 8'hFF, {what, ", THRESH written right after it"});
            ring.check_read(REG_ACC_LEN, 8'h01, 8'hFF, {what, ", ACC_LEN"});
            poll_commit_clear(what, clear_cycle);
            random_set_changes();
            burst_send();
            while (ring.ring_cycle < clear_cycle + 34)
                @(posedge ring_clk);
            ring.read(REG_STATUS, value);
            if ((value & ~cut_outcome) != 8'h00)
                fail($sformatf("%s: STATUS reads %02h after the reset, the cut set can give only %02h", what, value,
                               cut_outcome));
            outcome = (value & cut_outcome) != 8'h00 ? "event in STATUS after the reset"
                                                     : "no event in STATUS after the reset";
        end
        $display("sweep %s at %0.3f ns, place %0d.%0d, commit phase %0.3f ns: %s", kind_name(kind), fall, j, i,
                 phase, outcome);

        // A FRESH COMMIT
        expected_bits = set_outcome();
        burst_add(REG_STATUS, 8'h7F);
        burst_add(REG_COMMIT, 8'h01);
        burst_send();
        event_cycle = ring.ring_cycle;
        poll_commit_clear({what, ", fresh commit"}, clear_cycle);
        // 32 ring cycles for the hand-over of the event and four for the main
        // domain to take, check and apply the set
        poll_status(expected_bits, event_cycle + 36, value, seen_cycle);
        if (value != expected_bits || seen_cycle > event_cycle + 36)
            fail($sformatf("%s: STATUS reads %02h %0d ring cycles after a fresh commit, expected %02h within 36", what,
                           value, seen_cycle - event_cycle, expected_bits));
        if (seen_cycle - event_cycle > commit_latency_most)
            commit_latency_most = seen_cycle - event_cycle;

        // A FRESH EVENT
        ring.write(REG_STATUS, 8'h7F);
        base = accepted_count(0) + longint'(pending_words(0)) + 2;
        for (int k = 0; k < 4; k++)
            push_word(k, {8'd0, 16'd0, sweep_tag, 32'($urandom)});
        sweep_tag = other_plain_tag(sweep_tag);
        for (int k = 0; k < 4; k++)
            push_word(k, {8'd0, 16'd0, sweep_tag, 32'($urandom)});
        waited = 0;
        while (accepted_count(0) < base && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        event_cycle = ring.ring_cycle;
        poll_status(ST_SHORT, event_cycle + 33, value, seen_cycle);
        if (value != ST_SHORT || seen_cycle > event_cycle + 33)
            fail($sformatf("%s: STATUS reads %02h %0d ring cycles after a short symbol, expected %02h within 33", what,
                           value, seen_cycle - event_cycle, ST_SHORT));
        if (seen_cycle - event_cycle > short_latency_most)
            short_latency_most = seen_cycle - event_cycle;
    endtask

    // THE SWEEP
    // The places of ring cycle j commit at a phase (from the commit edge to
    // the next clk edge) in stratum j of the clk period, so the phase grows
    // with j. A step whose place moves by one ring cycle with the phase is
    // then met on one side of that move or the other.
    task automatic sweep_resets(input int kind);
        realtime    commit_edge;
        realtime    phase;
        realtime    phase_low;
        realtime    phase_high;
        realtime    ring_edge;
        logic [7:0] cut_outcome;
        int         stratum;
        int         edges_most;
        int         pick;
        int         i;
        int         count;
        int         places;
        int         moved;
        int         searched;
        int         traffic;
        int         with_traffic;
        int         refused;

        abort_traffic();
        ring.wait_cycles(40);
        ring.read(REG_SYMBOLS, sweep_symbols);
        edges_most = $rtoi(ring_period_seen / period_ns) + 1;
        if (edges_most > 15) begin
            fail($sformatf("sweep: %0d clk edges in a ring cycle, 15 at most", edges_most));
            return;
        end
        places = 0;
        for (int j = 0; j < SWEEP_RING_CYCLES; j++) begin
            for (int e = 0; e < 16; e++)
                sweep_done[j][e] = e > edges_most;
            sweep_left[j] = edges_most + 1;
            places += edges_most + 1;
        end
        sweep_tag = other_plain_tag(sweep_tag);
        moved = 0;
        searched = 0;
        with_traffic = 0;
        refused = 0;
        phase_low = period_ns;
        phase_high = 0.0;

        while (places > 0) begin
            // RANDOM START STATE
            random_set_changes();
            burst_add(REG_STATUS, 8'h7F);
            burst_send();
            cut_outcome = set_outcome();
            if (cut_outcome != ST_APPLIED)
                refused++;
            if ($urandom_range(1) == 1) begin
                traffic = $urandom_range(32, 160);
                for (int k = 0; k < 4; k++)
                    for (int w = 0; w < traffic; w++)
                        push_word(k, {8'd0, 16'($urandom_range(2)), sweep_tag, 32'($urandom)});
                with_traffic++;
            end
            clk_cycles($urandom_range(15));

            // COMMIT EDGE
            do begin
                @(posedge ring_clk);
                #(0.5);
                commit_edge = ring_rise + 4.0 * ring_period_seen;
                phase = clk_rise_after(commit_edge) - commit_edge;
                stratum = $rtoi(phase / period_ns * real'(SWEEP_RING_CYCLES));
                if (stratum >= SWEEP_RING_CYCLES)
                    stratum = SWEEP_RING_CYCLES - 1;
                searched++;
            end while ((sweep_left[stratum] == 0 || !edges_apart(commit_edge)) && searched < 200000);
            if (sweep_left[stratum] == 0) begin
                fail("sweep: no commit edge in a stratum with places left");
                return;
            end

            // a place past the last clk edge of its ring cycle takes that
            // edge, so the last one is met at every phase
            pick = $urandom_range(sweep_left[stratum] - 1);
            count = 0;
            for (int e = 0; e < 16; e++)
                if (!sweep_done[stratum][e]) begin
                    if (count == pick)
                        i = e;
                    count++;
                end
            sweep_done[stratum][i] = 1'b1;
            sweep_left[stratum]--;
            places--;
            ring_edge = commit_edge + real'(stratum) * ring_period_seen;
            if (i > 0 && clk_rise_after(ring_edge) + real'(i - 1) * period_ns >= ring_edge + ring_period_seen)
                moved++;
            while (i > 0 && clk_rise_after(ring_edge) + real'(i - 1) * period_ns >= ring_edge + ring_period_seen)
                i--;

            if (phase < phase_low)
                phase_low = phase;
            if (phase > phase_high)
                phase_high = phase;
            sweep_place(kind, stratum, i, commit_edge, phase, cut_outcome);
        end
        $display("sweep %s: %0d resets, %0d of them moved to the last clk edge of their ring cycle, %0d sets refused, traffic in %0d",
                 kind_name(kind), SWEEP_RING_CYCLES * (edges_most + 1), moved, refused, with_traffic);
        $display("sweep %s: commit phases %0.3f to %0.3f ns, %0d ring edges searched for them", kind_name(kind),
                 phase_low, phase_high, searched);
        $display("sweep %s: events in STATUS at most %0d ring cycles after a fresh commit and %0d after a short symbol",
                 kind_name(kind), commit_latency_most, short_latency_most);
        if (kind == KIND_MAIN)
            $display("sweep main: SYMBOLS read %0d times after the resets, the old count unlike the fresh 00 in %0d",
                     symbols_reads, symbols_old_reads);
    endtask

    // ---------------------------------------------------------------------
    // RUNS
    // ---------------------------------------------------------------------

    task automatic run_plain(input string name);
        start_case(name);
        play_case(name);
        check_figures(name);
    endtask

    // The result port is ready in a quarter of the cycles in shift_same, so
    // records wait while later cells run.
    task automatic run_shift(input string name, input logic [8:0] cell_id, input bit flag);
        int base;

        start_case(name);
        shift_case_holds(cell_id, flag);
        base = sink.words.size();
        if (name == "shift_same")
            sink.ready_percent = 25;
        play_case(name);
        sink.ready_percent = 100;
        check_shared_pilots(base, cell_id, flag);
        check_figures(name);
    endtask

    // Both resets between cases, with the register model back at its reset
    // values, so each case runs as from power-up.
    task automatic restart();
        both_resets();
        for (int a = 0; a < 128; a++)
            shadow[a] = 8'h00;
        shadow[REG_THRESH] = 8'h40;
        shadow[REG_ACC_LEN] = 8'h01;
        wait_ready();
    endtask

    // The sign-off takes twelve runs at most, so the cases that need no
    // run of their own share one.
    task automatic run_cases();
        run_plain("fullscale");
        restart();
        run_shift("shift_same", 9'd17, 1'b1);
        restart();
        run_shift("shift_apart", 9'd16, 1'b0);
        restart();
        run_shift("shift_absent", 9'd5, 1'b0);
    endtask

    // The weak cell is checked as soon as its symbol has left the port, ahead
    // of the word compare, which waits for the whole case. The bound is a
    // target that the contract misses, so only the own check weak_bound asks
    // for it (+weak_bound); the sign-off runs compare the words alone.
    task automatic run_sinr();
        int base;
        int symbol_words;
        bit in_case;
        bit bound;

        start_case("sinr");
        base = sink.words.size();
        bound = $test$plusargs("weak_bound");
        weak_cell_checked = !bound;
        in_case = 1'b0;
        if (bound)
            weak_cell_in_case(in_case);
        if (in_case) begin
            symbol_words = symbol_end[WEAK_RECORD / case_cells];
            fork
                begin
                    while (sink.words.size() < base + symbol_words && !weak_cell_checked)
                        @(posedge clk);
                    if (!weak_cell_checked)
                        check_weak_cell(base);
                end
            join_none
        end
        play_case("sinr");
        if (!weak_cell_checked)
            check_weak_cell(base);
        check_figures("sinr");
    endtask

    // Cycles per cell in steady state: between the last accepted words of
    // two consecutive symbols whose capture was complete earlier the previous
    // symbol's second-to-last record left the block. +case measures another
    // case instead.
    task automatic run_workload();
        string  name;
        longint span;
        int     pairs;
        int     records;
        int     symbol_cells;
        longint previous_end;
        longint this_end;
        longint limit_cycle;
        longint figure;

        name = plus_case("workload");
        start_case(name);
        fork
            begin
                #1;
                track_captures();
            end
        join_none
        play_case(name);
        check_figures(name);

        profile_tally(word_base, 0, name);

        span = 0;
        pairs = 0;
        symbol_cells = NUM_CELLS;
        for (int j = 1; j < case_symbols; j++) begin
            previous_end = sink.word_cycles[word_base + symbol_end[j - 1] - 1];
            this_end = sink.word_cycles[word_base + symbol_end[j] - 1];
            limit_cycle = sink.word_cycles[word_base + record_start[j * case_cells - (case_cells >= 2 ? 2 : 1)]];
            $display("symbol %0d: capture complete at cycle %0d, last result word at %0d, %0d cycles after symbol %0d",
                     j, capture_cycle[j], this_end, this_end - previous_end, j - 1);
            if (capture_cycle[j] < limit_cycle) begin
                span += this_end - previous_end;
                pairs++;
                records = records_between(word_base + symbol_end[j - 1], word_base + symbol_end[j]);
                if (records < symbol_cells)
                    symbol_cells = records;
            end
        end
        if (pairs == 0)
            fail("cell_cycles: no symbol had its capture ready in advance, the figure can't be measured");
        else begin
            figure = (span + longint'(pairs * case_cells) - 1) / longint'(pairs * case_cells);
            $display("FIGURE cell_cycles %0d", figure);
            if (SYMBOL_CELLS_FIGURE)
                $display("FIGURE symbol_cells %0d", symbol_cells);
        end
    endtask

    // A full list with strongest-first cancellation over all its cells. The
    // config case goes first, so that an odd number of cells has been
    // processed and each place of the list uses the other profile bank than
    // in the workload run.
    task automatic run_cells();
        int base;
        int earlier_cells;
        int earlier_symbols;

        start_case("config");
        play_case("config");
        earlier_cells = case_symbols * case_cells;
        earlier_symbols = case_symbols;
        load_case("cells");
        fresh_config();
        clear_status();
        clk_cycles(case_idle);
        base = sink.words.size();
        play_case("cells");
        check_strongest_first(base);
        check_shared_pilots(base, NO_CELL, 1'b0);
        profile_tally(base, earlier_cells, "cells");
        check_figures_after_fresh("cells");
        ring.check_read(REG_SYMBOLS, 8'(earlier_symbols + case_symbols), 8'hFF, "SYMBOLS after the config and cells cases");
    endtask

    task automatic run_config();
        logic [7:0] outcome;
        logic [6:0] address;
        logic [7:0] value;
        logic [7:0] expected_bits;
        bit         applied;

        load_case("config");

        // each committed set on its own, with its outcome in STATUS
        for (int i = 0; i < config_lines; i++) begin
            address = config_words[i][14:8];
            value = config_words[i][7:0];
            if (address == REG_COMMIT && value[0]) begin
                expected_bits = set_outcome();
                clear_status();
                commit($sformatf("config line %0d", i));
                check_status(expected_bits, ST_DUPLICATE | ST_RANGE | ST_APPLIED | ST_COMMIT_LOST,
                             $sformatf("set committed at config line %0d", i));
            end else
                reg_write(address, value);
        end
        clear_status();
        clk_cycles(case_idle);
        play_case("config");
        check_status({expect_long, expect_short, 2'b00}, ST_SHORT | ST_LONG | ST_TAG_MISMATCH | ST_DUPLICATE
                     | ST_RANGE, "config");
        ring.check_read(REG_SYMBOLS, 8'(case_symbols), 8'hFF, "config");

        // refusal rules at their edges
        for (int s = 0; s < NUM_CELLS; s++)
            reg_write(REG_CELL + 2 * s + 1, 8'h00);
        reg_write(REG_CELL + 0, 8'hF7);
        reg_write(REG_CELL + 1, 8'h81);
        reg_write(REG_CELL + 2, 8'hF7);
        reg_write(REG_CELL + 3, 8'h01);
        reg_write(REG_CELL + 2 * NUM_CELLS - 2, 8'hF8);
        reg_write(REG_CELL + 2 * NUM_CELLS - 1, 8'h01);
        clear_status();
        commit("ID 503 with its duplicate in an invalid slot");
        check_status(ST_APPLIED, 8'hFF, "ID 503 with its duplicate in an invalid slot");
        reg_write(REG_CELL + 2 * NUM_CELLS - 1, 8'h81);
        clear_status();
        commit("ID 504");
        check_status(ST_RANGE, 8'hFF, "ID 504");
        reg_write(REG_CELL + 2 * NUM_CELLS - 2, 8'hF7);
        reg_write(REG_CELL + 2 * NUM_CELLS - 1, 8'h01);
        reg_write(REG_CELL + 3, 8'h81);
        clear_status();
        commit("ID 503 twice");
        check_status(ST_DUPLICATE, 8'hFF, "ID 503 twice");
    endtask

    // Register map, frame handling and the empty list. Past the slot map
    // come the address after the last slot and the one that a slot number
    // one bit too narrow would fold onto slot 0.
    localparam int SLOT_SPAN = 1 << $clog2(NUM_CELLS);

    task automatic run_ring();
        logic [6:0] unmapped[6] = '{7'h08, 7'h0F, 7'(REG_CELL + 2 * NUM_CELLS), 7'(REG_CELL + 2 * SLOT_SPAN), 7'h41,
                                   7'h7F};
        logic [7:0] saved[0:127];
        logic [7:0] two_frames[7] = '{8'h00, 8'h82, 8'h21, 8'h00, 8'h83, 8'h05, 8'h00};
        logic [7:0] two_commits[6] = '{8'h00, 8'h84, 8'h01, 8'h00, 8'h84, 8'h01};
        logic [7:0] commit_read[6] = '{8'h00, 8'h84, 8'h01, 8'h00, 8'h04, 8'h00};
        logic [7:0] reply[3];
        bit         ok;
        logic [7:0] value;
        logic [7:0] tag;
        int         base;

        // reset values
        ring.check_read(REG_ID, 8'h4D, 8'hFF, "reset value");
        ring.check_read(REG_CTRL, 8'h00, 8'hFF, "reset value");
        ring.check_read(REG_THRESH, 8'h40, 8'hFF, "reset value");
        ring.check_read(REG_ACC_LEN, 8'h01, 8'hFF, "reset value");
        ring.check_read(REG_COMMIT, 8'h00, 8'hFF, "reset value");
        ring.check_read(REG_STATUS, 8'h00, 8'hFF, "reset value");
        ring.check_read(REG_SYMBOLS, 8'h00, 8'hFF, "reset value");
        ring.check_read(REG_CELLS, 8'(NUM_CELLS), 8'hFF, "reset value");
        for (int a = REG_CELL; a < REG_CELL + 2 * NUM_CELLS; a++)
            ring.check_read(7'(a), 8'h00, 8'hFF, "reset value");
        foreach (unmapped[i])
            ring.check_read(unmapped[i], 8'h00, 8'hFF, "unmapped address");

        // writes and read-back
        reg_write(REG_CTRL, 8'h03);
        reg_write(REG_THRESH, 8'hA5);
        reg_write(REG_ACC_LEN, 8'h09);
        reg_write(REG_CELL + 10, 8'h5A);
        reg_write(REG_CELL + 11, 8'hFF);
        reg_write(REG_CELL + 2 * NUM_CELLS - 1, 8'h7E);
        ring.check_read(REG_CTRL, 8'h03, 8'h03, "CTRL read-back");
        ring.check_read(REG_THRESH, 8'hA5, 8'hFF, "THRESH read-back");
        ring.check_read(REG_ACC_LEN, 8'h09, 8'hFF, "ACC_LEN read-back");
        ring.check_read(REG_CELL + 10, 8'h5A, 8'hFF, "CELL_LO read-back");
        ring.check_read(REG_CELL + 11, 8'h81, 8'hFF, "CELL_HI read-back, unused bits read 0");
        ring.check_read(REG_CELL + 2 * NUM_CELLS - 1, 8'h00, 8'hFF, "CELL_HI read-back, unused bits read 0");

        // every slot written and read back, with writes past the map in
        // between, then the slots as they were
        for (int a = 0; a < 128; a++)
            saved[a] = shadow[a];
        for (int s = 0; s < NUM_CELLS; s++) begin
            reg_write(REG_CELL + 7'(2 * s), 8'(8'h25 * s + 8'h0B));
            reg_write(REG_CELL + 7'(2 * s + 1), 8'(8'h5B * (s + 1)));
        end
        for (int i = 2; i < 4; i++) begin
            ring.write(unmapped[i], 8'hFF);
            ring.write(unmapped[i] + 7'd1, 8'hFF);
        end
        for (int s = 0; s < NUM_CELLS; s++) begin
            ring.check_read(REG_CELL + 7'(2 * s), 8'(8'h25 * s + 8'h0B), 8'hFF,
                            $sformatf("CELL_LO of slot %0d in a full map", s));
            ring.check_read(REG_CELL + 7'(2 * s + 1), 8'(8'h5B * (s + 1)) & 8'h81, 8'hFF,
                            $sformatf("CELL_HI of slot %0d in a full map, unused bits read 0", s));
        end
        for (int s = 0; s < 2 * NUM_CELLS; s++)
            reg_write(REG_CELL + 7'(s), saved[REG_CELL + s]);
        ring.write(7'h09, 8'hFF);
        ring.write(7'h7F, 8'h12);
        ring.write(REG_ID, 8'h00);
        ring.write(REG_CELLS, 8'h00);
        ring.write(REG_SYMBOLS, 8'h33);
        ring.check_read(7'h09, 8'h00, 8'hFF, "write to an unmapped address");
        ring.check_read(7'h7F, 8'h00, 8'hFF, "write to an unmapped address");
        ring.check_read(REG_ID, 8'h4D, 8'hFF, "write to ID");
        ring.check_read(REG_CELLS, 8'(NUM_CELLS), 8'hFF, "write to CELLS");
        ring.check_read(REG_SYMBOLS, 8'h00, 8'hFF, "write to SYMBOLS");

        // frames for other nodes, frames already served, frames cut short
        ring.transfer(8'h02, {1'b1, REG_THRESH}, 8'h11, reply, ok);
        if (!ok || reply[0] != 8'h01 || reply[2] != 8'h11)
            fail("frame with hop count 2 was not forwarded with hop count 1");
        ring.transfer(8'h80, {1'b1, REG_THRESH}, 8'h12, reply, ok);
        if (!ok || reply[0] != 8'h80 || reply[2] != 8'h12)
            fail("frame with done set was not forwarded unchanged");
        ring.transfer(8'h83, {1'b1, REG_THRESH}, 8'h13, reply, ok);
        if (!ok || reply[0] != 8'h83)
            fail("frame with done set and hop count 3 was not forwarded unchanged");
        ring.send({1'b1, 8'h00});
        ring.send({1'b1, 1'b1, REG_THRESH});
        ring.send({1'b0, 8'h14});
        ring.send({1'b1, 8'h00});
        ring.send({1'b0, 8'h00});
        ring.wait_cycles(8);
        ring.check_read(REG_THRESH, 8'hA5, 8'hFF, "THRESH after frames not addressed to this node");

        // back-to-back frames, and a seventh byte that is cut short
        ring.clear_received();
        foreach (two_frames[i])
            ring.send({1'b1, two_frames[i]});
        ring.wait_cycles(10);
        if (ring.received.size() != 7 || ring.received[3] != 8'h80 || ring.received[6] != 8'h80)
            fail($sformatf("seven consecutive bytes came back as %0d bytes", ring.received.size()));
        shadow[REG_THRESH] = 8'h21;
        shadow[REG_ACC_LEN] = 8'h05;
        ring.check_read(REG_THRESH, 8'h21, 8'hFF, "first of two back-to-back frames");
        ring.check_read(REG_ACC_LEN, 8'h05, 8'hFF, "second of two back-to-back frames");

        // a read of COMMIT right after a commit, and a commit right after a commit
        ring.clear_received();
        foreach (commit_read[i])
            ring.send({1'b1, commit_read[i]});
        ring.wait_cycles(10);
        if (ring.received.size() != 6)
            fail("a commit and a read back-to-back did not both come back");
        else if (!ring.received[5][0])
            fail("COMMIT read right after a commit does not show the hand-over in progress");
        wait_handover("commit");
        clear_status();
        ring.clear_received();
        foreach (two_commits[i])
            ring.send({1'b1, two_commits[i]});
        ring.wait_cycles(10);
        if (ring.received.size() != 6)
            fail("two back-to-back commits did not both come back");
        wait_handover("commit");
        check_status(ST_APPLIED | ST_COMMIT_LOST, 8'hFF, "commit written during a hand-over");
        ring.write(REG_STATUS, ST_COMMIT_LOST);
        ring.check_read(REG_STATUS, ST_APPLIED, 8'hFF, "STATUS after writing 1 to COMMIT_LOST");
        ring.write(REG_STATUS, 8'h00);
        ring.check_read(REG_STATUS, ST_APPLIED, 8'hFF, "STATUS after writing 0");
        ring.write(REG_STATUS, ST_APPLIED);
        ring.check_read(REG_STATUS, 8'h00, 8'hFF, "STATUS after writing 1 to APPLIED");

        // empty list, then a valid slot with ENABLE at 0: nothing is captured
        reg_write(REG_CTRL, 8'h01);
        reg_write(REG_CELL + 11, 8'h00);
        commit("empty list");
        base = sink.words.size();
        tag = 8'h00;
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 4; k++)
                for (int w = 0; w < WORDS_PER_SYMBOL + 10; w++)
                    push_word(k, {8'd0, 16'd0, w < WORDS_PER_SYMBOL ? tag : 8'h01, 32'($urandom)});
            wait_streams_sent(4000);
            expect_silence(base, 4000, pass == 0 ? "empty list" : "ENABLE at 0");
            reg_write(REG_CTRL, 8'h00);
            reg_write(REG_CELL + 11, 8'h81);
            commit("ENABLE at 0");
        end

        // one valid slot and ENABLE: the record's fields follow the set
        reg_write(REG_CTRL, 8'h01);
        reg_write(REG_ACC_LEN, 8'h00);
        commit("slot 5, ID 346");
        tag = 8'h1C;
        for (int k = 0; k < 4; k++)
            for (int w = 0; w < WORDS_PER_SYMBOL + 10; w++)
                push_word(k, {8'd0, 16'(w == 0 ? 20 : 0), w < WORDS_PER_SYMBOL ? tag : 8'h1D, 32'($urandom)});
        wait_streams_sent(4000);
        clk_cycles(4000);
        if (sink.words.size() != base + 3)
            fail($sformatf("one valid slot: %0d result words, expected one record of 3", sink.words.size() - base));
        else begin
            value = 8'h00;
            if (sink.words[base][63:60] != 4'hA || sink.words[base][59:55] != 5'd5 || sink.words[base][54:50] != 5'd0
                || sink.words[base][49:41] != 9'd346 || sink.words[base][40:33] != tag
                || sink.words[base][32:25] > 8'd128 || sink.words[base][24:21] != 4'd1
                || sink.words[base][20:1] != 20'd0 || sink.words[base][0] != 1'b0)
                fail($sformatf("one valid slot: header %016h does not match slot 5, place 0, ID 346, tag %02h, one symbol",
                               sink.words[base], tag));
        end
        ring.wait_cycles(36);
        ring.check_read(REG_SYMBOLS, 8'h01, 8'hFF, "one processed symbol");
    endtask

    // Result port held not-ready: the credit stalls the cells and no word is lost.
    task automatic run_stall();
        int     headers;
        longint release_cycle;

        start_case(plus_case("config"));
        if (case_cells < 3)
            fail("stall: the case needs three cells or more per symbol");

        // held from the start: two records at most can wait at the port
        sink.hold = 1'b1;
        fork
            begin
                #1;
                clk_cycles(case_cells * 2800 + 3000);
                release_cycle = cycle;
                sink.hold = 1'b0;
                clk_cycles(1000);
                headers = 0;
                foreach (record_start[r])
                    if (word_base + record_start[r] < sink.words.size()
                        && sink.word_cycles[word_base + record_start[r]] < release_cycle + 1000)
                        headers++;
                if (headers > 2)
                    fail($sformatf("result credit: %0d records left within 1000 cycles of a long stall, at most 2 may wait",
                                   headers));
                sink.ready_percent = 40;
                repeat (4) begin
                    clk_cycles($urandom_range(500, 4000));
                    sink.hold = 1'b1;
                    clk_cycles($urandom_range(2000, 9000));
                    sink.hold = 1'b0;
                end
            end
        join_none
        use_barriers = 1'b1;
        play_case("stall, long holds");
        sink.hold = 1'b0;

        // every other cycle
        fresh_config();
        sink.ready_percent = 50;
        play_case("stall, random ready");
        sink.ready_percent = 100;
        check_figures_after_fresh("stall");
    endtask

    task automatic check_figures_after_fresh(input string what);
        check_status({expect_long, expect_short, 2'b00}, ST_SHORT | ST_LONG | ST_TAG_MISMATCH | ST_COMMIT_LOST, what);
    endtask

    function automatic string plus_case(input string name);
        string value;

        if ($value$plusargs("case=%s", value))
            return value;
        return name;
    endfunction

    // Stream errors around the symbol boundaries, and ring traffic in mid-symbol.
    task automatic run_streams();
        logic [7:0] earlier;
        logic [7:0] own;
        logic [7:0] saved[0:127];
        int         base;
        int         last;

        start_case(plus_case("sinr"));
        use_barriers = 1'b1;
        clear_status();

        // skew, a long symbol, a short one, and symbols that are never captured
        skew[0][0] = 0;
        skew[1][0] = 3;
        skew[2][0] = 250;
        skew[3][0] = 900;
        extra_words[1][0] = 5;
        if (case_symbols >= 2) begin
            reference_tags(1, earlier, own);
            skew[0][1] = 700;
            skew[2][1] = 40;
            skew[3][1] = 1;
            foreign_tag[2][1] = pick_tag(earlier, own, 1'b1);
            foreign_length[2][1] = 700;
            foreign_tag[0][1] = {5'd25, 3'd0} == earlier || {5'd25, 3'd0} == own ? {5'd26, 3'd4} : {5'd25, 3'd0};
            foreign_length[0][1] = WORDS_PER_SYMBOL;
            foreign_tag[3][1] = pick_tag(earlier, own, 1'b0);
            foreign_length[3][1] = WORDS_PER_SYMBOL;
        end
        play_case("streams, skew and length errors");
        check_status({expect_long, expect_short, 2'b00}, ST_SHORT | ST_LONG | ST_TAG_MISMATCH | ST_APPLIED,
                     "streams, skew and length errors");
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < MAX_SYMBOLS; r++) begin
                skew[k][r] = 0;
                foreign_length[k][r] = 0;
                extra_words[k][r] = 0;
            end

        // a tag mismatch, an early tag change, ring writes and a commit in mid-symbol
        fresh_config();
        clear_status();
        reference_tags(0, earlier, own);
        foreign_tag[0][0] = pick_tag(earlier, own, 1'b1);
        foreign_tag[1][0] = foreign_tag[0][0];
        foreign_tag[2][0] = foreign_tag[0][0];
        foreign_tag[3][0] = pick_tag(earlier, own, 1'b1);
        while (foreign_tag[3][0] == foreign_tag[0][0])
            foreign_tag[3][0] = pick_tag(earlier, own, 1'b1);
        for (int k = 0; k < 4; k++) begin
            foreign_length[k][0] = WORDS_PER_SYMBOL;
            foreign_gap[k][0] = 200;
        end
        if (case_symbols >= 2) begin
            reference_tags(1, earlier, own);
            for (int k = 0; k < 4; k++) begin
                foreign_tag[k][1] = pick_tag(earlier, own, 1'b1);
                foreign_length[k][1] = 1;
            end
        end
        base = sink.words.size();
        fork
            begin
                #1;
                while (sink.words.size() <= base)
                    @(posedge clk);
                for (int a = 0; a < 128; a++)
                    saved[a] = shadow[a];
                reg_write(REG_THRESH, 8'h03);
                reg_write(REG_CTRL, 8'h00);
                reg_write(REG_CELL + 1, 8'h00);
                reg_write(REG_CELL, 8'hFF);
                reg_write(REG_ACC_LEN, 8'h07);
                for (int a = 0; a < 128; a++)
                    if (shadow[a] != saved[a])
                        reg_write(7'(a), saved[a]);
                ring.wait_cycles(20);
                reg_write(REG_COMMIT, 8'h01);
            end
        join_none
        play_case("streams, tag mismatch and mid-symbol commit");
        check_status({expect_long, expect_short, 2'b00} | ST_APPLIED | ST_TAG_MISMATCH,
                     ST_SHORT | ST_LONG | ST_TAG_MISMATCH | ST_APPLIED | ST_COMMIT_LOST,
                     "streams, tag mismatch and mid-symbol commit");

        // another set committed in the last symbol
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < MAX_SYMBOLS; r++)
                foreign_length[k][r] = 0;
        fresh_config();
        clear_status();
        last = case_symbols - 1;
        if (last < 1)
            fail("streams: the case needs two symbols or more for a commit in its last symbol");
        fork
            begin
                #1;
                // The boundary has passed once the symbol is captured on every
                // antenna and the previous one has left. The commit comes 100
                // cycles later, so the set must wait for the end of the symbol.
                for (int k = 0; k < 4; k++)
                    while (accepted_count(k) < reference_end[k][last])
                        @(posedge clk);
                while (sink.words.size() < word_base + symbol_end[last - 1])
                    @(posedge clk);
                clk_cycles(100);
                reg_write(REG_THRESH, shadow[REG_THRESH] ^ 8'hF0);
                reg_write(REG_ACC_LEN, shadow[REG_ACC_LEN] == 8'h08 ? 8'h01 : 8'h08);
                reg_write(REG_CTRL, shadow[REG_CTRL] ^ 8'h02);
                reg_write(REG_COMMIT, 8'h01);
            end
        join_none
        play_case("streams, another set committed in the last symbol");
        check_status(ST_APPLIED, ST_APPLIED | ST_COMMIT_LOST | ST_DUPLICATE | ST_RANGE,
                     "streams, another set committed in the last symbol");
    endtask

    // Main reset alone: in mid-traffic, in each phase of the configuration
    // hand-over, with a commit written while it is asserted, and with a
    // stream word waiting in the first cycle after it.
    task automatic run_main_reset();
        bit         applied;
        logic [7:0] value;
        logic [7:0] tag_a;
        logic [7:0] tag_b;
        int         base;
        int         delays[9] = '{0, 1, 2, 5, 9, 14, 20, 27, 35};
        int         short_delays[5] = '{0, 1, 2, 3, 6};
        int         delay;

        start_case(plus_case(RESET_CASE));
        use_barriers = 1'b1;

        // mid-traffic, with a ring read in flight
        base = sink.words.size();
        word_base = base;
        go_level = 0;
        queue_streams();
        wait_record(base, RESET_RECORDS);
        clk_cycles($urandom_range(1, 1000));
        fork
            main_reset();
            ring.check_read(REG_ID, 8'h4D, 8'hFF, "ring read during the main reset");
        join
        flush_streams();
        wait_ready();
        expect_silence(sink.words.size(), 200, "after the main reset");

        // the ring kept its shadow; a commit brings the set back and the
        // case runs as from power-up
        commit("commit after the main reset");
        clear_status();
        clk_cycles(case_idle);
        play_case("after the main reset");
        check_figures_after_fresh("after the main reset");
        ring.check_read(REG_SYMBOLS, 8'(case_symbols), 8'hFF, "SYMBOLS counted from the main reset");

        // commit written while the main domain is in reset
        abort_traffic();
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        reg_write(REG_COMMIT, 8'h01);
        ring.check_read(REG_COMMIT, 8'h01, 8'h01, "COMMIT while the main domain is in reset");
        ring.check_read(REG_ID, 8'h4D, 8'hFF, "ring read during the main reset");
        clk_cycles($rtoi($ceil(main_reset_ns / period_ns)));
        #(0.3 * period_ns);
        rst_n = 1'b1;
        wait_ready();
        wait_handover("commit during the main reset");
        probe(1'b1, applied, "commit during the main reset");

        // reset at each phase of the hand-over
        foreach (delays[i]) begin
            delay = handover_cycles(delays[i]);
            abort_traffic();
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delay);
            main_reset();
            wait_ready();
            wait_handover($sformatf("main reset %0d cycles after a commit", delay));
            // a request still high at the reset is taken afterwards, so
            // right after the commit the set must be applied
            probe(delay <= 2, applied, $sformatf("main reset %0d cycles after a commit", delay));
            $display("main reset %0d cycles after a commit: set %s", delay, applied ? "applied" : "lost with the reset");
        end

        // the first word after the reset starts a symbol: a cut symbol whose
        // tail follows the reset is short, a full one after it is not long
        for (int pass = 0; pass < 2; pass++) begin
            abort_traffic();
            clear_status();
            tag_a = pass == 0 ? 8'h41 : 8'h42;
            tag_b = 8'h43;
            for (int k = 0; k < 4; k++)
                for (int w = 0; w < 900; w++)
                    push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
            accepted_base[0] = source0.accepted;
            while (source0.accepted < accepted_base[0] + 300)
                @(posedge clk);
            main_reset();
            flush_streams();
            // the sources drop their queues at this edge, so push after it
            @(posedge clk);
            #1;
            for (int k = 0; k < 4; k++) begin
                for (int w = 0; w < (pass == 0 ? 600 : WORDS_PER_SYMBOL); w++)
                    push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
                for (int w = 0; w < 4; w++)
                    push_word(k, {8'd0, 16'd0, tag_b, 32'($urandom)});
            end
            wait_streams_sent(3000);
            clk_cycles(10);
            if (pass == 0) begin
                check_status(ST_SHORT, ST_SHORT | ST_LONG, "tail of a cut symbol after the main reset");
                clear_status();
                for (int k = 0; k < 4; k++) begin
                    for (int w = 0; w < 20; w++)
                        push_word(k, {8'd0, 16'd0, 8'h44, 32'($urandom)});
                    push_word(k, {8'd0, 16'd0, 8'h45, 32'($urandom)});
                end
                wait_streams_sent(200);
                check_status(ST_SHORT, ST_SHORT, "short symbol later after the main reset");
            end else
                check_status(8'h00, ST_SHORT | ST_LONG, "full symbol right after the main reset");
            for (int k = 0; k < 4; k++)
                accepted_base[k] = accepted_count(k);
        end

        // short symbol right before the reset
        foreach (short_delays[i]) begin
            abort_traffic();
            ring.wait_cycles(40);
            clear_status();
            tag_a = 8'h51 + 8'(2 * i);
            tag_b = tag_a + 8'h01;
            base = int'(source0.accepted);
            for (int k = 0; k < 4; k++) begin
                for (int w = 0; w < 20; w++)
                    push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
                push_word(k, {8'd0, 16'd0, tag_b, 32'($urandom)});
            end
            while (source0.accepted < base + 21)
                @(posedge clk);
            clk_cycles(short_delays[i]);
            main_reset();
            flush_streams();
            wait_ready();
            // the event may have been handed over before the reset, so
            // either STATUS is accepted once the hand-over time has passed
            ring.wait_cycles(36);
            ring.read(REG_STATUS, value);
            $display("short symbol %0d cycles before a main reset: SHORT %s", short_delays[i],
                     value[2] ? "reached STATUS before the reset" : "dropped with the reset");
            clear_status();
            check_status(8'h00, ST_SHORT, $sformatf("short symbol %0d cycles before a main reset", short_delays[i]));
        end

        // a main reset with profile banks in use after an odd number of
        // cells, then the case again as from power-up
        abort_traffic();
        start_case("workload");
        word_base = sink.words.size();
        base = word_base;
        sink.hold = 1'b1;
        go_level = 0;
        use_barriers = 1'b0;
        queue_streams();

        // two cells wait at the held port, and one more starts when the
        // first record leaves, so three cells have been processed
        for (int k = 0; k < 4; k++)
            while (accepted_count(k) < reference_end[k][0])
                @(posedge clk);
        clk_cycles(3 * 2800);
        if (sink.words.size() != base)
            fail("profile bank reset: result words left a held port");
        sink.hold = 1'b0;
        while (sink.words.size() < base + (expected[0][0] ? 67 : 3) && cycle < watchdog_cycles)
            @(posedge clk);
        sink.hold = 1'b1;
        clk_cycles(3000);
        main_reset();
        flush_streams();
        wait_ready();
        sink.hold = 1'b0;
        expect_silence(sink.words.size(), 200, "after a main reset with a profile bank in use");
        commit("commit after a main reset with a profile bank in use");
        clk_cycles(case_idle);
        play_case("after a main reset with a profile bank in use");
    endtask

    task automatic ring_reset_now(input int length = 4);
        ring_rst_n = 1'b0;
        #(real'(length) * 2.0 * ring_half_ns);
        ring_rst_n = 1'b1;
    endtask

    // Ring reset alone: in mid-traffic and across a symbol start, in each
    // phase of both hand-overs, and with a frame in the first cycle after it.
    task automatic run_ring_reset();
        bit         applied;
        logic [7:0] value;
        logic [7:0] tag_a;
        logic [7:0] tag_b;
        int         base;
        int         delays[9] = '{0, 1, 2, 4, 7, 11, 16, 22, 30};
        int         delay;

        start_case(plus_case(RESET_CASE));
        use_barriers = 1'b1;
        clear_status();

        // in mid-traffic with a frame in flight, then held across the start
        // of the next symbol: the main domain must not wait for the ring
        base = sink.words.size();
        fork
            begin
                #1;
                while (sink.words.size() == base)
                    @(posedge clk);
                ring.send({1'b1, 8'h00});
                ring.send({1'b1, 1'b1, REG_THRESH});
                ring.send({1'b1, 8'h55});
                ring.wait_cycles(1);
                ring_reset(4);
                ring.wait_cycles(3);
                ring.check_read(REG_THRESH, 8'h40, 8'hFF, "THRESH after a ring reset in mid-traffic");
                ring.check_read(REG_CTRL, 8'h00, 8'hFF, "CTRL after a ring reset in mid-traffic");
                ring.check_read(REG_STATUS, 8'h00, 8'hFF, "STATUS after a ring reset in mid-traffic");
                if (case_symbols >= 2) begin
                    while (sink.words.size() < base + symbol_end[0] - 2)
                        @(posedge clk);
                    ring_rst_n = 1'b0;
                    while (sink.words.size() < base + symbol_end[0] + 3)
                        @(posedge clk);
                    clk_cycles(100);
                    ring_rst_n = 1'b1;
                end
            end
        join_none
        play_case("ring reset in mid-traffic");
        ring.wait_cycles(36);
        ring.check_read(REG_SYMBOLS, 8'(case_symbols), 8'hFF, "SYMBOLS after ring resets");
        for (int a = 0; a < 128; a++)
            shadow[a] = 8'h00;
        shadow[REG_THRESH] = 8'h40;
        shadow[REG_ACC_LEN] = 8'h01;

        // first frame after the reset ends, and one that starts inside it
        for (int pass = 0; pass < 2; pass++) begin
            reg_write(REG_THRESH, 8'h99);
            ring_reset(4);
            if (pass == 0)
                ring.send({1'b0, 8'h00});
            ring.send({1'b1, 8'h00});
            ring.send({1'b1, 1'b1, REG_THRESH});
            ring.send({1'b1, 8'h66});
            ring.wait_cycles(8);
            shadow[REG_THRESH] = pass == 0 ? 8'h66 : 8'h40;
            ring.check_read(REG_THRESH, shadow[REG_THRESH], 8'hFF,
                            pass == 0 ? "write in the first cycle after the ring reset"
                                      : "write that started inside the ring reset");
        end

        // reset at each phase of the configuration hand-over; the transfer
        // register keeps the set, so either set yields the case's first record
        foreach (delays[i]) begin
            delay = handover_cycles(delays[i]);
            abort_traffic();
            send_config(value);
            reg_write(REG_ACC_LEN, shadow[REG_ACC_LEN] == 8'h01 ? 8'h02 : 8'h01);
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delay);
            #(0.3 * period_ns);
            ring_reset_now(4);
            for (int a = 0; a < 128; a++)
                shadow[a] = 8'h00;
            shadow[REG_THRESH] = 8'h40;
            shadow[REG_ACC_LEN] = 8'h01;
            ring.wait_cycles(4);
            wait_handover($sformatf("ring reset %0d cycles after a commit", delay));
            probe(1'b1, applied, $sformatf("ring reset %0d cycles after a commit", delay));
            ring.check_read(REG_STATUS, 8'h00, ST_COMMIT_LOST, $sformatf("ring reset %0d cycles after a commit", delay));
        end
        abort_traffic();

        // reset at each phase of the status hand-over, started by a short symbol
        tag_a = 8'h09;
        foreach (delays[i]) begin
            delay = handover_cycles(delays[i]);
            clear_status();
            tag_b = tag_a + 8'h01;
            for (int k = 0; k < 4; k++) begin
                for (int w = 0; w < 20; w++)
                    push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
                push_word(k, {8'd0, 16'd0, tag_b, 32'($urandom)});
            end
            wait_streams_sent(200);
            clk_cycles(delay);
            #(0.3 * period_ns);
            ring_reset_now(4);
            ring.wait_cycles(40);
            ring.check_read(REG_STATUS, 8'h00, ~ST_SHORT, $sformatf("ring reset %0d cycles after a short symbol", delay));
            tag_a = tag_b + 8'h01;
            for (int k = 0; k < 4; k++)
                push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
            wait_streams_sent(200);
            check_status(ST_SHORT, ST_SHORT, $sformatf("short symbol after a ring reset in the status hand-over (%0d)",
                                                       delay));
            tag_a = tag_a + 8'h02;
        end
    endtask

    // Both resets at once, in mid-traffic and with a commit in flight.
    task automatic run_both_resets();
        bit         applied;
        logic [7:0] value;
        int         base;
        int         delays[3] = '{0, 3, 8};
        int         delay;

        start_case(plus_case(RESET_CASE));
        use_barriers = 1'b1;
        base = sink.words.size();
        go_level = 0;
        queue_streams();
        wait_record(base, RESET_RECORDS);
        clk_cycles($urandom_range(1, 1500));
        ring.send({1'b1, 8'h00});
        ring.send({1'b1, 1'b1, REG_CTRL});
        both_resets();
        flush_streams();
        wait_ready();
        ring.wait_cycles(3);
        for (int a = 0; a < 128; a++)
            shadow[a] = 8'h00;
        shadow[REG_THRESH] = 8'h40;
        shadow[REG_ACC_LEN] = 8'h01;
        ring.check_read(REG_CTRL, 8'h00, 8'hFF, "after both resets");
        ring.check_read(REG_THRESH, 8'h40, 8'hFF, "after both resets");
        ring.check_read(REG_ACC_LEN, 8'h01, 8'hFF, "after both resets");
        ring.check_read(REG_COMMIT, 8'h00, 8'hFF, "after both resets");
        ring.check_read(REG_STATUS, 8'h00, 8'hFF, "after both resets");
        ring.check_read(REG_SYMBOLS, 8'h00, 8'hFF, "after both resets");
        expect_silence(sink.words.size(), 500, "after both resets");

        send_config(value);
        clk_cycles(case_idle);
        play_case("after both resets");
        check_figures("after both resets");

        foreach (delays[i]) begin
            delay = handover_cycles(delays[i]);
            abort_traffic();
            send_config(value);
            abort_traffic();
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delay);
            both_resets();
            for (int a = 0; a < 128; a++)
                shadow[a] = 8'h00;
            shadow[REG_THRESH] = 8'h40;
            shadow[REG_ACC_LEN] = 8'h01;
            wait_ready();
            wait_handover($sformatf("both resets %0d cycles after a commit", delay));
            probe(1'b0, applied, $sformatf("both resets %0d cycles after a commit", delay));
            $display("both resets %0d cycles after a commit: set %s", delay, applied ? "applied" : "lost");
        end
    endtask

    // ---------------------------------------------------------------------
    // CAPTURES AT A SWAP AND DURING A SYMBOL
    // ---------------------------------------------------------------------

    // A capture's last word on edge 0 completes the capture on edge 1. The top
    // registers the status on edge 2, passes the boundary on edges 3 and 4 and
    // registers the SWAP on edge 5, and the partition registers it on edge 6.
    // A word accepted on edge 6 thus meets the decoded SWAP at idle. With one
    // cell, the SWAP that starts the next captured symbol follows on edge 2,688.
    localparam int IDLE_SWAP_EDGES = 6;
    localparam int CELL_SWAP_EDGES = 2688;
    localparam int SWAP_OFFSETS    = 5;         // -2 to +2 around the SWAP cycle
    localparam int SECOND_START    = 301;       // the second symbol after a SWAP at idle
    localparam int GROUP_QUIET     = 3000;      // cycles without a result word that end a group
    localparam int MISMATCH_RING_CYCLES = 32;   // status hand-over bound of the interface notes

    int symbol_first_line[MAX_SYMBOLS];         // case line of each symbol's first word
    int stream_symbols = 0;
    int symbols_played = 0;
    bit mismatch_poll_done = 1'b0;

    function automatic void find_symbol_lines();
        stream_symbols = 0;
        for (int i = 0; i < stream_lines; i++)
            if ((i == 0 || stream0[i][39:32] != stream0[i - 1][39:32]) && stream_symbols < MAX_SYMBOLS) begin
                symbol_first_line[stream_symbols] = i;
                stream_symbols++;
            end
    endfunction

    function automatic logic [7:0] symbol_tag(input int symbol);
        return stream0[symbol_first_line[symbol]][39:32];
    endfunction

    function automatic string signed_offset(input int offset);
        return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    // The case's symbols are played in turn, so two symbols in a row never
    // share a tag. Symbol n of the group starts on edge start[k][n] after the
    // last word of symbol 0 on antenna k.
    task automatic queue_group(input int count, input int start[4][3], output int played[3]);
        int last;
        int gap;

        for (int n = 0; n < count; n++) begin
            played[n] = symbols_played % stream_symbols;
            symbols_played++;
        end
        for (int k = 0; k < 4; k++) begin
            last = 0;
            for (int n = 0; n < count; n++) begin
                gap = n == 0 ? 0 : start[k][n] - last - 1;
                for (int w = 0; w < WORDS_PER_SYMBOL; w++)
                    push_word(k, {8'd0, 16'(w == 0 ? gap : 0), stream_word(k, symbol_first_line[played[n]] + w)[39:0]});
                if (n > 0)
                    last = start[k][n] + WORDS_PER_SYMBOL - 1;
            end
        end
    endtask

    task automatic wait_group_end();
        int     words;
        longint quiet_since;

        wait_streams_sent(40000);
        words = sink.words.size();
        quiet_since = cycle;
        while (cycle - quiet_since < GROUP_QUIET) begin
            @(posedge clk);
            if (sink.words.size() != words) begin
                words = sink.words.size();
                quiet_since = cycle;
            end
        end
    endtask

    function automatic string record_figures(input logic [63:0] header, input logic [63:0] metrics);
        return $sformatf("tag %02h, kept %0d, rsrp %0d", header[40:33], header[32:25], metrics[63:23]);
    endfunction

    // The records must be those of the group's first `least` symbols or more,
    // in order, each as the model gives it. Every symbol of the case holds one
    // cell and three words.
    task automatic check_group(input int base, input int count, input int least, input int played[3],
                               input string what, output int processed);
        int position;
        int first;
        bit differs;

        processed = 0;
        position = base;
        while (position < sink.words.size()) begin
            if (position + 3 > sink.words.size() || sink.words[position][63:60] != 4'hA) begin
                fail($sformatf("%s: accepted word %0d is no whole record", what, position - base));
                return;
            end
            if (processed >= count || sink.words[position][40:33] != symbol_tag(played[processed])) begin
                fail($sformatf("%s: record %0d carries tag %02h, expected %s", what, processed,
                               sink.words[position][40:33], processed >= count ? "no more records"
                               : $sformatf("tag %02h", symbol_tag(played[processed]))));
                return;
            end
            first = record_start[played[processed]];
            differs = 1'b0;
            for (int i = 0; i < 3; i++)
                if (sink.words[position + i] !== expected[first + i])
                    differs = 1'b1;
            if (differs)
                fail($sformatf("%s: record %0d is %016h %016h %016h (%s), expected %016h %016h %016h (%s)", what,
                               processed, sink.words[position], sink.words[position + 1], sink.words[position + 2],
                               record_figures(sink.words[position], sink.words[position + 1]), expected[first],
                               expected[first + 1], expected[first + 2],
                               record_figures(expected[first], expected[first + 1])));
            processed++;
            position += 3;
        end
        if (processed < least)
            fail($sformatf("%s: %0d of its %0d symbols processed, expected at least %0d", what, processed, count,
                           least));
    endtask

    // A reference symbol's first word next to the SWAP that starts a symbol,
    // at idle and when the previous symbol ends. Before the SWAP cycle the
    // capture still holds its complete symbol and the word's symbol is
    // dropped; from that cycle on the word starts the next capture.
    task automatic run_swap_word();
        string situation_name[2] = '{"at idle", "at the end of a symbol"};
        int    start[4][3];
        int    played[3];
        int    processed;
        int    count;
        int    nominal;
        int    offset;
        int    first_taken;
        int    met_offset[2];
        bit    taken[SWAP_OFFSETS];
        int    base;
        string what;

        start_case("swap_word");
        find_symbol_lines();
        if (case_cells != 1 || stream_symbols < 4 || case_symbols != stream_symbols) begin
            fail($sformatf("swap_word: the case needs four symbols or more of one cell, it has %0d of %0d",
                           stream_symbols, case_cells));
            return;
        end

        // offsets around the nominal SWAP cycle, all four antennas alike
        for (int situation = 0; situation < 2; situation++) begin
            count = situation + 2;
            nominal = situation == 0 ? IDLE_SWAP_EDGES : CELL_SWAP_EDGES;
            first_taken = SWAP_OFFSETS;
            for (int i = 0; i < SWAP_OFFSETS; i++) begin
                offset = i - SWAP_OFFSETS / 2;
                for (int k = 0; k < 4; k++) begin
                    start[k][1] = situation == 0 ? nominal + offset : SECOND_START;
                    start[k][2] = nominal + offset;
                end
                base = sink.words.size();
                queue_group(count, start, played);
                wait_group_end();
                what = $sformatf("swap_word %s, offset %s", situation_name[situation], signed_offset(offset));
                check_group(base, count, count - 1, played, what, processed);
                taken[i] = processed == count;
                if (taken[i] && first_taken == SWAP_OFFSETS)
                    first_taken = i;
                $display("swap_word %s: tag %02h on edge %0d after the last word of tag %02h (offset %s): %0d of %0d symbols processed",
                         situation_name[situation], symbol_tag(played[count - 1]), nominal + offset,
                         symbol_tag(played[0]), signed_offset(offset), processed, count);
            end

            // The first offset whose last symbol was processed is the SWAP cycle.
            // One of the offsets must meet it, and every later one must be
            // processed as well.
            met_offset[situation] = 0;
            if (first_taken == 0 || first_taken == SWAP_OFFSETS)
                fail($sformatf("swap_word %s: the offsets %s to %s do not straddle the SWAP cycle", situation_name[situation],
                               signed_offset(-SWAP_OFFSETS / 2), signed_offset(SWAP_OFFSETS / 2)));
            else begin
                met_offset[situation] = first_taken - SWAP_OFFSETS / 2;
                $display("swap_word %s: the first word met the SWAP cycle at offset %s (edge %0d)",
                         situation_name[situation], signed_offset(met_offset[situation]),
                         nominal + met_offset[situation]);
            end
            for (int i = 0; i < SWAP_OFFSETS; i++)
                if (taken[i] != (i >= first_taken))
                    fail($sformatf("swap_word %s: the symbol at offset %s was %s, unlike its neighbours",
                                   situation_name[situation], signed_offset(i - SWAP_OFFSETS / 2),
                                   taken[i] ? "processed" : "dropped"));
        end

        // skewed antennas, only one of which meets the SWAP cycle
        for (int situation = 0; situation < 2; situation++) begin
            count = situation + 2;
            nominal = (situation == 0 ? IDLE_SWAP_EDGES : CELL_SWAP_EDGES) + met_offset[situation];
            for (int k = 0; k < 4; k++) begin
                offset = situation == 0 ? k : 3 - k;
                start[k][1] = situation == 0 ? nominal + offset : SECOND_START;
                start[k][2] = nominal + offset;
            end
            base = sink.words.size();
            queue_group(count, start, played);
            wait_group_end();
            what = $sformatf("swap_word %s, skewed", situation_name[situation]);
            check_group(base, count, count, played, what, processed);
            $display("swap_word %s, skewed: tag %02h on edges %0d, %0d, %0d and %0d of antennas 0 to 3, antenna %0d in the SWAP cycle: %0d of %0d symbols processed",
                     situation_name[situation], symbol_tag(played[count - 1]), start[0][count - 1], start[1][count - 1],
                     start[2][count - 1], start[3][count - 1], situation == 0 ? 0 : 3, processed, count);
        end
    endtask

    // STATUS read back to back from the last word of B on. A read is served
    // one ring edge before its reply is complete at the latest.
    task automatic poll_tag_mismatch();
        longint     start;
        longint     served;
        logic [7:0] value;

        for (int k = 0; k < 4; k++)
            while (accepted_count(k) < reference_end[k][1])
                @(posedge clk);
        start = ring.ring_cycle;
        do begin
            ring.read(REG_STATUS, value);
            served = ring.ring_cycle - 1;
        end while (!value[4] && served - start < 5000);
        if (!value[4])
            fail_noted($sformatf("tag_busy: TAG_MISMATCH still clear %0d ring_clk cycles after the last word of B", served - start));
        else if (served - start > MISMATCH_RING_CYCLES)
            fail_noted($sformatf("tag_busy: TAG_MISMATCH reads 1 only %0d ring_clk cycles after the last word of B, at most %0d allowed",
                           served - start, MISMATCH_RING_CYCLES));
        else
            $display("tag_busy: TAG_MISMATCH reads 1 %0d ring_clk cycles after the last word of B", served - start);
        mismatch_poll_done = 1'b1;
    endtask

    // Captures with unequal tags that complete while a symbol is processed.
    // B carries another tag on antenna 3, and B and C complete while A is
    // processed. B must be dropped at once, so that C is captured and
    // processed after A, ahead of D.
    task automatic run_tag_busy();
        logic [7:0] tags[4];
        int         position;

        start_case("tag_busy");
        find_symbol_lines();
        if (stream_symbols != 4 || case_symbols != 3) begin
            fail($sformatf("tag_busy: the case needs symbols A to D and three processed, it has %0d and %0d",
                           stream_symbols, case_symbols));
            return;
        end
        for (int r = 0; r < 4; r++)
            tags[r] = symbol_tag(r);
        if (stream3[symbol_first_line[1]][39:32] == tags[1])
            fail("tag_busy: B carries the same tag on every antenna");
        clear_status();
        mismatch_poll_done = 1'b0;
        fork
            begin
                #1;
                poll_tag_mismatch();
            end
        join_none
        play_case("tag_busy");
        while (!mismatch_poll_done)
            @(posedge clk);

        position = word_base + symbol_end[0];
        if (position < sink.words.size() && sink.words[position][40:33] != tags[2])
            fail_noted($sformatf("tag_busy: the symbol processed after A (tag %02h) carries tag %02h%s, expected C's %02h",
                           tags[0], sink.words[position][40:33], sink.words[position][40:33] == tags[3] ? ", D's" : "",
                           tags[2]));
        $display("tag_busy: tags A %02h, B %02h (antenna 3 %02h), C %02h, D %02h; %0d records accepted, %0d expected",
                 tags[0], tags[1], stream3[symbol_first_line[1]][39:32], tags[2], tags[3], records_between(word_base,
                 sink.words.size()), record_start.size());
        check_status(sizes[6][7:0] & ~ST_APPLIED, 8'hFF, "tag_busy");
        ring.check_read(REG_SYMBOLS, sizes[7][7:0], 8'hFF, "tag_busy");
    endtask

    // The sign-off takes twelve runs at most, so both share one.
    task automatic run_captures();
        run_swap_word();
        restart();
        run_tag_busy();
    endtask

    // ---------------------------------------------------------------------
    // MAIN
    // ---------------------------------------------------------------------

    initial begin
        #0;
        power_up();
        case (test_name)
            "workload":   run_workload();
            "cells":      run_cells();
            "sinr":       run_sinr();
            "fullscale":  run_plain("fullscale");
            "cases":      run_cases();
            "config":     run_config();
            "shift_same":   run_shift("shift_same", 9'd17, 1'b1);
            "shift_apart":  run_shift("shift_apart", 9'd16, 1'b0);
            "shift_absent": run_shift("shift_absent", 9'd5, 1'b0);
            "ring":       run_ring();
            "stall":      run_stall();
            "streams":    run_streams();
            "main_reset": run_main_reset();
            "ring_reset": run_ring_reset();
            "both_resets": run_both_resets();
            "swap_word":  run_swap_word();
            "tag_busy":   run_tag_busy();
            "captures":   run_captures();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        if (test_name == "main_reset" || test_name == "ring_reset" || test_name == "both_resets")
            sweep_resets(test_name == "main_reset" ? KIND_MAIN : test_name == "ring_reset" ? KIND_RING : KIND_BOTH);
        finish_run();
    end

endmodule
