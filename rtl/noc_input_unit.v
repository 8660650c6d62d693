// Input side of one router port.
// E1 registers the pins, and the flit is corrected on its way to its VC buffer
// at E2, where a head also starts its route lookup. Each VC keeps triplicated
// pointers, packet state and a count of free entries not yet announced, which
// is refilled from the free entries while the port is down and paid out as
// credit pulses once it is up. When the port goes down with a packet open, the
// VC closes it with a synthetic poisoned tail behind the flits it already holds.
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
    input  wire [1:0]  pop,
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
    wire [2*DEPTH-1:0]     front_pointers;
    wire [77:0]            buffer_flits;
    wire [DEPTH-1:0]       read_slot;
    wire                   read_vc;
    wire                   read_synthetic;
    wire [1:0]             pulse;
    wire [1:0]             front_synthetic;

    genvar v;
    genvar a;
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

            wire [2:0]  marks;
            wire [15:0] route;
            wire        ready_flag;
            wire        unusable_flag;

            // A head whose stored entry no longer checks waits while the
            // corrected word is written back over the lookup's store port.
            wire [15:0] repaired;
            wire [4:0]  route_syndrome;
            /* verilator lint_off UNUSEDSIGNAL */
            wire        route_fixed;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        route_lost;

            noc_secded16_dec u_recheck (
                .codeword(route),
                .corrected(repaired),
                .syndrome(route_syndrome),
                .error_corrected(route_fixed),
                .error_uncorrectable(route_lost)
            );

            wire damaged     = route_syndrome != 5'd0;
            wire from_lookup = store_enable && (store_vc == v);
            wire rewrite     = !from_lookup && damaged && !unusable_flag
                            && front_valid[v] && front_head[v] && ready_flag;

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

            // Departure state, worked out for both outcomes of the grant so
            // that the late grant only picks one in a kept select
            wire synthetic = pending && (remaining == {COUNT_WIDTH{1'b0}});
            wire [DEPART_WIDTH-1:0] depart_idle;
            wire [DEPART_WIDTH-1:0] depart_pop;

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
                        read_pointer_next = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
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

                if (a == 1) begin : g_pop
                    assign depart_pop = {read_pointer_next, count_next, pending_next,
                                         remaining_next, owed_next, pay};
                end else begin : g_idle
                    assign depart_idle = {read_pointer_next, count_next, pending_next,
                                          remaining_next, owed_next, pay};
                end
            end

            wire [DEPTH-1:0]       read_pointer_next;
            wire [COUNT_WIDTH-1:0] count_next;
            wire                   pending_next;
            wire [COUNT_WIDTH-1:0] remaining_next;
            wire [COUNT_WIDTH-1:0] owed_next;

            noc_select #(
                .WIDTH(DEPART_WIDTH)
            ) u_depart (
                .a(depart_idle),
                .b(depart_pop),
                .pick_b(pop[v]),
                .y({read_pointer_next, count_next, pending_next, remaining_next, owed_next, pulse[v]})
            );

            noc_tmr_reg #(
                .WIDTH(STATE_WIDTH),
                .RESET_VALUE({FIRST, FIRST, {(STATE_WIDTH-2*DEPTH-COUNT_WIDTH){1'b0}}, FULL})
            ) u_state (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d({write_pointer_next, read_pointer_next, count_next, open_next,
                    dropping_next, pending_next, remaining_next, owed_next}),
                .q({write_pointer, read_pointer, count, open,
                    dropping, pending, remaining, owed})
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
                .write_marks({e1_head, e1_tail, e1_poison || double_error}),
                .store_enable(from_lookup || rewrite),
                .store_slot(from_lookup ? store_slot : read_pointer),
                .store_route(from_lookup ? store_route : repaired),
                .store_unusable(from_lookup ? store_unusable : (route_lost || !repaired[10])),
                .front_slot(read_pointer),
                .front_marks(marks),
                .front_route(route),
                .front_ready(ready_flag),
                .front_unusable(unusable_flag),
                .read_slot(read_slot),
                .read_flit(buffer_flits[39*v +: 39])
            );

            // Front of the VC, where a pending close goes ahead of newer flits
            assign front_valid[v]       = synthetic || (count != {COUNT_WIDTH{1'b0}});
            assign front_head[v]        = !synthetic && marks[2];
            assign front_tail[v]        = synthetic || marks[1];
            assign front_poison[v]      = synthetic || marks[0];
            assign front_synthetic[v]   = synthetic;
            assign front_ready[v]       = ready_flag;
            assign front_unusable[v]    = unusable_flag;
            assign front_damaged[v]     = damaged;
            assign front_route[11*v +: 11] = route[10:0];
            assign front_pointers[DEPTH*v +: DEPTH] = read_pointer;
            assign write_pointers[DEPTH*v +: DEPTH] = write_pointer;
        end
    endgenerate

    // Credit pulses
    noc_tmr_reg #(
        .WIDTH(2)
    ) u_credit (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(pulse),
        .q(rx_credit)
    );

    // Granted entry for E6. It is loaded every cycle, because E6 reads it only
    // in the cycle after a grant.
    wire [DEPTH+1:0] read_next;

    noc_select #(
        .WIDTH(DEPTH + 2)
    ) u_read_select (
        .a({1'b0, front_synthetic[0], front_pointers[0 +: DEPTH]}),
        .b({1'b1, front_synthetic[1], front_pointers[DEPTH +: DEPTH]}),
        .pick_b(pop[1]),
        .y(read_next)
    );

    noc_tmr_reg #(
        .WIDTH(DEPTH + 2)
    ) u_read (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(read_next),
        .q({read_vc, read_synthetic, read_slot})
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
