// Single upsets in each flop of one heartbeat monitor, against a second monitor run without them
`timescale 1ns/1ps

module heartbeat_bench;

    localparam integer KIND_COUNT  = 0;
    localparam integer KIND_PARITY = 1;
    localparam integer KIND_PIN    = 2;
    localparam integer KINDS       = 3;

    localparam integer CHECK_REFERENCE     = 0;
    localparam integer CHECK_FALSE_MARKING = 1;
    localparam integer CHECK_EARLY         = 2;
    localparam integer CHECK_BOUND         = 3;
    localparam integer CHECK_LIMIT_WRITE   = 4;
    localparam integer CHECK_SCENARIO      = 5;
    localparam integer CHECKS              = 6;

    localparam integer MAX_CYCLES = 1024;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        enable = 1'b0;
    reg        clear = 1'b0;
    reg        heartbeat = 1'b0;
    reg [23:0] limit = 24'd0;
    wire       expired_reference;
    wire       expired_upset;

    noc_heartbeat reference (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .limit(limit),
        .clear(clear),
        .heartbeat(heartbeat),
        .expired(expired_reference)
    );

    noc_heartbeat upset (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .limit(limit),
        .clear(clear),
        .heartbeat(heartbeat),
        .expired(expired_upset)
    );

    `include "heartbeat_flops.vh"

    // Scenario
    string  scenario;
    integer cycles;
    reg     healthy;
    integer write_cycle;
    integer limit_at  [0:MAX_CYCLES-1];
    reg     toggle_at [0:MAX_CYCLES-1];
    reg     pin_at    [0:MAX_CYCLES-1];
    reg     enable_at [0:MAX_CYCLES-1];
    reg     clear_at  [0:MAX_CYCLES-1];
    reg     window_at [0:MAX_CYCLES-1];

    // Expected monitor, from the stimulus
    reg     restart_edge  [0:MAX_CYCLES-1];
    integer restart_at    [0:MAX_CYCLES-1];
    integer event_before  [0:MAX_CYCLES-1];
    integer model_count   [0:MAX_CYCLES-1];
    reg     model_expired [0:MAX_CYCLES-1];
    integer run_count     [0:MAX_CYCLES-1];
    reg     run_expired   [0:MAX_CYCLES-1];

    // Outputs of one case
    reg        reference_trace [0:MAX_CYCLES-1];
    reg        upset_trace     [0:MAX_CYCLES-1];
    reg [23:0] count_trace     [0:MAX_CYCLES-1];

    // Results
    integer injections [0:KINDS-1];
    integer cases      [0:KINDS-1];
    integer failed     [0:KINDS-1];
    integer latest     [0:KINDS-1];
    integer failures   [0:CHECKS-1];
    integer shown = 5;
    integer bound_slack = 0;
    integer seed;

    function automatic string kind_name(input integer kind);
        case (kind)
            KIND_COUNT:  kind_name = "count";
            KIND_PARITY: kind_name = "parity bit";
            default:     kind_name = "pin registers";
        endcase
    endfunction

    function automatic string check_name(input integer check);
        case (check)
            CHECK_REFERENCE:     check_name = "reference";
            CHECK_FALSE_MARKING: check_name = "no-false-marking";
            CHECK_EARLY:         check_name = "not-early";
            CHECK_BOUND:         check_name = "bound";
            CHECK_LIMIT_WRITE:   check_name = "limit-write";
            default:             check_name = "scenario";
        endcase
    endfunction

    // Allowed delay of a real timeout after one upset. A negative
    // +bound_slack tightens it to show that the bound check can fail.
    function automatic integer bound_over(input integer kind);
        bound_over = ((kind == KIND_PIN) ? 2 : 1) + bound_slack;
    endfunction

    function automatic integer random_below(input integer range);
        seed = seed * 1103515245 + 12345;
        random_below = ((seed >>> 16) & 32'h7fff) % range;
    endfunction

    task automatic fail(input integer check, input integer flop, input integer at, input string detail);
        if (failures[check] < shown)
            $display("COUNTER FAIL %s: %s, flop %s flipped in cycle %0d, %s", check_name(check), scenario,
                     flop < 0 ? "none" : flop_name(flop), at, detail);
        failures[check] = failures[check] + 1;
    endtask

    // Stimulus
    task automatic begin_scenario(input string name, input integer limit_cycles, input integer length,
                                  input reg is_healthy);
        integer n;
        scenario = $sformatf("%s, HB_LIMIT %0d", name, limit_cycles);
        cycles = length;
        healthy = is_healthy;
        write_cycle = -1;
        for (n = 0; n < MAX_CYCLES; n = n + 1) begin
            limit_at[n] = limit_cycles;
            toggle_at[n] = 1'b0;
            enable_at[n] = (n >= 3);
            clear_at[n] = 1'b0;
            window_at[n] = 1'b0;
        end
    endtask

    task automatic toggle_every(input integer first, input integer interval, input integer last);
        integer n;
        for (n = first; n <= last; n = n + interval)
            toggle_at[n] = 1'b1;
    endtask

    task automatic disable_for(input integer first, input integer length);
        integer n;
        for (n = first; n < first + length; n = n + 1)
            enable_at[n] = 1'b0;
    endtask

    task automatic open_window(input integer first, input integer last);
        integer n;
        for (n = first; n <= last; n = n + 1)
            window_at[n] = 1'b1;
    endtask

    // The new limit reaches the monitor in cycle first
    task automatic write_limit(input integer first, input integer old_limit, input integer new_limit);
        integer n;
        write_cycle = first;
        for (n = 0; n < MAX_CYCLES; n = n + 1)
            limit_at[n] = (n < first) ? old_limit : new_limit;
    endtask

    // Count and timeouts from the restarts. An upset in the count or its
    // parity bit in cycle at gives no timeout in that cycle and restarts the
    // count at the next edge.
    task automatic model_monitor(input integer at);
        integer n;
        integer count;
        count = 0;
        for (n = 0; n < cycles; n = n + 1) begin
            if (n > 0) begin
                if (restart_edge[n] || n == at + 1)
                    count = 0;
                else if (count < limit_at[n-1])
                    count = count + 1;
            end
            run_count[n] = count;
            run_expired[n] = enable_at[n] && count >= limit_at[n] && n != at;
        end
    endtask

    // A pin change in cycle n restarts the count twice, so that it reads
    // zero in cycles n + 2 and n + 3, and a clear or a disabled cycle
    // restarts it one cycle later. A count restarted by cycle n reads zero in
    // cycle n.
    task automatic build_model;
        integer n;
        integer last_restart;
        integer last_event;
        reg     pin;
        pin = 1'b0;
        for (n = 0; n < MAX_CYCLES; n = n + 1)
            restart_edge[n] = 1'b0;
        for (n = 0; n < cycles; n = n + 1) begin
            pin = pin ^ toggle_at[n];
            pin_at[n] = pin;
            if (toggle_at[n]) begin
                restart_edge[n + 2] = 1'b1;
                restart_edge[n + 3] = 1'b1;
            end
            if (clear_at[n] || !enable_at[n])
                restart_edge[n + 1] = 1'b1;
        end

        last_restart = 0;
        last_event = -1;
        for (n = 0; n < cycles; n = n + 1) begin
            if (restart_edge[n])
                last_restart = n;
            restart_at[n] = last_restart;
            event_before[n] = last_event;
            if (toggle_at[n] || clear_at[n] || !enable_at[n])
                last_event = n;
        end

        model_monitor(-1);
        for (n = 0; n < cycles; n = n + 1) begin
            model_count[n] = run_count[n];
            model_expired[n] = run_expired[n];
        end
    endtask

    // A healthy heartbeat times out only by a limit written below its count,
    // and after a real timeout the run must last out the longest bound with
    // no restart.
    task automatic check_scenario;
        integer n;
        integer rises;
        rises = 0;
        for (n = 0; n < cycles; n = n + 1)
            if (model_expired[n] && (n == 0 || !model_expired[n-1])) begin
                rises = rises + 1;
                if (healthy && n != write_cycle)
                    fail(CHECK_SCENARIO, -1, n, "the healthy heartbeat times out without an upset");
                if (!healthy && (n + limit_at[n] + 2 >= cycles || restart_at[n + limit_at[n] + 2] != restart_at[n]))
                    fail(CHECK_SCENARIO, -1, n, "a timeout is not followed by a quiet bound");
            end
        if (!healthy && rises == 0)
            fail(CHECK_SCENARIO, -1, 0, "the stopped heartbeat never times out");
        if (write_cycle >= 0 && !(model_count[write_cycle] < limit_at[write_cycle - 1]
                                  && model_count[write_cycle] >= limit_at[write_cycle]))
            fail(CHECK_SCENARIO, -1, write_cycle, "the limit is not written below a running count");
    endtask

    task automatic run_case(input integer flop, input integer at);
        integer n;
        rst_n = 1'b0;
        #1 rst_n = 1'b1;
        for (n = 0; n < cycles; n = n + 1) begin
            heartbeat = pin_at[n];
            enable = enable_at[n];
            clear = clear_at[n];
            limit = limit_at[n];
            #2;
            if (n == at)
                flip(flop);
            #2;
            reference_trace[n] = expired_reference;
            upset_trace[n] = expired_upset;
            count_trace[n] = reference.count;
            #1 clk = 1'b1;
            #5 clk = 1'b0;
        end
    endtask

    task automatic check_case(input integer flop, input integer at);
        integer kind;
        integer n;
        integer j;
        integer found;
        integer first_timeout;
        reg     bad;
        kind = flop_kind(flop);
        bad = 1'b0;

        for (n = 0; n < cycles; n = n + 1)
            if (reference_trace[n] !== model_expired[n] || count_trace[n] !== model_count[n]) begin
                fail(CHECK_REFERENCE, flop, at, $sformatf("the monitor without upsets gives expired = %b and count %0d in cycle %0d, expected %b and %0d",
                                                        reference_trace[n], count_trace[n], n, model_expired[n], model_count[n]));
                n = cycles;
            end

        // No timeout before the monitor without upsets gives one
        first_timeout = cycles;
        for (n = cycles - 1; n >= 0; n = n - 1)
            if (model_expired[n])
                first_timeout = n;
        if (healthy) begin
            for (n = 0; n < first_timeout; n = n + 1)
                if (upset_trace[n] !== 1'b0) begin
                    fail(CHECK_FALSE_MARKING, flop, at, $sformatf("expired in cycle %0d", n));
                    bad = 1'b1;
                    n = cycles;
                end
        end

        // No timeout within HB_LIMIT cycles of the last toggle, clear or disabled cycle
        if (!healthy) begin
            for (n = 0; n < cycles; n = n + 1)
                if (upset_trace[n] === 1'b1 && n - event_before[n] < limit_at[n]) begin
                    fail(CHECK_EARLY, flop, at, $sformatf("expired in cycle %0d, %0d cycles after the last toggle, clear or disabled cycle",
                                                         n, n - event_before[n]));
                    bad = 1'b1;
                    n = cycles;
                end
        end

        // Each real timeout within the bound of its flop kind
        if (!healthy) begin
            for (n = 1; n < cycles; n = n + 1)
                if (model_expired[n] && !model_expired[n-1]) begin
                    found = -1;
                    for (j = restart_at[n]; j <= n + limit_at[n] + bound_over(kind) && j < cycles && found < 0; j = j + 1)
                        if (upset_trace[j] === 1'b1)
                            found = j;
                    if (found < 0) begin
                        fail(CHECK_BOUND, flop, at, $sformatf("timeout of cycle %0d not given within %0d cycles",
                                                             n, limit_at[n] + bound_over(kind)));
                        bad = 1'b1;
                    end else if (found - n - limit_at[n] > latest[kind]) begin
                        latest[kind] = found - n - limit_at[n];
                    end
                end
        end

        // After a limit written below the count, an upset of the count or
        // its parity bit restarts the count and no timeout comes before the
        // new limit is reached again
        if (write_cycle >= 0 && kind != KIND_PIN) begin
            model_monitor(at);
            for (n = 0; n < cycles; n = n + 1)
                if (upset_trace[n] !== run_expired[n]) begin
                    fail(CHECK_LIMIT_WRITE, flop, at, $sformatf("expired = %b in cycle %0d, expected %b (limit written in cycle %0d)",
                                                               upset_trace[n], n, run_expired[n], write_cycle));
                    bad = 1'b1;
                    n = cycles;
                end
        end

        if (bad)
            failed[kind] = failed[kind] + 1;
    endtask

    // Every flop flipped once in every cycle of the window
    task automatic sweep;
        integer flop;
        integer at;
        integer kind;
        reg     used [0:KINDS-1];
        build_model();
        check_scenario();
        for (kind = 0; kind < KINDS; kind = kind + 1)
            used[kind] = 1'b0;
        for (flop = 0; flop < FLOP_COUNT; flop = flop + 1) begin
            kind = flop_kind(flop);
            used[kind] = 1'b1;
            for (at = 0; at < cycles; at = at + 1)
                if (window_at[at]) begin
                    run_case(flop, at);
                    check_case(flop, at);
                    injections[kind] = injections[kind] + 1;
                end
        end
        for (kind = 0; kind < KINDS; kind = kind + 1)
            if (used[kind])
                cases[kind] = cases[kind] + 1;
    endtask

    // Scenarios
    task automatic healthy_scenarios(input integer limit_cycles);
        integer interval;
        integer n;
        interval = limit_cycles / 2;

        begin_scenario("toggles every HB_LIMIT/2", limit_cycles, 4 + 9 * interval, 1'b1);
        toggle_every(4, interval, cycles - 1);
        open_window(4 + 2 * interval, 4 + 4 * interval + 2);
        sweep();

        begin_scenario("toggles at random intervals up to HB_LIMIT/2", limit_cycles, 6 * limit_cycles, 1'b1);
        n = 4;
        while (n < cycles) begin
            toggle_at[n] = 1'b1;
            n = n + 1 + random_below(interval);
        end
        open_window(limit_cycles, 4 * limit_cycles);
        sweep();

        begin_scenario("toggles every HB_LIMIT/2 with clears and enable switching", limit_cycles,
                       4 * limit_cycles, 1'b1);
        toggle_every(7, interval, cycles - 1);
        clear_at[limit_cycles + 1] = 1'b1;
        clear_at[limit_cycles + interval / 2] = 1'b1;
        clear_at[2 * limit_cycles + 9] = 1'b1;
        disable_for(2 * limit_cycles + 2, 4);
        disable_for(3 * limit_cycles, 1);
        open_window(limit_cycles - 2, 3 * limit_cycles + 4);
        sweep();

        // The pins turned back in the next cycle, for longer than HB_LIMIT
        begin_scenario("toggles every cycle, then every two", limit_cycles, 5 * limit_cycles, 1'b1);
        toggle_every(4, 1, 2 * limit_cycles);
        toggle_every(2 * limit_cycles + 2, 2, cycles - 1);
        open_window(2, 3 * limit_cycles);
        sweep();
    endtask

    task automatic stopped_scenarios(input integer limit_cycles);
        integer interval;
        integer stop;
        integer first_clear;
        integer rise;
        integer second_clear;
        integer disabled;
        interval = limit_cycles / 2;
        stop = 4 + 4 * interval;

        begin_scenario("stops after toggles every HB_LIMIT/2", limit_cycles, stop + 3 * limit_cycles + 10, 1'b0);
        toggle_every(4, interval, stop);
        open_window(stop - interval - 2, stop + limit_cycles + 6);
        sweep();

        // Restarts before the timeout, and again after it
        first_clear = stop + interval;
        rise = first_clear + limit_cycles / 3 + 3 + limit_cycles;
        second_clear = rise + limit_cycles + 5;
        disabled = second_clear + 1 + limit_cycles + limit_cycles + 5;
        begin_scenario("stops, then clears and enable switching", limit_cycles,
                       disabled + 2 + 2 * limit_cycles + 8, 1'b0);
        toggle_every(4, interval, stop);
        clear_at[first_clear] = 1'b1;
        disable_for(first_clear + limit_cycles / 3, 3);
        clear_at[second_clear] = 1'b1;
        disable_for(disabled, 2);
        open_window(stop - 2, disabled + 3);
        sweep();

        begin_scenario("stops after toggles every cycle", limit_cycles, 30 + 3 * limit_cycles, 1'b0);
        toggle_every(4, 1, 14);
        toggle_every(16, 2, 24);
        open_window(2, 24 + limit_cycles + 6);
        sweep();
    endtask

    // HB_LIMIT written below a running count, with upsets around the cycle
    // in which the new limit reaches the monitor
    task automatic write_scenarios(input integer limit_cycles);
        integer interval;
        integer period;
        integer stop;
        integer last;
        integer write;
        interval = limit_cycles / 2;

        // Stopped heartbeat, count at HB_LIMIT + 4 when the limit comes down
        stop = 4 + 4 * interval;
        write = stop + 3 + limit_cycles + 4;
        begin_scenario($sformatf("stops, then HB_LIMIT written from %0d below the count", 2 * limit_cycles),
                       limit_cycles, write + limit_cycles + 12, 1'b0);
        toggle_every(4, interval, stop);
        write_limit(write, 2 * limit_cycles, limit_cycles);
        open_window(write - interval, write + 4);
        sweep();

        // Toggles that suit the old limit, then toggles every HB_LIMIT/2,
        // the first of them HB_LIMIT/2 after the write
        period = 3 * limit_cycles / 2;
        last = 4 + 2 * period;
        write = last + 3 + limit_cycles + 2;
        begin_scenario($sformatf("HB_LIMIT written from %0d below the count, then toggles every HB_LIMIT/2",
                                 3 * limit_cycles),
                       limit_cycles, write + 4 * limit_cycles, 1'b1);
        toggle_every(4, period, last);
        toggle_every(write + interval, interval, cycles - 1);
        write_limit(write, 3 * limit_cycles, limit_cycles);
        open_window(write - interval, write + interval + 4);
        sweep();
    endtask

    integer kind;
    integer check;
    integer index;
    integer total;
    integer limits [0:3];

    initial begin
        seed = 1;
        void'($value$plusargs("shown=%d", shown));
        void'($value$plusargs("bound_slack=%d", bound_slack));
        limits[0] = 20;
        limits[1] = 21;
        limits[2] = 33;
        limits[3] = 60;
        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            injections[kind] = 0;
            cases[kind] = 0;
            failed[kind] = 0;
            latest[kind] = -1000000;
        end
        for (check = 0; check < CHECKS; check = check + 1)
            failures[check] = 0;

        for (index = 0; index < 4; index = index + 1) begin
            healthy_scenarios(limits[index]);
            stopped_scenarios(limits[index]);
            write_scenarios(limits[index]);
        end

        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            if (injections[kind] == 0)
                $display("COUNTER heartbeat %s: no such flop", kind_name(kind));
            else
                $display("COUNTER heartbeat %s: %0d injections in %0d cases, %0d failed, timeouts at most HB_LIMIT %s %0d cycles late (bound HB_LIMIT + %0d)",
                         kind_name(kind), injections[kind], cases[kind], failed[kind],
                         latest[kind] < 0 ? "-" : "+", latest[kind] < 0 ? -latest[kind] : latest[kind],
                         bound_over(kind));
        end
        total = 0;
        for (check = 0; check < CHECKS; check = check + 1) begin
            $display("COUNTER CHECK %s failed %0d", check_name(check), failures[check]);
            total = total + failures[check];
        end
        if (total == 0)
            $display("COUNTER HEARTBEAT PASS");
        else
            $display("COUNTER HEARTBEAT FAIL %0d", total);
        $finish;
    end

endmodule
