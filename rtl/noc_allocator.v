// Allocation and switch arbitration at E5.
// Every cycle the front of each input VC forms at most one request: a head for
// the first free output VC among its candidates, a body or tail flit for the
// output VC its packet owns, or a discard that needs no output. Three arbiter
// copies decide the grants from the voted pointers. Copy k of the grant loads
// copy k of every register that follows from it (grant for E6, pointers,
// ownership, packet state), so no voter sits between arbiter and flop.
module noc_allocator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         pos_x,
    input  wire         pos_y,
    input  wire [4:0]   dead,
    input  wire [1:0]   far_dead,
    input  wire [4:0]   up,

    input  wire [9:0]   front_valid,
    input  wire [9:0]   front_head,
    input  wire [9:0]   front_tail,
    input  wire [9:0]   front_poison,
    input  wire [9:0]   front_ready,
    input  wire [9:0]   front_unusable,
    input  wire [9:0]   front_damaged,
    input  wire [109:0] front_route,
    input  wire [9:0]   available,

    output wire [29:0]  pop,
    output wire [4:0]   route_discard,
    output wire [29:0]  consume,

    output wire [4:0]   out_valid,
    output wire [24:0]  out_source,
    output wire [4:0]   out_vc,
    output wire [4:0]   out_head,
    output wire [4:0]   out_tail,
    output wire [4:0]   out_poison
);

    wire [9:0] busy;

    // Requests
    wire [9:0]  request;
    wire [49:0] target;
    wire [9:0]  request_vc;
    wire [9:0]  head_bad;
    wire [9:0]  head_request;
    wire [9:0]  body_request;
    wire [9:0]  drain_pop;
    wire [9:0]  drain_end;
    wire [9:0]  lost;
    wire [9:0]  blocked;
    wire [4:0]  discarded;
    wire [9:0]  in_packet;
    wire [9:0]  draining;
    wire [29:0] owned_port;
    wire [9:0]  owned_vc;

    genvar r;
    genvar i;
    genvar o;
    genvar k;
    generate
        for (r = 0; r < 10; r = r + 1) begin : g_request
            wire       bad;
            wire       any_candidate;
            wire [4:0] want;
            wire       want_vc;
            wire [2:0] port = owned_port[3*r +: 3];
            wire [4:0] port_select = 5'd1 << port;

            noc_route_compute #(
                .PORT(r / 2),
                .VC(r % 2)
            ) u_route (
                .entry(front_route[11*r +: 11]),
                .pos_x(pos_x),
                .pos_y(pos_y),
                .dead(dead),
                .far_dead(far_dead),
                .busy(busy),
                .available(available),
                .bad(bad),
                .any_candidate(any_candidate),
                .want(want),
                .want_vc(want_vc)
            );

            wire head_front = front_valid[r] && front_head[r];
            wire body_front = front_valid[r] && !front_head[r];
            wire routed     = !draining[r] && head_front && front_ready[r];
            wire discard    = front_unusable[r] || bad || !any_candidate;
            wire orphan     = !draining[r] && body_front && !in_packet[r];
            wire owner_up   = |(port_select & up);

            assign drain_pop[r]    = draining[r] && body_front;
            assign drain_end[r]    = draining[r] && head_front;
            assign head_bad[r]     = routed && discard;
            assign head_request[r] = routed && !discard && (want != 5'd0);
            assign body_request[r] = !draining[r] && body_front && in_packet[r]
                                  && available[2*port + {2'b00, owned_vc[r]}];
            assign lost[r]         = in_packet[r] && !owner_up;

            // A head whose front route word fails its check is vetoed in the
            // arbiter for the cycle in which the input unit reloads the
            // corrected word
            assign blocked[r]      = routed && front_damaged[r] && !front_unusable[r];

            assign request[r]       = drain_pop[r] || head_bad[r] || orphan
                                   || head_request[r] || body_request[r];
            assign target[5*r +: 5] = ({5{routed && !discard}} & want)
                                    | ({5{body_request[r]}} & port_select);
            assign request_vc[r]    = head_request[r] ? want_vc : owned_vc[r];
        end
    endgenerate

    // Arbiter copies and their followers
    // Every arbiter reads the voted pointers, which reach it long before the
    // requests. The copies then agree after any single upset, so the registers
    // that each copy loads converge at the next edge.
    wire [29:0] pointer_voted;
    wire [59:0] packet_voted;
    wire [49:0] grant_copy [0:2];
    wire [29:0] pointer_copy [0:2];
    wire [9:0]  busy_copy [0:2];
    wire [59:0] packet_copy [0:2];
    wire [4:0]  pick_copy [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [9:0]  grant;
            wire [24:0] winner;
            wire [4:0]  pick_high;

            noc_arbiter u_arbiter (
                .request(request),
                .veto(blocked),
                .target(target),
                .input_last(pointer_voted[4:0]),
                .output_last(pointer_voted[29:5]),
                .grant(grant),
                .winner(winner),
                .pick_high(pick_high)
            );

            assign pop[10*k +: 10] = grant;
            assign pick_copy[k]    = pick_high;

            // Switch settings
            wire [4:0]  next_valid;
            wire [24:0] next_source;
            wire [4:0]  next_vc;
            wire [4:0]  next_head;
            wire [4:0]  next_tail;
            wire [4:0]  next_poison;
            wire [4:0]  picked_vc;
            wire [4:0]  picked_head;
            wire [4:0]  picked_tail;
            wire [4:0]  picked_poison;

            for (i = 0; i < 5; i = i + 1) begin : g_picked
                wire high = pick_high[i];

                assign picked_vc[i]     = high ? request_vc[2*i+1]   : request_vc[2*i];
                assign picked_head[i]   = high ? front_head[2*i+1]   : front_head[2*i];
                assign picked_tail[i]   = high ? front_tail[2*i+1]   : front_tail[2*i];
                assign picked_poison[i] = high ? front_poison[2*i+1] : front_poison[2*i];
            end

            for (o = 0; o < 5; o = o + 1) begin : g_switch
                wire [4:0] source;

                for (i = 0; i < 5; i = i + 1) begin : g_source
                    assign source[i] = winner[5*i + o];
                end

                assign next_source[5*o +: 5] = source;
                assign next_valid[o]  = |source;
                assign next_vc[o]     = |(source & picked_vc);
                assign next_head[o]   = |(source & picked_head);
                assign next_tail[o]   = |(source & picked_tail);
                assign next_poison[o] = |(source & picked_poison);

                assign consume[10*k + 2*o]   = next_valid[o] && !next_vc[o];
                assign consume[10*k + 2*o+1] = next_valid[o] && next_vc[o];
            end

            // Round-robin pointers move on every grant
            wire [29:0] pointer_next;

            for (i = 0; i < 5; i = i + 1) begin : g_input_pointer
                assign pointer_next[i] = (grant[2*i] || grant[2*i+1]) ? grant[2*i+1] : pointer_voted[i];
            end

            for (o = 0; o < 5; o = o + 1) begin : g_output_pointer
                assign pointer_next[5 + 5*o +: 5] = next_valid[o] ? next_source[5*o +: 5]
                                                                 : pointer_voted[5 + 5*o +: 5];
            end

            noc_tmr_copy #(
                .WIDTH(30)
            ) u_pointers (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(pointer_next),
                .voted(pointer_voted),
                .q(pointer_copy[k])
            );

            // Grant for E6
            noc_tmr_copy #(
                .WIDTH(50)
            ) u_grant (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(hold ? 50'd0 : {next_valid, next_source, next_vc, next_head, next_tail, next_poison}),
                .voted({out_valid, out_source, out_vc, out_head, out_tail, out_poison}),
                .q(grant_copy[k])
            );

            // Output VC ownership
            reg [9:0] busy_next;
            integer c;

            always @(*) begin
                for (c = 0; c < 10; c = c + 1) begin
                    busy_next[c] = busy[c];
                    if (next_valid[c/2] && (next_vc[c/2] == c[0])) begin
                        if (next_tail[c/2])
                            busy_next[c] = 1'b0;
                        else if (next_head[c/2])
                            busy_next[c] = 1'b1;
                    end
                    if (hold || !up[c/2])
                        busy_next[c] = 1'b0;
                end
            end

            noc_tmr_copy #(
                .WIDTH(10)
            ) u_busy (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(busy_next),
                .voted(busy),
                .q(busy_copy[k])
            );

            // Packet state of each input VC
            wire [59:0] packet_next;

            for (r = 0; r < 10; r = r + 1) begin : g_packet
                reg       in_packet_next;
                reg       draining_next;
                reg [2:0] port_next;
                reg       vc_next;

                always @(*) begin
                    in_packet_next = in_packet[r];
                    draining_next  = draining[r];
                    port_next      = owned_port[3*r +: 3];
                    vc_next        = owned_vc[r];

                    if (lost[r]) begin
                        in_packet_next = 1'b0;
                        draining_next  = 1'b1;
                    end else if (grant[r] && head_request[r]) begin
                        in_packet_next = !front_tail[r];
                        port_next      = {target[5*r+4], target[5*r+3] || target[5*r+2], target[5*r+3] || target[5*r+1]};
                        vc_next        = request_vc[r];
                    end else if (grant[r] && body_request[r] && front_tail[r]) begin
                        in_packet_next = 1'b0;
                    end else if (grant[r] && head_bad[r]) begin
                        draining_next = !front_tail[r];
                    end else if (grant[r] && drain_pop[r] && front_tail[r]) begin
                        draining_next = 1'b0;
                    end else if (drain_end[r]) begin
                        draining_next = 1'b0;
                    end

                    if (hold) begin
                        in_packet_next = 1'b0;
                        draining_next  = 1'b0;
                    end
                end

                assign packet_next[6*r +: 6] = {in_packet_next, draining_next, port_next, vc_next};
            end

            noc_tmr_copy #(
                .WIDTH(60)
            ) u_packet (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(packet_next),
                .voted(packet_voted),
                .q(packet_copy[k])
            );
        end
    endgenerate

    // Votes

    noc_vote #(
        .WIDTH(30)
    ) u_pointer_vote (
        .a(pointer_copy[0]),
        .b(pointer_copy[1]),
        .c(pointer_copy[2]),
        .y(pointer_voted)
    );

    noc_vote #(
        .WIDTH(50)
    ) u_grant_vote (
        .a(grant_copy[0]),
        .b(grant_copy[1]),
        .c(grant_copy[2]),
        .y({out_valid, out_source, out_vc, out_head, out_tail, out_poison})
    );

    noc_vote #(
        .WIDTH(10)
    ) u_busy_vote (
        .a(busy_copy[0]),
        .b(busy_copy[1]),
        .c(busy_copy[2]),
        .y(busy)
    );

    noc_vote #(
        .WIDTH(60)
    ) u_packet_vote (
        .a(packet_copy[0]),
        .b(packet_copy[1]),
        .c(packet_copy[2]),
        .y(packet_voted)
    );

    generate
        for (r = 0; r < 10; r = r + 1) begin : g_packet_state
            assign {in_packet[r], draining[r], owned_port[3*r +: 3], owned_vc[r]} = packet_voted[6*r +: 6];
        end
    endgenerate

    // Discard events
    // A discard has no target, so it is granted whenever its input picks it.
    // The event therefore follows the picks, which settle well before the
    // grants.
    wire [4:0] pick_voted;

    noc_vote #(
        .WIDTH(5)
    ) u_pick_vote (
        .a(pick_copy[0]),
        .b(pick_copy[1]),
        .c(pick_copy[2]),
        .y(pick_voted)
    );

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_input
            wire low_discard  = head_bad[2*i] && !blocked[2*i];
            wire high_discard = head_bad[2*i+1] && !blocked[2*i+1];

            assign discarded[i] = (pick_voted[i] ? high_discard : low_discard)
                               || lost[2*i] || lost[2*i+1];
        end
    endgenerate

    reg [4:0] discard_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            discard_event <= 5'd0;
        else
            discard_event <= hold ? 5'd0 : discarded;
    end

    assign route_discard = discard_event;

endmodule
