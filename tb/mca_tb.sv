`timescale 1ns/1ps

module mca_tb;

    localparam int STREAM_DEPTH = 1 << 17;
    localparam int EXPECT_DEPTH = 1 << 14;
    localparam int CONFIG_DEPTH = 1024;
    localparam int MAX_SYMBOLS  = 64;
    localparam int WORDS_PER_SYMBOL = 1200;
    localparam int NUM_CELLS = 12;              // slots of this build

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
    real    ring_half_ns = 20.0;
    real    ring_phase_ns = 7.3;
    longint watchdog_cycles = 400000;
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

    mca_top dut (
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
        void'($urandom(seed));
        // ring clock a little off four clk periods, so the phase between the
        // two clocks sweeps through every value during a run
        ring_half_ns = 2.0 * period_ns + 0.0067;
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

    // Each reset asserts and releases away from both clock edges, and lasts
    // exactly the given number of its own clock periods.
    task automatic main_reset(input int length = 4);
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        #(real'(length) * period_ns);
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
            #(4.0 * period_ns) rst_n = 1'b1;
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
            #(4.0 * period_ns + 0.37 * period_ns) rst_n = 1'b1;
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
            folder = "tests/cases";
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
        main_reset(4);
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
        check_shared_pilots(base, cell_id, flag);
        check_figures(name);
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
    // symbol's second-to-last record left the block.
    task automatic run_workload();
        longint span;
        int     pairs;
        longint previous_end;
        longint this_end;
        longint limit_cycle;
        longint figure;

        start_case("workload");
        fork
            begin
                #1;
                track_captures();
            end
        join_none
        play_case("workload");
        check_figures("workload");

        span = 0;
        pairs = 0;
        for (int j = 1; j < case_symbols; j++) begin
            previous_end = sink.word_cycles[word_base + symbol_end[j - 1] - 1];
            this_end = sink.word_cycles[word_base + symbol_end[j] - 1];
            limit_cycle = sink.word_cycles[word_base + record_start[j * case_cells - (case_cells >= 2 ? 2 : 1)]];
            $display("symbol %0d: capture complete at cycle %0d, last result word at %0d, %0d cycles after symbol %0d",
                     j, capture_cycle[j], this_end, this_end - previous_end, j - 1);
            if (capture_cycle[j] < limit_cycle) begin
                span += this_end - previous_end;
                pairs++;
            end
        end
        if (pairs == 0)
            fail("cell_cycles: no symbol had its capture ready in advance, the figure can't be measured");
        else begin
            figure = (span + longint'(pairs * case_cells) - 1) / longint'(pairs * case_cells);
            $display("FIGURE cell_cycles %0d", figure);
        end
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

    // Register map, frame handling and the empty list.
    task automatic run_ring();
        logic [6:0] unmapped[6] = '{7'h08, 7'h0F, 7'(REG_CELL + 2 * NUM_CELLS), 7'h30, 7'h41, 7'h7F};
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

        start_case(plus_case("sinr"));
        use_barriers = 1'b1;

        // mid-traffic, with a ring read in flight
        base = sink.words.size();
        word_base = base;
        go_level = 0;
        queue_streams();
        while (sink.words.size() == base && cycle < watchdog_cycles)
            @(posedge clk);
        clk_cycles($urandom_range(1, 1000));
        fork
            main_reset(4);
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
        clk_cycles(4);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        wait_ready();
        wait_handover("commit during the main reset");
        probe(1'b1, applied, "commit during the main reset");

        // reset at each phase of the hand-over
        foreach (delays[i]) begin
            abort_traffic();
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delays[i]);
            main_reset(4);
            wait_ready();
            wait_handover($sformatf("main reset %0d cycles after a commit", delays[i]));
            // a request still high at the reset is taken afterwards, so
            // right after the commit the set must be applied
            probe(delays[i] <= 2, applied, $sformatf("main reset %0d cycles after a commit", delays[i]));
            $display("main reset %0d cycles after a commit: set %s", delays[i], applied ? "applied" : "lost with the reset");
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
            main_reset(4);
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
            main_reset(4);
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
        main_reset(4);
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

        start_case(plus_case("sinr"));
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
            abort_traffic();
            send_config(value);
            reg_write(REG_ACC_LEN, shadow[REG_ACC_LEN] == 8'h01 ? 8'h02 : 8'h01);
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delays[i]);
            #(0.3 * period_ns);
            ring_reset_now(4);
            for (int a = 0; a < 128; a++)
                shadow[a] = 8'h00;
            shadow[REG_THRESH] = 8'h40;
            shadow[REG_ACC_LEN] = 8'h01;
            ring.wait_cycles(4);
            wait_handover($sformatf("ring reset %0d cycles after a commit", delays[i]));
            probe(1'b1, applied, $sformatf("ring reset %0d cycles after a commit", delays[i]));
            ring.check_read(REG_STATUS, 8'h00, ST_COMMIT_LOST, $sformatf("ring reset %0d cycles after a commit", delays[i]));
        end
        abort_traffic();

        // reset at each phase of the status hand-over, started by a short symbol
        tag_a = 8'h09;
        foreach (delays[i]) begin
            clear_status();
            tag_b = tag_a + 8'h01;
            for (int k = 0; k < 4; k++) begin
                for (int w = 0; w < 20; w++)
                    push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
                push_word(k, {8'd0, 16'd0, tag_b, 32'($urandom)});
            end
            wait_streams_sent(200);
            clk_cycles(delays[i]);
            #(0.3 * period_ns);
            ring_reset_now(4);
            ring.wait_cycles(40);
            ring.check_read(REG_STATUS, 8'h00, ~ST_SHORT, $sformatf("ring reset %0d cycles after a short symbol", delays[i]));
            tag_a = tag_b + 8'h01;
            for (int k = 0; k < 4; k++)
                push_word(k, {8'd0, 16'd0, tag_a, 32'($urandom)});
            wait_streams_sent(200);
            check_status(ST_SHORT, ST_SHORT, $sformatf("short symbol after a ring reset in the status hand-over (%0d)",
                                                       delays[i]));
            tag_a = tag_a + 8'h02;
        end
    endtask

    // Both resets at once, in mid-traffic and with a commit in flight.
    task automatic run_both_resets();
        bit         applied;
        logic [7:0] value;
        int         base;
        int         delays[3] = '{0, 3, 8};

        start_case(plus_case("sinr"));
        use_barriers = 1'b1;
        base = sink.words.size();
        go_level = 0;
        queue_streams();
        while (sink.words.size() == base && cycle < watchdog_cycles)
            @(posedge clk);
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
            abort_traffic();
            send_config(value);
            abort_traffic();
            ring.write(REG_COMMIT, 8'h01);
            clk_cycles(delays[i]);
            both_resets();
            for (int a = 0; a < 128; a++)
                shadow[a] = 8'h00;
            shadow[REG_THRESH] = 8'h40;
            shadow[REG_ACC_LEN] = 8'h01;
            wait_ready();
            wait_handover($sformatf("both resets %0d cycles after a commit", delays[i]));
            probe(1'b0, applied, $sformatf("both resets %0d cycles after a commit", delays[i]));
            $display("both resets %0d cycles after a commit: set %s", delays[i], applied ? "applied" : "lost");
        end
    endtask

    // ---------------------------------------------------------------------
    // MAIN
    // ---------------------------------------------------------------------

    initial begin
        #0;
        power_up();
        case (test_name)
            "workload":   run_workload();
            "sinr":       run_sinr();
            "fullscale":  run_plain("fullscale");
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
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
