// Input side of one router port.
// E1 registers the pins, and the flit is corrected on its way to its VC buffer
// at E2, where a head also starts its route lookup. Each VC keeps triplicated
// pointers, packet state and a count of free entries not yet announced, which
// is refilled from the free entries while the port is down and paid out as
// credit pulses once it is up. When the port goes down with a packet open, the
// VC closes it with a synthetic poisoned tail behind the flits it already holds.
// The entry at the front of each VC is mirrored in registers, with its route
// word corrected on the way in, so that allocation starts from flops.
module noc_input_unit #(
    parameter DEPTH = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        hold,
    input  wire        ready_allow,

    input  wire        rx_valid,
    input  wire        rx_vc,
    input  wire        rx_head,
    input  wire        rx_tail,
    input  wire        rx_poison,
    input  wire [38:0] rx_flit,
    output wire [1:0]  rx_credit,
    output wire        ready,
    input  wire        peer_ready,
    output wire        up,
    output wire        up_next,

    input  wire        sram_allow,
    output wire        sram_men,
    output wire [7:0]  sram_addr,
    input  wire [15:0] sram_dout,
    output wire [15:0] sram_data,

    input  wire        write_now,
    input  wire [7:0]  write_address,
    input  wire [15:0] write_data,

    output wire [1:0]  front_valid,
    output wire [1:0]  front_head,
    output wire [1:0]  front_tail,
    output wire [1:0]  front_poison,
    output wire [1:0]  front_ready,
    output wire [1:0]  front_unusable,
    output wire [1:0]  front_damaged,
    output wire [21:0] front_route,
    input  wire [5:0]  pop,
    input  wire        route_discard,

    output wire [38:0] read_flit,
    output wire        read_uncorrectable,

    output reg         event_corrected,
    output reg         event_uncorrectable,
    output reg         event_discard,
    output reg         event_table
);

    localparam COUNT_WIDTH  = (DEPTH <= 3) ? 2 : (DEPTH <= 7) ? 3 : 4;
    localparam STATE_WIDTH  = 2*DEPTH + 3*COUNT_WIDTH + 3;
    localparam DEPART_WIDTH = DEPTH + 3*COUNT_WIDTH + 2;
    localparam FRONT_WIDTH  = 7;

    localparam [DEPTH-1:0]       FIRST = 1;
    localparam [COUNT_WIDTH-1:0] FULL  = DEPTH;

    // Port state
    assign up_next = ready && peer_ready && !hold;

    noc_tmr_reg #(
        .WIDTH(2)
    ) u_port (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({ready_allow, up_next}),
        .q({ready, up})
    );

    // E1
    wire        e1_valid;
    wire        e1_vc;
    wire        e1_head;
    wire        e1_tail;
    wire        e1_poison;
    reg  [38:0] e1_flit;

    // A flit presented while the port is down is ignored
    noc_tmr_reg #(
        .WIDTH(5)
    ) u_e1 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({rx_valid && up && !hold, rx_vc, rx_head, rx_tail, rx_poison}),
        .q({e1_valid, e1_vc, e1_head, e1_tail, e1_poison})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            e1_flit <= 39'd0;
        else
            e1_flit <= rx_flit;
    end

    // Input correction
    wire [38:0] flit;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  syndrome;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        single_error;
    wire        double_error;

    noc_secded39_dec u_check (
        .codeword(e1_flit),
        .corrected(flit),
        .syndrome(syndrome),
        .error_corrected(single_error),
        .error_uncorrectable(double_error)
    );

    wire accept = e1_valid;

    // Route lookup
    wire                   store_enable;
    wire                   store_vc;
    wire [DEPTH-1:0]       store_slot;
    wire [15:0]            store_route;
    wire                   store_unusable;
    wire                   table_error;
    wire [1:0]             head_written;
    wire [2*DEPTH-1:0]     write_pointers;

    assign sram_men  = sram_allow && accept && e1_head;
    assign sram_addr = flit[7:0];

    noc_route_lookup #(
        .DEPTH(DEPTH)
    ) u_lookup (
        .clk(clk),
        .rst_n(rst_n),
        .hold(hold),
        .start(|head_written),
        .start_vc(e1_vc),
        .start_slot(e1_vc ? write_pointers[DEPTH +: DEPTH] : write_pointers[0 +: DEPTH]),
        .start_address(flit[7:0]),
        .write_now(write_now),
        .write_address(write_address),
        .write_data(write_data),
        .sram_dout(sram_dout),
        .sram_data(sram_data),
        .store_enable(store_enable),
        .store_vc(store_vc),
        .store_slot(store_slot),
        .store_route(store_route),
        .store_unusable(store_unusable),
        .table_error(table_error)
    );

    // Buffers and VC state
    wire [1:0]             counted_drop;
    wire [77:0]            buffer_flits;
    wire                   read_vc;
    wire                   read_synthetic;
    wire [5:0]             pulse;
    wire [1:0]             front_synthetic;

    genvar v;
    genvar a;
    genvar k;
    generate
        for (v = 0; v < 2; v = v + 1) begin : g_vc
            wire [DEPTH-1:0]       write_pointer;
            wire [DEPTH-1:0]       read_pointer;
            wire [COUNT_WIDTH-1:0] count;
            wire                   open;
            wire                   dropping;
            wire                   pending;
            wire [COUNT_WIDTH-1:0] remaining;
            wire [COUNT_WIDTH-1:0] owed;

            reg  [DEPTH-1:0]       write_pointer_next;
            reg                    open_next;
            reg                    dropping_next;

            // Front copy
            wire        front_is_valid;
            wire        front_is_synthetic;
            wire [2:0]  front_marks;
            wire        front_is_ready;
            wire        front_is_unusable;
            reg  [15:0] front_word;

            wire from_lookup = store_enable && (store_vc == v);

            // Arrival
            wire here      = accept && (e1_vc == v);
            wire full      = (count == FULL);
            wire head_ok   = here && e1_head && !double_error && !full && !pending;
            wire head_drop = here && e1_head && !head_ok;
            wire body_ok   = here && !e1_head && open && !dropping && !full;
            wire body_drop = here && !e1_head && !body_ok;
            wire write     = head_ok || body_ok;

            // A flit dropped into a free entry still cost its sender a credit
            wire returned  = (head_drop || body_drop) && !full;
            wire tail_lost = body_drop && open && !dropping && full && e1_tail;

            // A flit sent in the last cycle up is still stored, and the close
            // of a port going down goes behind it
            wire open_after = head_ok ? !e1_tail
                            : (body_ok && e1_tail) || tail_lost ? 1'b0
                            : open;
            wire close_now  = (!up && open_after) || tail_lost;

            wire [2:0] write_marks = {e1_head, e1_tail, e1_poison || double_error};

            assign head_written[v] = head_ok;
            assign counted_drop[v] = head_drop || (body_drop && (full || (!open && !dropping)));

            // Arrival state
            always @(*) begin
                write_pointer_next = write_pointer;
                if (write)
                    write_pointer_next = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

                open_next = open_after && up;

                dropping_next = dropping;
                if (!up)
                    dropping_next = 1'b1;
                else if (here && e1_head)
                    dropping_next = head_drop && !e1_tail;
                else if (here && dropping && e1_tail)
                    dropping_next = 1'b0;

                if (hold) begin
                    write_pointer_next = FIRST;
                    open_next          = 1'b0;
                    dropping_next      = 1'b0;
                end
            end

            // The front route word is checked in every cycle. A single upset
            // blocks the head for one cycle while the corrected word reloads.
            wire [15:0] front_repaired;
            wire [4:0]  front_syndrome;
            /* verilator lint_off UNUSEDSIGNAL */
            wire        front_fixed;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        front_lost;

            noc_secded16_dec u_front_check (
                .codeword(front_word),
                .corrected(front_repaired),
                .syndrome(front_syndrome),
                .error_corrected(front_fixed),
                .error_uncorrectable(front_lost)
            );

            // Entry behind the front, read for the case that the front leaves
            wire [DEPTH-1:0] behind = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            wire [2:0]       behind_marks;
            wire [15:0]      behind_word;
            wire             behind_ready;
            wire             behind_unusable;
            wire [15:0]      behind_repaired;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [4:0]       behind_syndrome;
            wire             behind_fixed;
            /* verilator lint_on UNUSEDSIGNAL */
            wire             behind_lost;

            noc_secded16_dec u_behind_check (
                .codeword(behind_word),
                .corrected(behind_repaired),
                .syndrome(behind_syndrome),
                .error_corrected(behind_fixed),
                .error_uncorrectable(behind_lost)
            );

            // Front entry as it stands after this edge, if the front stays
            wire        write_front = write && |(write_pointer & read_pointer);
            wire        store_front = from_lookup && |(store_slot & read_pointer);
            wire [2:0]  stay_marks  = write_front ? write_marks : front_marks;
            wire        stay_ready  = !write_front && (store_front || front_is_ready);
            wire        stay_unusable = write_front ? 1'b0
                                      : store_front ? store_unusable
                                      : front_is_unusable || (front_is_ready && front_lost);
            wire [15:0] stay_word   = store_front ? store_route : front_repaired;

            // and if it moves on to the entry behind
            wire        write_behind = write && |(write_pointer & behind);
            wire        store_behind = from_lookup && |(store_slot & behind);
            wire [2:0]  next_marks   = write_behind ? write_marks : behind_marks;
            wire        next_ready   = !write_behind && (store_behind || behind_ready);
            wire        next_unusable = write_behind ? 1'b0
                                      : store_behind ? store_unusable
                                      : behind_unusable || (behind_ready && behind_lost);
            wire [15:0] next_word    = store_behind ? store_route : behind_repaired;

            // Departure state, worked out for both outcomes of the grant so
            // that the late grant only picks one in a kept select
            wire synthetic = pending && (remaining == {COUNT_WIDTH{1'b0}});
            wire [DEPART_WIDTH+FRONT_WIDTH-1:0] depart_idle;
            wire [DEPART_WIDTH+FRONT_WIDTH-1:0] depart_pop;
            wire [15:0] word_idle;
            wire [15:0] word_pop;

            for (a = 0; a < 2; a = a + 1) begin : g_outcome
                wire pop_buffer = (a == 1) && !synthetic;
                wire pop_close  = (a == 1) && synthetic;

                wire [1:0] freed = {1'b0, pop_buffer} + {1'b0, returned};
                wire       pay   = up_next && ((freed != 2'd0) || (owed != {COUNT_WIDTH{1'b0}}));

                reg [DEPTH-1:0]       read_pointer_next;
                reg [COUNT_WIDTH-1:0] count_next;
                reg                   pending_next;
                reg [COUNT_WIDTH-1:0] remaining_next;
                reg [COUNT_WIDTH-1:0] owed_next;

                always @(*) begin
                    read_pointer_next = read_pointer;
                    if (pop_buffer)
                        read_pointer_next = behind;
                    count_next = count + {{(COUNT_WIDTH-1){1'b0}}, write} - {{(COUNT_WIDTH-1){1'b0}}, pop_buffer};

                    pending_next   = pending;
                    remaining_next = remaining;
                    if (close_now) begin
                        pending_next   = 1'b1;
                        remaining_next = count_next;
                    end else if (pop_close) begin
                        pending_next = 1'b0;
                    end else if (pending && pop_buffer && (remaining != {COUNT_WIDTH{1'b0}})) begin
                        remaining_next = remaining - 1'b1;
                    end

                    if (up_next)
                        owed_next = owed + {{(COUNT_WIDTH-2){1'b0}}, freed} - {{(COUNT_WIDTH-1){1'b0}}, pay};
                    else
                        owed_next = FULL - count_next;

                    if (hold) begin
                        read_pointer_next = FIRST;
                        count_next        = {COUNT_WIDTH{1'b0}};
                        pending_next      = 1'b0;
                        remaining_next    = {COUNT_WIDTH{1'b0}};
                        owed_next         = FULL;
                    end
                end

                // Front copy after this edge
                wire synthetic_next = pending_next && (remaining_next == {COUNT_WIDTH{1'b0}});
                wire valid_next     = synthetic_next || (count_next != {COUNT_WIDTH{1'b0}});
                wire [FRONT_WIDTH-1:0] front_next = pop_buffer
                    ? {valid_next, synthetic_next, next_marks, next_ready, next_unusable}
                    : {valid_next, synthetic_next, stay_marks, stay_ready, stay_unusable};

                if (a == 1) begin : g_pop
                    assign depart_pop = {read_pointer_next, count_next, pending_next,
                                         remaining_next, owed_next, front_next, pay};
                    assign word_pop   = pop_buffer ? next_word : stay_word;
                end else begin : g_idle
                    assign depart_idle = {read_pointer_next, count_next, pending_next,
                                          remaining_next, owed_next, front_next, pay};
                    assign word_idle   = stay_word;
                end
            end

            // Each copy of the VC state follows its own copy of the grant
            wire [STATE_WIDTH-1:0] state_copy [0:2];
            wire [FRONT_WIDTH-1:0] front_copy [0:2];

            for (k = 0; k < 3; k = k + 1) begin : g_copy
                wire [DEPTH-1:0]       read_pointer_next;
                wire [COUNT_WIDTH-1:0] count_next;
                wire                   pending_next;
                wire [COUNT_WIDTH-1:0] remaining_next;
                wire [COUNT_WIDTH-1:0] owed_next;
                wire [FRONT_WIDTH-1:0] front_next;

                noc_select #(
                    .WIDTH(DEPART_WIDTH + FRONT_WIDTH)
                ) u_depart (
                    .a(depart_idle),
                    .b(depart_pop),
                    .pick_b(pop[2*k + v]),
                    .y({read_pointer_next, count_next, pending_next, remaining_next, owed_next,
                        front_next, pulse[2*k + v]})
                );

                noc_tmr_copy #(
                    .WIDTH(STATE_WIDTH),
                    .RESET_VALUE({FIRST, FIRST, {(STATE_WIDTH-2*DEPTH-COUNT_WIDTH){1'b0}}, FULL})
                ) u_state (
                    .clk(clk),
                    .rst_n(rst_n),
                    .enable(1'b1),
                    .d({write_pointer_next, read_pointer_next, count_next, open_next,
                        dropping_next, pending_next, remaining_next, owed_next}),
                    .voted({write_pointer, read_pointer, count, open,
                            dropping, pending, remaining, owed}),
                    .q(state_copy[k])
                );

                noc_tmr_copy #(
                    .WIDTH(FRONT_WIDTH)
                ) u_front (
                    .clk(clk),
                    .rst_n(rst_n),
                    .enable(1'b1),
                    .d(front_next),
                    .voted({front_is_valid, front_is_synthetic, front_marks,
                            front_is_ready, front_is_unusable}),
                    .q(front_copy[k])
                );
            end

            noc_vote #(
                .WIDTH(STATE_WIDTH)
            ) u_state_vote (
                .a(state_copy[0]),
                .b(state_copy[1]),
                .c(state_copy[2]),
                .y({write_pointer, read_pointer, count, open,
                    dropping, pending, remaining, owed})
            );

            noc_vote #(
                .WIDTH(FRONT_WIDTH)
            ) u_front_vote (
                .a(front_copy[0]),
                .b(front_copy[1]),
                .c(front_copy[2]),
                .y({front_is_valid, front_is_synthetic, front_marks,
                    front_is_ready, front_is_unusable})
            );

            // The route word has one copy under SEC-DED, so it follows the
            // voted grant rather than any single copy
            wire        pop_voted;
            wire [15:0] word_next;

            noc_vote #(
                .WIDTH(1)
            ) u_pop_vote (
                .a(pop[v]),
                .b(pop[2 + v]),
                .c(pop[4 + v]),
                .y(pop_voted)
            );

            noc_select #(
                .WIDTH(16)
            ) u_word (
                .a(word_idle),
                .b(word_pop),
                .pick_b(pop_voted),
                .y(word_next)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    front_word <= 16'd0;
                else
                    front_word <= word_next;
            end

            // Entry for E6, in case this VC is granted. It does not wait for
            // the grant, and each VC drives only its own read select.
            wire [DEPTH-1:0] read_slot;

            noc_tmr_reg #(
                .WIDTH(DEPTH)
            ) u_read_slot (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(read_pointer),
                .q(read_slot)
            );

            noc_vc_buffer #(
                .DEPTH(DEPTH)
            ) u_buffer (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .write_enable(write),
                .write_slot(write_pointer),
                .write_flit(flit),
                .write_marks(write_marks),
                .store_enable(from_lookup),
                .store_slot(store_slot),
                .store_route(store_route),
                .store_unusable(store_unusable),
                .front_slot(behind),
                .front_marks(behind_marks),
                .front_route(behind_word),
                .front_ready(behind_ready),
                .front_unusable(behind_unusable),
                .read_slot(read_slot),
                .read_flit(buffer_flits[39*v +: 39])
            );

            // Front of the VC, where a pending close goes ahead of newer flits
            assign front_valid[v]       = front_is_valid;
            assign front_head[v]        = !front_is_synthetic && front_marks[2];
            assign front_tail[v]        = front_is_synthetic || front_marks[1];
            assign front_poison[v]      = front_is_synthetic || front_marks[0];
            assign front_synthetic[v]   = front_is_synthetic;
            assign front_ready[v]       = front_is_ready;
            assign front_unusable[v]    = front_is_unusable;
            assign front_damaged[v]     = front_syndrome != 5'd0;
            assign front_route[11*v +: 11] = front_word[10:0];
            assign write_pointers[DEPTH*v +: DEPTH] = write_pointer;
        end
    endgenerate

    // Credit pulses, each copy from its own copy of the grant
    wire [5:0] credit_copy;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            noc_tmr_copy #(
                .WIDTH(2)
            ) u_credit (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(pulse[2*k +: 2]),
                .voted(rx_credit),
                .q(credit_copy[2*k +: 2])
            );
        end
    endgenerate

    noc_vote #(
        .WIDTH(2)
    ) u_credit_vote (
        .a(credit_copy[1:0]),
        .b(credit_copy[3:2]),
        .c(credit_copy[5:4]),
        .y(rx_credit)
    );

    // Granted VC for E6. It is loaded every cycle, because E6 reads it only
    // in the cycle after a grant.
    wire [5:0] read_copy;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_read
            wire [1:0] read_next;

            noc_select #(
                .WIDTH(2)
            ) u_read_select (
                .a({1'b0, front_synthetic[0]}),
                .b({1'b1, front_synthetic[1]}),
                .pick_b(pop[2*k + 1]),
                .y(read_next)
            );

            noc_tmr_copy #(
                .WIDTH(2)
            ) u_read (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(read_next),
                .voted({read_vc, read_synthetic}),
                .q(read_copy[2*k +: 2])
            );
        end
    endgenerate

    noc_vote #(
        .WIDTH(2)
    ) u_read_vote (
        .a(read_copy[1:0]),
        .b(read_copy[3:2]),
        .c(read_copy[5:4]),
        .y({read_vc, read_synthetic})
    );

    // E6 buffer read and second correction
    wire [38:0] stored = read_synthetic ? 39'd0
                       : read_vc ? buffer_flits[39 +: 39] : buffer_flits[0 +: 39];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  read_syndrome;
    wire        read_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    noc_secded39_dec u_recheck (
        .codeword(stored),
        .corrected(read_flit),
        .syndrome(read_syndrome),
        .error_corrected(read_corrected),
        .error_uncorrectable(read_uncorrectable)
    );

    // Events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
            event_discard       <= 1'b0;
            event_table         <= 1'b0;
        end else begin
            event_corrected     <= !hold && accept && !e1_poison && single_error;
            event_uncorrectable <= !hold && accept && !e1_poison && double_error;
            event_discard       <= !hold && ((|counted_drop) || route_discard);
            event_table         <= !hold && table_error;
        end
    end

endmodule
