// Single-event upsets on the link error and heartbeat counter flops of a replayed top netlist
`timescale 1ns / 1ps

module upset_counters_inject;

`include "upset_counters_targets.vh"

    // Heartbeats toggle every 16 cycles in the counters run, so this wait
    // always finds one
    localparam integer TOGGLE_WAIT = 64;

    integer seed;
    integer gap;
    integer only_class;
    real    start_ns;
    real    end_ns;
    integer log_file;
    reg [8*256-1:0] log_name;

    integer cycle;
    real    period_ns;
    integer order [0:TARGETS-1];
    integer target_class [0:TARGETS-1];
    integer hits [0:TARGETS-1];
    integer toggle_hits [0:TARGETS-1];
    integer per_class [0:CLASSES-1];
    integer class_flops [0:CLASSES-1];
    integer class_toggles [0:CLASSES-1];
    integer selected;
    integer position;
    integer sweeps;
    integer total;
    integer missed;
    integer target;
    integer class_index;
    integer monitor;
    integer wait_cycles;
    integer waited;
    integer swap;
    integer k;
    reg     value;
    reg     toggled;
    reg     want_toggle;
    integer phase;

    always @(posedge `UPSET_MAIN_CLOCK)
        cycle = cycle + 1;

    initial begin
        if (!$value$plusargs("upset_seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("upset_gap=%d", gap))
            gap = 3;
        if (!$value$plusargs("upset_class=%d", only_class))
            only_class = -1;
        if (!$value$plusargs("upset_log=%s", log_name) || !$value$plusargs("upset_start_ns=%f", start_ns)
            || !$value$plusargs("upset_end_ns=%f", end_ns)) begin
            $display("UPSET FAIL +upset_log=, +upset_start_ns= and +upset_end_ns= are required");
            $finish;
        end
        log_file = $fopen(log_name, "w");

        cycle = 0;
        total = 0;
        sweeps = 0;
        phase = 0;
        for (k = 0; k < CLASSES; k = k + 1) begin
            per_class[k] = 0;
            class_flops[k] = 0;
            class_toggles[k] = 0;
        end
        selected = 0;
        for (k = 0; k < TARGETS; k = k + 1) begin
            hits[k] = 0;
            toggle_hits[k] = 0;
            target_info(k, class_index, monitor);
            target_class[k] = class_index;
            class_flops[class_index] = class_flops[class_index] + 1;
            if (only_class < 0 || class_index == only_class) begin
                order[selected] = k;
                selected = selected + 1;
            end
        end

        // Flops in a shuffled order, swept again and again through the window
        for (k = selected - 1; k > 0; k = k - 1) begin
            position = {$random(seed)} % (k + 1);
            swap = order[k];
            order[k] = order[position];
            order[position] = swap;
        end

        while ($realtime < start_ns)
            @(posedge `UPSET_MAIN_CLOCK);
        period_ns = $realtime;
        @(posedge `UPSET_MAIN_CLOCK);
        period_ns = $realtime - period_ns;
        phase = 1;
        position = 0;

        while (phase == 1) begin
            wait_cycles = 1 + {$random(seed)} % (2 * gap - 1);
            repeat (wait_cycles)
                @(posedge `UPSET_MAIN_CLOCK);
            target = order[position];
            target_info(target, class_index, monitor);

            // Every other hit of a pin register lands in the cycle in which its
            // monitor detects a toggle, where an upset can hide that toggle
            want_toggle = class_index == PIN_CLASS && hits[target] % 2 == 0;
            #2;
            toggled = 1'b0;
            if (monitor >= 0)
                monitor_toggled(monitor, toggled);
            waited = 0;
            while (want_toggle && !toggled && waited < TOGGLE_WAIT) begin
                @(posedge `UPSET_MAIN_CLOCK);
                #2;
                monitor_toggled(monitor, toggled);
                waited = waited + 1;
            end

            // The flop must be let go before the window ends
            if ($realtime + 3 * period_ns > end_ns) begin
                phase = 2;
            end else begin
                target_read(target, value);
                target_force(target, ~value);
                $fwrite(log_file, "cycle %0d time %0d ns target %0d %0s class %0s%0s\n", cycle, $rtoi($realtime),
                        target, target_name(target), class_name(class_index),
                        toggled ? " while a toggle is detected" : "");
                hits[target] = hits[target] + 1;
                per_class[class_index] = per_class[class_index] + 1;
                total = total + 1;
                if (toggled) begin
                    toggle_hits[target] = toggle_hits[target] + 1;
                    class_toggles[class_index] = class_toggles[class_index] + 1;
                end

                // Held until the flop's next edge, which loads its next state from the upset value
                @(posedge `UPSET_MAIN_CLOCK);
                #2;
                target_release(target);

                position = position + 1;
                if (position == selected) begin
                    position = 0;
                    sweeps = sweeps + 1;
                end
            end
        end
    end

    // Every flop must have been hit, and every pin register once in a toggle cycle
    final begin
        missed = 0;
        for (k = 0; k < TARGETS; k = k + 1) begin
            if (only_class >= 0 && target_class[k] != only_class)
                continue;
            if (hits[k] == 0) begin
                $fwrite(log_file, "UPSET MISSED %0s was never hit\n", target_name(k));
                missed = missed + 1;
            end else if (target_class[k] == PIN_CLASS && toggle_hits[k] == 0) begin
                $fwrite(log_file, "UPSET MISSED %0s was never hit while a toggle is detected\n", target_name(k));
                missed = missed + 1;
            end
        end
        if (phase == 0)
            $fwrite(log_file, "UPSET FAIL the replay ended before the window\n");
        if (phase == 1)
            $fwrite(log_file, "UPSET FAIL the replay ended inside the window\n");
        for (k = 0; k < CLASSES; k = k + 1)
            $fwrite(log_file, "UPSET CLASS %0s: %0d upsets over %0d flops, %0d while a toggle is detected\n",
                    class_name(k), per_class[k], class_flops[k], class_toggles[k]);
        $fwrite(log_file, "UPSET TOTAL %0d upsets in %0d cycles, %0d full sweeps, %0d flops missed\n", total, cycle,
                sweeps, missed);
        $fclose(log_file);
    end

endmodule
