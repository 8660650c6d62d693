// Upsets in the stored route words of the replayed router netlist
`timescale 1ns / 1ps

module upset_routes;

`include "upset_route_targets.vh"

    localparam integer FRONT = DEPTH;
    localparam integer SLOTS = DEPTH + 1;

    integer seed;
    integer gap;
    integer start;
    integer double;
    integer limit;
    integer slots;
    integer only_vc;
    integer only_bit;
    integer once_per_port;
    reg [4:0] port_hit;
    integer log_file;
    reg [8*256-1:0] log_name;

    integer cycle;
    integer total;
    integer front_upsets;
    integer buffer_upsets;
    integer front_covered;
    integer buffer_covered;
    reg     covered [0:16*WORDS-1];

    integer candidates [0:WORDS-1];
    integer fresh [0:WORDS-1];
    integer candidate_count;
    integer fresh_count;
    integer word;
    integer bit_index;
    integer second_bit;
    integer pick;
    integer k;
    integer live;
    reg [15:0] value;

    always @(posedge upset_replay.clk_noc)
        cycle = cycle + 1;

    // A word is live while it holds the route of a head that has not left.
    // The buffer entry at the read pointer is not read again once the front
    // copy holds its word, so only the entries behind it count.
    task word_live(input integer word, output integer live);
        reg [STATE_WIDTH-1:0] state;
        reg [6:0]             front;
        reg [2:0]             marks;
        reg [1:0]             flags;
        reg [DEPTH-1:0]       read_pointer;
        reg [COUNT_WIDTH-1:0] count;
        integer               read_index;
        integer               offset;
        integer               slot;
        integer               e;
        begin
            slot = word % SLOTS;
            vc_read(word / SLOTS, state, front);
            if (slot == FRONT) begin
                live = front[6] && !front[5] && front[4] && front[1] && !front[0];
            end else begin
                entry_read(word / SLOTS, slot, marks, flags);
                read_pointer = state[STATE_WIDTH-DEPTH-1 -: DEPTH];
                count = state[STATE_WIDTH-2*DEPTH-1 -: COUNT_WIDTH];
                read_index = 0;
                for (e = 0; e < DEPTH; e = e + 1)
                    if (read_pointer[e])
                        read_index = e;
                offset = (slot - read_index + DEPTH) % DEPTH;
                live = offset >= 1 && offset < count && marks[2] && flags[1] && !flags[0];
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("upset_seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("upset_gap=%d", gap))
            gap = 4;
        if (!$value$plusargs("upset_start=%d", start))
            start = 16;
        if (!$value$plusargs("upset_double=%d", double))
            double = 0;
        if (!$value$plusargs("upset_count=%d", limit))
            limit = -1;

        // 1 for the buffer entries, 2 for the front copies, 3 for both
        if (!$value$plusargs("upset_slots=%d", slots))
            slots = 3;

        // A fixed VC and bit, and at most one upset per input port
        if (!$value$plusargs("upset_vc=%d", only_vc))
            only_vc = -1;
        if (!$value$plusargs("upset_bit=%d", only_bit))
            only_bit = -1;
        if (!$value$plusargs("upset_once_per_port=%d", once_per_port))
            once_per_port = 0;

        if (!$value$plusargs("upset_log=%s", log_name)) begin
            $display("UPSET FAIL +upset_log= is required");
            $finish;
        end
        log_file = $fopen(log_name, "w");

        cycle = 0;
        total = 0;
        front_upsets = 0;
        buffer_upsets = 0;
        held = {WORDS{1'b0}};
        port_hit = 5'd0;
        for (k = 0; k < 16 * WORDS; k = k + 1)
            covered[k] = 1'b0;

        wait (cycle >= start);
        while (limit < 0 || total < limit) begin
            repeat (1 + {$random(seed)} % (2 * gap - 1))
                @(posedge upset_replay.clk_noc);
            #2;

            // Live words, and those with a bit not yet flipped
            candidate_count = 0;
            fresh_count = 0;
            for (word = 0; word < WORDS; word = word + 1) begin
                word_live(word, live);
                if (word % SLOTS == FRONT ? !slots[1] : !slots[0])
                    live = 0;
                if (only_vc >= 0 && (word / SLOTS) % 2 != only_vc)
                    live = 0;
                if (once_per_port != 0 && port_hit[word / SLOTS / 2])
                    live = 0;
                if (live && !held[word]) begin
                    candidates[candidate_count] = word;
                    candidate_count = candidate_count + 1;
                    pick = 0;
                    for (k = 0; k < 16; k = k + 1)
                        if (!covered[16 * word + k] && (only_bit < 0 || k == only_bit))
                            pick = 1;
                    if (pick) begin
                        fresh[fresh_count] = word;
                        fresh_count = fresh_count + 1;
                    end
                end
            end

            if (candidate_count > 0) begin
                if (fresh_count > 0) begin
                    word = fresh[{$random(seed)} % fresh_count];
                    bit_index = {$random(seed)} % 16;
                    while (covered[16 * word + bit_index])
                        bit_index = (bit_index + 1) % 16;
                end else begin
                    word = candidates[{$random(seed)} % candidate_count];
                    bit_index = {$random(seed)} % 16;
                end
                if (only_bit >= 0)
                    bit_index = only_bit;

                // Flip the bit, and a second one only to show that the check fails
                word_read(word, value);
                word_force(word, bit_index, !value[bit_index]);
                second_bit = -1;
                if (double != 0) begin
                    second_bit = (bit_index + 1 + {$random(seed)} % 15) % 16;
                    word_force(word, second_bit, !value[second_bit]);
                end
                held[word] = 1'b1;
                port_hit[word / SLOTS / 2] = 1'b1;

                covered[16 * word + bit_index] = 1'b1;
                total = total + 1;
                if (word % SLOTS == FRONT)
                    front_upsets = front_upsets + 1;
                else
                    buffer_upsets = buffer_upsets + 1;
                if (word % SLOTS == FRONT)
                    $fwrite(log_file, "cycle %0d port %0d vc %0d front bit %0d%0s\n", cycle, word / SLOTS / 2,
                            (word / SLOTS) % 2, bit_index, second_bit >= 0 ? " with a second bit" : "");
                else
                    $fwrite(log_file, "cycle %0d port %0d vc %0d entry %0d bit %0d%0s\n", cycle, word / SLOTS / 2,
                            (word / SLOTS) % 2, word % SLOTS, bit_index, second_bit >= 0 ? " with a second bit" : "");
            end
        end
    end

    final begin
        front_covered = 0;
        buffer_covered = 0;
        for (k = 0; k < 16 * WORDS; k = k + 1)
            if (covered[k]) begin
                if ((k / 16) % SLOTS == FRONT)
                    front_covered = front_covered + 1;
                else
                    buffer_covered = buffer_covered + 1;
            end
        $fwrite(log_file, "UPSET ROUTES front copies: %0d upsets, %0d of %0d bits hit\n", front_upsets,
                front_covered, 16 * WORDS / SLOTS);
        $fwrite(log_file, "UPSET ROUTES buffer entries: %0d upsets, %0d of %0d bits hit\n", buffer_upsets,
                buffer_covered, 16 * WORDS - 16 * WORDS / SLOTS);
        $fwrite(log_file, "UPSET TOTAL %0d upsets in %0d cycles\n", total, cycle);
        $fclose(log_file);
    end

endmodule
