// Single upsets in each link error count and parity bit of the fault map, against a second fault map run without them
`timescale 1ns/1ps

module fault_map_bench;

    localparam integer KIND_COUNT  = 0;
    localparam integer KIND_PARITY = 1;
    localparam integer KINDS       = 2;

    localparam integer CHECK_REFERENCE     = 0;
    localparam integer CHECK_FALSE_MARKING = 1;
    localparam integer CHECK_MISSED        = 2;
    localparam integer CHECK_EARLY         = 3;
    localparam integer CHECK_BOUND         = 4;
    localparam integer CHECK_BOTH_ENDS     = 5;
    localparam integer CHECK_COUNT         = 6;
    localparam integer CHECK_LIMIT_WRITE   = 7;
    localparam integer CHECK_SCENARIO      = 8;
    localparam integer CHECKS              = 9;

    localparam integer MAX_CYCLES = 1024;
    integer shown = 5;
    integer bound_slack = 0;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [19:0] dead_set = 20'd0;
    reg  [19:0] dead_clear = 20'd0;
    reg  [7:0]  link_error = 8'd0;
    reg  [7:0]  threshold = 8'd4;
    wire [19:0] dead_reference;
    wire [19:0] dead_upset;
    wire [63:0] count_reference;
    wire [63:0] count_upset;
    wire        marked_reference;
    wire        marked_upset;
    wire [59:0] fault_dead_reference;
    wire [59:0] fault_dead_upset;
    wire [23:0] fault_far_reference;
    wire [23:0] fault_far_upset;

    noc_fault_map reference (
        .clk(clk),
        .rst_n(rst_n),
        .dead_set(dead_set),
        .dead_clear(dead_clear),
        .heartbeat_expired(20'd0),
        .link_error(link_error),
        .threshold(threshold),
        .dead(dead_reference),
        .port_marked(marked_reference),
        .link_error_count(count_reference),
        .fault_dead(fault_dead_reference),
        .fault_far(fault_far_reference)
    );

    noc_fault_map upset (
        .clk(clk),
        .rst_n(rst_n),
        .dead_set(dead_set),
        .dead_clear(dead_clear),
        .heartbeat_expired(20'd0),
        .link_error(link_error),
        .threshold(threshold),
        .dead(dead_upset),
        .port_marked(marked_upset),
        .link_error_count(count_upset),
        .fault_dead(fault_dead_upset),
        .fault_far(fault_far_upset)
    );

    `include "fault_map_flops.vh"

    // Global ports at the ends of H0, H1, V0 and V1 (meshx or meshy of each router)
    function automatic integer lower_end(input integer link);
        case (link)
            0:       lower_end = 3;
            1:       lower_end = 13;
            2:       lower_end = 4;
            default: lower_end = 9;
        endcase
    endfunction

    function automatic integer upper_end(input integer link);
        case (link)
            0:       upper_end = 8;
            1:       upper_end = 18;
            2:       upper_end = 14;
            default: upper_end = 19;
        endcase
    endfunction

    function automatic [19:0] ends_of(input integer link);
        ends_of = (20'd1 << lower_end(link)) | (20'd1 << upper_end(link));
    endfunction

    // Scenario
    string      scenario;
    integer     thresh;
    integer     cycles;
    reg         below;
    integer     write_cycle;
    reg  [7:0]  targets;
    integer     thresh_at [0:MAX_CYCLES-1];
    reg  [7:0]  error_at  [0:MAX_CYCLES-1];
    reg  [19:0] set_at    [0:MAX_CYCLES-1];
    reg  [19:0] clear_at  [0:MAX_CYCLES-1];
    reg         window_at [0:MAX_CYCLES-1];

    // Expected fault map, from the stimulus
    reg  [63:0] model_count [0:MAX_CYCLES-1];
    reg  [19:0] model_dead  [0:MAX_CYCLES-1];
    reg  [3:0]  named_at    [0:MAX_CYCLES-1];
    reg  [63:0] run_count   [0:MAX_CYCLES-1];
    reg  [19:0] run_dead    [0:MAX_CYCLES-1];

    // Outputs of one case
    reg  [63:0] count_reference_trace [0:MAX_CYCLES-1];
    reg  [63:0] count_upset_trace     [0:MAX_CYCLES-1];
    reg  [19:0] dead_reference_trace  [0:MAX_CYCLES-1];
    reg  [19:0] dead_upset_trace      [0:MAX_CYCLES-1];

    // Results
    integer injections [0:KINDS-1];
    integer cases      [0:KINDS-1];
    integer failed     [0:KINDS-1];
    integer latest     [0:KINDS-1];
    integer failures   [0:CHECKS-1];
    integer seed;

    function automatic string kind_name(input integer kind);
        kind_name = (kind == KIND_COUNT) ? "link error count" : "link error parity bit";
    endfunction

    function automatic string check_name(input integer check);
        case (check)
            CHECK_REFERENCE:     check_name = "reference";
            CHECK_FALSE_MARKING: check_name = "no-false-marking";
            CHECK_MISSED:        check_name = "no-missed-write";
            CHECK_EARLY:         check_name = "not-early";
            CHECK_BOUND:         check_name = "bound";
            CHECK_BOTH_ENDS:     check_name = "both-ends";
            CHECK_COUNT:         check_name = "count-restart";
            CHECK_LIMIT_WRITE:   check_name = "limit-write";
            default:             check_name = "scenario";
        endcase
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
    task automatic begin_scenario(input string name, input integer limit, input integer length,
                                  input reg is_below, input reg [7:0] flipped);
        integer n;
        scenario = $sformatf("%s, THRESH %0d", name, limit);
        thresh = limit;
        cycles = length;
        below = is_below;
        write_cycle = -1;
        targets = flipped;
        for (n = 0; n < MAX_CYCLES; n = n + 1) begin
            thresh_at[n] = limit;
            error_at[n] = 8'd0;
            set_at[n] = 20'd0;
            clear_at[n] = 20'd0;
            window_at[n] = 1'b0;
        end
    endtask

    task automatic open_window(input integer first, input integer last);
        integer n;
        for (n = first; n <= last; n = n + 1)
            window_at[n] = 1'b1;
    endtask

    // The new THRESH reaches the fault map in cycle first
    task automatic write_thresh(input integer first, input integer old_limit, input integer new_limit);
        integer n;
        write_cycle = first;
        for (n = 0; n < MAX_CYCLES; n = n + 1)
            thresh_at[n] = (n < first) ? old_limit : new_limit;
    endtask

    // Errors on one direction in distinct cycles from first on, return the cycle after the last
    task automatic errors_from(input integer direction, input integer first, input integer number,
                               input integer gap, output integer next);
        integer n;
        integer placed;
        n = first;
        for (placed = 0; placed < number; placed = placed + 1) begin
            error_at[n][direction] = 1'b1;
            n = n + gap;
        end
        next = n;
    endtask

    // Counts saturate at 255, and a write naming either end of a link clears
    // both its counts and hides a threshold hit in that cycle. An upset of
    // the count of direction hit in cycle at stops that count reaching THRESH
    // in that cycle and restarts it from zero at the next edge.
    task automatic model_fault_map(input integer hit, input integer at);
        integer     n;
        integer     link;
        integer     direction;
        reg  [63:0] count;
        reg  [19:0] dead;
        reg  [19:0] set;
        reg  [19:0] clear;
        reg  [3:0]  named;
        reg  [7:0]  damaged;
        count = 64'd0;
        dead = 20'd0;
        for (n = 0; n < cycles; n = n + 1) begin
            run_count[n] = count;
            run_dead[n] = dead;
            set = set_at[n];
            clear = clear_at[n];
            damaged = (n == at) ? 8'd1 << hit : 8'd0;
            for (link = 0; link < 4; link = link + 1) begin
                named[link] = |((set_at[n] | clear_at[n]) & ends_of(link));
                if (|(set_at[n] & ends_of(link)))
                    set = set | ends_of(link);
                if (!named[link] && ((count[16*link +: 8] >= thresh_at[n] && !damaged[2*link])
                                     || (count[16*link+8 +: 8] >= thresh_at[n] && !damaged[2*link+1])))
                    set = set | ends_of(link);
                if (|(clear_at[n] & ends_of(link)))
                    clear = clear | ends_of(link);
            end
            named_at[n] = named;
            dead = set | (dead & ~clear);
            for (direction = 0; direction < 8; direction = direction + 1)
                if (named[direction / 2] || damaged[direction])
                    count[8*direction +: 8] = 8'd0;
                else if (error_at[n][direction] && count[8*direction +: 8] != 8'hff)
                    count[8*direction +: 8] = count[8*direction +: 8] + 8'd1;
        end
    endtask

    task automatic build_model;
        integer n;
        model_fault_map(0, -1);
        for (n = 0; n < cycles; n = n + 1) begin
            model_count[n] = run_count[n];
            model_dead[n] = run_dead[n];
        end
    endtask

    // A scenario below THRESH reaches it only by a THRESH written below a
    // running count. With errors continuing, each marking by errors must be
    // followed by THRESH + 1 more errors before the run ends or a write
    // names the link.
    task automatic check_scenario;
        integer n;
        integer link;
        integer rises;
        integer direction;
        reg     running;
        rises = 0;
        for (n = 1; n < cycles; n = n + 1)
            for (link = 0; link < 4; link = link + 1)
                if (model_dead[n][lower_end(link)] && !model_dead[n-1][lower_end(link)]
                    && !(|(set_at[n-1] & ends_of(link)))) begin
                    rises = rises + 1;
                    if (below && n != write_cycle + 1)
                        fail(CHECK_SCENARIO, -1, n, $sformatf("link %0d reaches THRESH without an upset", link));
                    else if (!below && deadline(link, n) < 0)
                        fail(CHECK_SCENARIO, -1, n, $sformatf("link %0d marked dead without THRESH more errors after it", link));
                end
        if (!below && rises == 0)
            fail(CHECK_SCENARIO, -1, 0, "no link is marked dead by its errors");
        if (write_cycle >= 0) begin
            running = 1'b0;
            for (direction = 0; direction < 8; direction = direction + 1)
                if (model_count[write_cycle][8*direction +: 8] < thresh_at[write_cycle - 1]
                    && model_count[write_cycle][8*direction +: 8] >= thresh_at[write_cycle])
                    running = 1'b1;
            if (!running)
                fail(CHECK_SCENARIO, -1, write_cycle, "THRESH is not written below a running count");
        end
    endtask

    // Cycle by which an upset fault map must have marked a link that the
    // reference marks in cycle n, after THRESH + 1 more errors, or -1 if the
    // run does not show it. A negative +bound_slack tightens the bound to
    // show that the bound check can fail.
    function automatic integer deadline(input integer link, input integer n);
        integer start;
        integer j;
        integer direction;
        integer counted;
        integer needed;
        integer best;
        integer limit;
        limit = thresh_at[n - 1];
        start = 0;
        for (j = 0; j < n - 1; j = j + 1)
            if (named_at[j][link])
                start = j + 1;
        best = -1;
        for (direction = 2 * link; direction < 2 * link + 2; direction = direction + 1) begin
            counted = 0;
            for (j = start; j <= n - 2; j = j + 1)
                counted = counted + error_at[j][direction];
            if (counted >= limit) begin
                needed = counted + limit + 1 + bound_slack;
                counted = 0;
                for (j = start; j < cycles && counted < needed; j = j + 1) begin
                    if (j > n - 1 && named_at[j][link])
                        j = cycles;
                    else
                        counted = counted + error_at[j][direction];
                end
                if (counted == needed && j + 1 < cycles && (best < 0 || j + 1 < best))
                    best = j + 1;
            end
        end
        deadline = best;
    endfunction

    // Errors on a direction in cycles start to last
    function automatic integer errors_between(input integer direction, input integer start, input integer last);
        integer j;
        errors_between = 0;
        for (j = start; j <= last; j = j + 1)
            errors_between = errors_between + error_at[j][direction];
    endfunction

    task automatic run_case(input integer flop, input integer at);
        integer n;
        threshold = thresh_at[0];
        rst_n = 1'b0;
        #1 rst_n = 1'b1;
        for (n = 0; n < cycles; n = n + 1) begin
            threshold = thresh_at[n];
            link_error = error_at[n];
            dead_set = set_at[n];
            dead_clear = clear_at[n];
            #2;
            if (n == at)
                flip(flop);
            #2;
            count_reference_trace[n] = count_reference;
            count_upset_trace[n] = count_upset;
            dead_reference_trace[n] = dead_reference;
            dead_upset_trace[n] = dead_upset;
            #1 clk = 1'b1;
            #5 clk = 1'b0;
        end
    endtask

    task automatic check_case(input integer flop, input integer at);
        integer    kind;
        integer    direction;
        integer    bit_index;
        integer    n;
        integer    link;
        integer    due;
        integer    found;
        integer    extra;
        integer    j;
        reg        bad;
        reg [7:0]  count;
        reg [7:0]  expected;
        reg [63:0] expected_all;
        kind = flop_kind(flop);
        direction = flop_direction(flop);
        bit_index = flop_count_bit(flop);
        bad = 1'b0;

        for (n = 0; n < cycles; n = n + 1)
            if (count_reference_trace[n] !== model_count[n] || dead_reference_trace[n] !== model_dead[n]) begin
                fail(CHECK_REFERENCE, flop, at, $sformatf("the fault map without upsets differs in cycle %0d", n));
                n = cycles;
            end

        // The hit count reads its damaged value once and restarts from zero
        count = 8'd0;
        for (n = 0; n < cycles; n = n + 1) begin
            if (n < at)
                expected = model_count[n][8*direction +: 8];
            else if (n == at)
                expected = model_count[n][8*direction +: 8] ^ (bit_index < 0 ? 8'd0 : 8'd1 << bit_index);
            else
                expected = count;
            if (n >= at) begin
                if (named_at[n][direction / 2])
                    count = 8'd0;
                else if (n > at && error_at[n][direction] && count != 8'hff)
                    count = count + 8'd1;
            end
            expected_all = model_count[n];
            expected_all[8*direction +: 8] = expected;
            if (count_upset_trace[n] !== expected_all) begin
                fail(CHECK_COUNT, flop, at, $sformatf("LINKERR of direction %0d reads %0d in cycle %0d, expected %0d",
                                                      direction, count_upset_trace[n][8*direction +: 8], n, expected));
                bad = 1'b1;
                n = cycles;
            end
        end

        for (n = 0; n < cycles; n = n + 1)
            for (link = 0; link < 4; link = link + 1)
                if (dead_upset_trace[n][lower_end(link)] !== dead_upset_trace[n][upper_end(link)]) begin
                    fail(CHECK_BOTH_ENDS, flop, at, $sformatf("the ends of link %0d differ in cycle %0d", link, n));
                    bad = 1'b1;
                    n = cycles;
                    link = 4;
                end

        // Dead bits that the fault map without the upset does not have
        for (n = 0; n < cycles; n = n + 1)
            if (|(dead_upset_trace[n] & ~model_dead[n])) begin
                fail(below ? CHECK_FALSE_MARKING : CHECK_EARLY, flop, at,
                     $sformatf("dead %05h against %05h in cycle %0d", dead_upset_trace[n], model_dead[n], n));
                bad = 1'b1;
                n = cycles;
            end

        if (below && write_cycle < 0) begin
            for (n = 0; n < cycles; n = n + 1)
                if (|(model_dead[n] & ~dead_upset_trace[n])) begin
                    fail(CHECK_MISSED, flop, at, $sformatf("dead %05h against %05h in cycle %0d",
                                                           dead_upset_trace[n], model_dead[n], n));
                    bad = 1'b1;
                    n = cycles;
                end
        end else if (!below) begin
            // Marked dead within THRESH + 1 more errors
            for (n = 1; n < cycles; n = n + 1)
                for (link = 0; link < 4; link = link + 1)
                    if (model_dead[n][lower_end(link)] && !model_dead[n-1][lower_end(link)]
                        && !(|(set_at[n-1] & ends_of(link)))) begin
                        due = deadline(link, n);
                        found = -1;
                        for (j = n; j < cycles && found < 0 && !(j > n && named_at[j-1][link]); j = j + 1)
                            if (dead_upset_trace[j][lower_end(link)] && dead_upset_trace[j][upper_end(link)])
                                found = j;
                        extra = (found < 0 || direction / 2 != link) ? 0 :
                                errors_between(direction, n - 1, found - 2);
                        if (found >= 0 && direction / 2 == link && extra - thresh_at[n-1] > latest[kind])
                            latest[kind] = extra - thresh_at[n-1];
                        if (due >= 0 && (found < 0 || found > due)) begin
                            fail(CHECK_BOUND, flop, at, found < 0 ?
                                 $sformatf("link %0d, marked in cycle %0d without the upset, is never marked", link, n) :
                                 $sformatf("link %0d is marked in cycle %0d after %0d more errors than without the upset (cycle %0d)",
                                           link, found, extra, n));
                            bad = 1'b1;
                        end
                    end
        end

        // After THRESH written below a running count, the hit count restarts
        // and its link is marked only when a count reaches THRESH again
        if (write_cycle >= 0) begin
            model_fault_map(direction, at);
            for (n = 0; n < cycles; n = n + 1)
                if (dead_upset_trace[n] !== run_dead[n]) begin
                    fail(CHECK_LIMIT_WRITE, flop, at, $sformatf("dead %05h against %05h in cycle %0d (THRESH written in cycle %0d)",
                                                               dead_upset_trace[n], run_dead[n], n, write_cycle));
                    bad = 1'b1;
                    n = cycles;
                end
        end

        if (bad)
            failed[kind] = failed[kind] + 1;
    endtask

    // Every target flop flipped once in every cycle of the window
    task automatic sweep;
        integer flop;
        integer at;
        integer kind;
        reg     used [0:KINDS-1];
        build_model();
        check_scenario();
        for (kind = 0; kind < KINDS; kind = kind + 1)
            used[kind] = 1'b0;
        for (flop = 0; flop < FLOP_COUNT; flop = flop + 1)
            if (targets[flop_direction(flop)]) begin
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
    task automatic below_scenario(input integer limit);
        integer span;
        integer direction;
        integer placed;
        integer n;
        span = (limit <= 4) ? 20 : limit + limit / 4 + 8;
        begin_scenario("fewer errors than THRESH on every direction", limit, span + 10, 1'b1, 8'hff);
        for (direction = 0; direction < 8; direction = direction + 1)
            for (placed = 0; placed < limit - 1; placed = placed + 1) begin
                n = 2 + random_below(span);
                while (error_at[n][direction])
                    n = 2 + random_below(span);
                error_at[n][direction] = 1'b1;
            end
        open_window(0, span + 5);
        sweep();
    endtask

    // Each link: errors, DEAD_CLR of one end, errors, DEAD_SET of the other,
    // errors while dead, DEAD_CLR in the cycle of an error, DEAD_SET and
    // DEAD_CLR together, DEAD_CLR and errors again. Each time fewer than
    // THRESH errors follow the last write.
    task automatic write_scenario(input integer limit);
        integer link;
        integer n;
        integer lower;
        integer upper;
        integer next_lower;
        integer next_upper;
        begin_scenario("fewer errors than THRESH between DEAD_SET and DEAD_CLR writes", limit,
                       16 + 10 * limit, 1'b1, 8'hff);
        for (link = 0; link < 4; link = link + 1) begin
            lower = lower_end(link);
            upper = upper_end(link);
            n = 2 + link;

            errors_from(2 * link, n, limit - 1, 2, next_lower);
            errors_from(2 * link + 1, n + 1, limit - 1, 2, next_upper);
            n = (next_lower > next_upper ? next_lower : next_upper) + 1;
            clear_at[n][lower] = 1'b1;

            errors_from(2 * link, n + 1, limit - 1, 2, next_lower);
            errors_from(2 * link + 1, n + 1, limit - 1, 1, next_upper);
            n = (next_lower > next_upper ? next_lower : next_upper) + 1;
            set_at[n][upper] = 1'b1;

            errors_from(2 * link, n + 1, limit, 1, next_lower);
            n = next_lower - 1;
            clear_at[n][upper] = 1'b1;

            errors_from(2 * link + 1, n + 1, limit - 1, 2, next_upper);
            n = next_upper + 1;
            set_at[n][lower] = 1'b1;
            clear_at[n][lower] = 1'b1;
            clear_at[n + 2][upper] = 1'b1;

            errors_from(2 * link, n + 3, limit - 1, 2, next_lower);
        end
        open_window(0, cycles - 4);
        sweep();
    endtask

    // Errors on one direction in two cycles of every three
    task automatic continuing_scenario(input integer limit, input integer direction);
        integer n;
        integer marked;
        begin_scenario($sformatf("errors continuing on direction %0d", direction), limit, 16 + 3 * limit + 3, 1'b0,
                       8'd1 << direction);
        for (n = 3; n < cycles; n = n + 1)
            error_at[n][direction] = (n % 3 != 0);
        marked = 3 + (3 * limit - 1) / 2 + 2;
        open_window(0, marked + 3);
        sweep();
    endtask

    // Errors on every cycle saturate the count at 255 long after the link is
    // dead, and a DEAD_CLR then revives the link while they go on.
    task automatic saturated_scenario(input integer limit, input integer direction);
        integer n;
        begin_scenario($sformatf("count saturated on direction %0d", direction), limit, 290 + 2 * limit, 1'b0,
                       8'd1 << direction);
        for (n = 3; n < cycles; n = n + 1)
            error_at[n][direction] = 1'b1;
        clear_at[275][upper_end(direction / 2)] = 1'b1;
        open_window(250, 282);
        sweep();
    endtask

    // THRESH written below a running count while errors go on. On even
    // directions an error arrives in the cycle in which the new THRESH
    // reaches the fault map, and on odd ones none does.
    task automatic continuing_write_scenario(input integer limit, input integer direction);
        integer n;
        integer counted;
        integer write;
        begin_scenario($sformatf("errors continuing on direction %0d, THRESH written from %0d below the count",
                                 direction, 2 * limit + 4),
                       limit, MAX_CYCLES - 4, 1'b0, 8'd1 << direction);
        for (n = 3; n < MAX_CYCLES; n = n + 1)
            error_at[n][direction] = (n % 3 != 0);
        write = -1;
        counted = 0;
        for (n = 3; n < 100 && write < 0; n = n + 1) begin
            if (counted >= limit + 2 && error_at[n][direction] == (direction % 2 == 0))
                write = n;
            counted = counted + error_at[n][direction];
        end
        if (write < 0)
            $fatal(1, "COUNTER no cycle for the THRESH write on direction %0d", direction);
        cycles = write + 3 * limit + 16;
        write_thresh(write, 2 * limit + 4, limit);
        open_window(0, write + 3);
        sweep();
    endtask

    // THRESH written below the counts after the errors have stopped. The
    // links H0 and H1 reach it on one direction only, V0 and V1 on both.
    task automatic stopped_write_scenario(input integer limit);
        integer span;
        integer link;
        integer direction;
        integer number;
        integer placed;
        integer n;
        span = 20;
        begin_scenario($sformatf("errors stopped, THRESH written from %0d below the counts", limit + 3),
                       limit, span + 16, 1'b1, 8'hff);
        for (link = 0; link < 4; link = link + 1)
            for (direction = 2 * link; direction < 2 * link + 2; direction = direction + 1) begin
                number = (direction % 2 == 0) ? limit + 1 : (link < 2) ? limit - 1 : limit + 2;
                for (placed = 0; placed < number; placed = placed + 1) begin
                    n = 2 + random_below(span);
                    while (error_at[n][direction])
                        n = 2 + random_below(span);
                    error_at[n][direction] = 1'b1;
                end
            end
        write_thresh(span + 4, limit + 3, limit);
        open_window(0, span + 8);
        sweep();
    endtask

    integer kind;
    integer check;
    integer index;
    integer direction;
    integer total;
    integer limits [0:4];

    initial begin
        seed = 1;
        void'($value$plusargs("shown=%d", shown));
        void'($value$plusargs("bound_slack=%d", bound_slack));
        limits[0] = 1;
        limits[1] = 2;
        limits[2] = 3;
        limits[3] = 4;
        limits[4] = 255;
        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            injections[kind] = 0;
            cases[kind] = 0;
            failed[kind] = 0;
            latest[kind] = -1000000;
        end
        for (check = 0; check < CHECKS; check = check + 1)
            failures[check] = 0;

        for (index = 0; index < 5; index = index + 1) begin
            below_scenario(limits[index]);
            if (limits[index] <= 4)
                write_scenario(limits[index]);
            for (direction = 0; direction < 8; direction = direction + 1)
                continuing_scenario(limits[index], direction);
        end
        for (index = 0; index < 4; index = index + 1) begin
            stopped_write_scenario(limits[index]);
            for (direction = 0; direction < 8; direction = direction + 1)
                continuing_write_scenario(limits[index], direction);
        end
        for (direction = 0; direction < 8; direction = direction + 1) begin
            saturated_scenario(1, direction);
            saturated_scenario(4, direction);
        end

        for (kind = 0; kind < KINDS; kind = kind + 1) begin
            if (injections[kind] == 0)
                $display("COUNTER fault map %s: no such flop", kind_name(kind));
            else
                $display("COUNTER fault map %s: %0d injections in %0d cases, %0d failed, markings at most THRESH %s %0d errors late (bound THRESH + 1)",
                         kind_name(kind), injections[kind], cases[kind], failed[kind],
                         latest[kind] < 0 ? "-" : "+", latest[kind] < 0 ? -latest[kind] : latest[kind]);
        end
        total = 0;
        for (check = 0; check < CHECKS; check = check + 1) begin
            $display("COUNTER CHECK %s failed %0d", check_name(check), failures[check]);
            total = total + failures[check];
        end
        if (total == 0)
            $display("COUNTER FAULT MAP PASS");
        else
            $display("COUNTER FAULT MAP FAIL %0d", total);
        $finish;
    end

endmodule
