// Reports the step and phase of each clock-crossing hand-over that every reset assertion meets.
module handover_probe (
    input logic clk,
    input logic ring_clk,
    input logic rst_n,
    input logic ring_rst_n
);

    localparam int         MOST_STEPS  = 31;
    localparam logic [7:0] CONFIG_IDLE = 8'b0000_1111;
    localparam logic [5:0] STATUS_IDLE = 6'b000_111;

    // HAND-OVER STATES
    // Every register of the two four-phase hand-overs, request side first.
    logic [7:0] config_state;
    logic [5:0] status_state;

    assign config_state = {u_cdc.config_request, u_cdc.config_release,
                           u_cdc.u_config_request_sync.stage1, u_cdc.u_config_request_sync.stage2,
                           u_cdc.config_acknowledge_low,
                           u_cdc.u_config_acknowledge_sync.stage1, u_cdc.u_config_acknowledge_sync.stage2,
                           u_cdc.config_acknowledge_low_seen};
    assign status_state = {u_cdc.status_request,
                           u_cdc.u_status_request_sync.stage1, u_cdc.u_status_request_sync.stage2,
                           u_cdc.status_acknowledge_low,
                           u_cdc.u_status_acknowledge_sync.stage1, u_cdc.u_status_acknowledge_sync.stage2};

    // STEPS OF A CLEAN HAND-OVER
    // The states that a hand-over passes through with neither reset asserted,
    // numbered from 1 in the order first seen. Step 0 is any other state.
    logic [7:0] config_steps[$];
    logic [5:0] status_steps[$];
    logic [7:0] config_path[$];
    logic [5:0] status_path[$];
    bit         config_dirty = 1'b1;
    bit         status_dirty = 1'b1;
    int         config_clean = 0;
    int         status_clean = 0;
    bit         overflow = 1'b0;

    function automatic int config_step(input logic [7:0] state);
        foreach (config_steps[i])
            if (config_steps[i] === state)
                return i + 1;
        return 0;
    endfunction

    function automatic int status_step(input logic [5:0] state);
        foreach (status_steps[i])
            if (status_steps[i] === state)
                return i + 1;
        return 0;
    endfunction

    // Phases 1 to 4: request raised, acknowledged, request dropped,
    // acknowledge dropped but not yet seen by the requesting side.
    function automatic int phase(input bit request, input bit acknowledge_low);
        return request ? (acknowledge_low ? 1 : 2) : (acknowledge_low ? 4 : 3);
    endfunction

    function automatic int config_phase(input int step);
        return step == 0 ? 0 : phase(config_steps[step - 1][7], config_steps[step - 1][3]);
    endfunction

    function automatic int status_phase(input int step);
        return step == 0 ? 0 : phase(status_steps[step - 1][5], status_steps[step - 1][2]);
    endfunction

    // The values read at a clock edge are the ones held in the interval that
    // the edge ends, which is also what a reset asserted in it meets.
    always @(posedge clk or posedge ring_clk) begin
        if (!rst_n || !ring_rst_n) begin
            config_dirty = 1'b1;
            status_dirty = 1'b1;
        end

        if (config_state === CONFIG_IDLE) begin
            if (config_path.size() > 0 && !config_dirty) begin
                config_clean++;
                foreach (config_path[i])
                    if (config_step(config_path[i]) == 0) begin
                        if (config_steps.size() < MOST_STEPS)
                            config_steps.push_back(config_path[i]);
                        else
                            overflow = 1'b1;
                    end
            end
            config_path.delete();
            config_dirty = !rst_n || !ring_rst_n;
        end else if (config_path.size() == 0 || config_path[$] !== config_state) begin
            config_path.push_back(config_state);
        end

        if (status_state === STATUS_IDLE) begin
            if (status_path.size() > 0 && !status_dirty) begin
                status_clean++;
                foreach (status_path[i])
                    if (status_step(status_path[i]) == 0) begin
                        if (status_steps.size() < MOST_STEPS)
                            status_steps.push_back(status_path[i]);
                        else
                            overflow = 1'b1;
                    end
            end
            status_path.delete();
            status_dirty = !rst_n || !ring_rst_n;
        end else if (status_path.size() == 0 || status_path[$] !== status_state) begin
            status_path.push_back(status_state);
        end
    end

    // RESETS
    // A reset keeps the states read as its pin falls. It is named main, ring
    // or both at the end, from the pins that fell in its time step.
    typedef struct {
        realtime    at;
        bit         main;
        bit         ring;
        logic [7:0] config_state;
        logic [5:0] status_state;
        bit         word_open;      // the status word's window was open
    } reset_event;

    reset_event events[$];
    realtime    last_fall = -1.0;

    task automatic note_fall(input bit main);
        if ($realtime != last_fall) begin
            reset_event entry;
            entry.at = $realtime;
            entry.main = 1'b0;
            entry.ring = 1'b0;
            entry.config_state = config_state;
            entry.status_state = status_state;
            entry.word_open = u_cdc.status_word_open;
            events.push_back(entry);
            last_fall = $realtime;
        end
        if (main)
            events[$].main = 1'b1;
        else
            events[$].ring = 1'b1;
        config_dirty = 1'b1;
        status_dirty = 1'b1;
    endtask

    always @(negedge rst_n)
        note_fall(1'b1);

    always @(negedge ring_rst_n)
        note_fall(1'b0);

    // SUMMARY
    function automatic string kind_name(input int kind);
        return kind == 0 ? "main" : kind == 1 ? "ring" : "both";
    endfunction

    function automatic int kind_of(input reset_event entry);
        return entry.main && entry.ring ? 2 : entry.ring ? 1 : 0;
    endfunction

    // Prints the steps and phases of one hand-over that the resets of one
    // kind met, and returns 1 when a required step was met by none of them.
    // The required steps are listed in +handover_KIND_NAME=, for example
    // +handover_main_config=1-14 or +handover_ring_status=2,5-7.
    function automatic int report(input string name, input int kind, input int steps, input int step_hits[32],
                                  input int phase_hits[5]);
        string met_steps;
        string met_phases;
        string required;
        string missed;
        int    count;
        int    number;
        int    low;
        int    character;
        bit    range;
        bit    valid;

        met_steps = "";
        count = 0;
        for (int s = 1; s <= steps; s++)
            if (step_hits[s] > 0) begin
                met_steps = {met_steps, $sformatf(" %0d", s)};
                count++;
            end
        met_phases = "";
        for (int p = 1; p <= 4; p++)
            if (phase_hits[p] > 0)
                met_phases = {met_phases, $sformatf(" %0d", p)};
        $display("handover %s, %s resets: steps%s (%0d of %0d), phases%s", name, kind_name(kind), met_steps, count,
                 steps, met_phases);

        if (!$value$plusargs($sformatf("handover_%s_%s=%%s", kind_name(kind), name), required))
            return 0;
        missed = "";
        number = 0;
        low = 0;
        range = 1'b0;
        valid = required.len() > 0;
        for (int i = 0; i <= required.len() && valid; i++) begin
            character = i < required.len() ? int'(required.getc(i)) : 44;
            if (character >= 48 && character <= 57) begin
                number = 10 * number + character - 48;
            end else if (character == 45 && !range) begin
                low = number;
                number = 0;
                range = 1'b1;
            end else if (character == 44) begin
                if (!range)
                    low = number;
                if (low < 1 || number < low || number > 31)
                    valid = 1'b0;
                for (int s = low; s <= number && valid; s++)
                    if (step_hits[s] == 0)
                        missed = {missed, $sformatf(" %0d", s)};
                number = 0;
                range = 1'b0;
            end else begin
                valid = 1'b0;
            end
        end
        if (!valid) begin
            $display("ERROR handover %s, %s resets: %s is no list of steps from 1 to 31, such as 1-14 or 2,5-7", name,
                     kind_name(kind), required);
            return 1;
        end
        if (missed != "") begin
            $display("ERROR handover %s, %s resets: required steps %s, missed%s", name, kind_name(kind), required,
                     missed);
            return 1;
        end
        $display("handover %s, %s resets: required steps %s met", name, kind_name(kind), required);
        return 0;
    endfunction

    // The clean hand-overs must give the number of steps in
    // +handover_NAME_steps=, when it is given.
    function automatic int count_steps(input string name, input int steps);
        int required;

        if (!$value$plusargs($sformatf("handover_%s_steps=%%d", name), required))
            return 0;
        if (steps != required) begin
            $display("ERROR handover %s: the clean hand-overs gave %0d steps, %0d required", name, steps, required);
            return 1;
        end
        return 0;
    endfunction

    final begin
        int config_step_hits[3][32];
        int status_step_hits[3][32];
        int config_phase_hits[3][5];
        int status_phase_hits[3][5];
        int word_cut[3];
        int kind;
        int step;
        int failures;

        $display("handover config: %0d clean hand-overs, %0d steps", config_clean, config_steps.size());
        foreach (config_steps[i])
            $display("handover config step %0d: %08b, phase %0d", i + 1, config_steps[i], config_phase(i + 1));
        $display("handover status: %0d clean hand-overs, %0d steps", status_clean, status_steps.size());
        foreach (status_steps[i])
            $display("handover status step %0d: %06b, phase %0d", i + 1, status_steps[i], status_phase(i + 1));

        for (int k = 0; k < 3; k++) begin
            for (int s = 0; s < 32; s++) begin
                config_step_hits[k][s] = 0;
                status_step_hits[k][s] = 0;
            end
            for (int p = 0; p < 5; p++) begin
                config_phase_hits[k][p] = 0;
                status_phase_hits[k][p] = 0;
            end
            word_cut[k] = 0;
        end
        foreach (events[i]) begin
            kind = kind_of(events[i]);
            step = config_step(events[i].config_state);
            config_step_hits[kind][step]++;
            config_phase_hits[kind][config_phase(step)]++;
            $display("handover reset %0d: %s at %0.3f ns, config %08b step %0d, status %06b step %0d, word window %s", i,
                     kind_name(kind), events[i].at, events[i].config_state, step, events[i].status_state,
                     status_step(events[i].status_state), events[i].word_open ? "open" : "shut");
            step = status_step(events[i].status_state);
            status_step_hits[kind][step]++;
            status_phase_hits[kind][status_phase(step)]++;
            if (events[i].word_open)
                word_cut[kind]++;
        end

        // the status word's windows, as the assertion in top_cdc keeps them
        $display("handover status word: %0d windows, %0d open as a main reset fell, %0d as a ring reset, %0d as both, %0d changes in a window",
                 u_cdc.status_word_windows, word_cut[0], word_cut[1], word_cut[2], u_cdc.status_word_changes);

        failures = count_steps("config", config_steps.size()) + count_steps("status", status_steps.size());
        for (int k = 0; k < 3; k++) begin
            failures += report("config", k, config_steps.size(), config_step_hits[k], config_phase_hits[k]);
            failures += report("status", k, status_steps.size(), status_step_hits[k], status_phase_hits[k]);
        end
        if (config_clean == 0 || status_clean == 0) begin
            $display("ERROR handover: no clean hand-over of each kind to take the steps from");
            failures++;
        end
        if (overflow) begin
            $display("ERROR handover: more than %0d steps in a hand-over", MOST_STEPS);
            failures++;
        end
        if (failures > 0)
            $error("HANDOVER FAIL");
        else
            $display("HANDOVER PASS");
    end

endmodule

`ifdef MCA_TOP_C24
bind mca_top_c24 handover_probe u_handover_probe (
`else
bind mca_top handover_probe u_handover_probe (
`endif
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n)
);
