// Candidate outputs of the head flit at the front of one input VC.
// The stored table entry is masked by the dead ports, the onward links and the
// turn table, and reduced to the usable outputs at the highest preference. A
// VC1 packet entering at a core or link port falls back to the VC0 rules when
// VC1 has no candidate. The first free candidate in port order becomes the
// request. The entry's check bits are tested beside this logic by the input
// unit, which holds the head back and rewrites the entry if they disagree.
module noc_route_compute #(
    parameter PORT = 0,
    parameter VC   = 0
) (
    input  wire [10:0] entry,
    input  wire        pos_x,
    input  wire        pos_y,
    input  wire [4:0]  dead,
    input  wire [1:0]  far_dead,
    input  wire [9:0]  busy,
    input  wire [9:0]  available,
    output wire        bad,
    output wire        any_candidate,
    output wire [4:0]  want,
    output wire        want_vc
);

    localparam [0:0] OWN_VC   = VC[0];
    localparam [0:0] FALLBACK = (VC == 1) && (PORT < 3);

    assign bad = !entry[10];

    // Usable outputs under the packet's own VC and under VC0
    wire [4:0] usable_own;
    wire [4:0] usable_low;
    wire [4:0] vc_own;
    wire [4:0] vc_low;

    genvar o;
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_output
            wire [1:0] preference = entry[2*o +: 2];
            wire       legal_own;
            wire       legal_low;
            wire       far;
            wire       base;

            noc_turn_table #(
                .INPUT(PORT),
                .OUTPUT(o)
            ) u_turn_own (
                .pos_x(pos_x),
                .pos_y(pos_y),
                .vc(OWN_VC),
                .legal(legal_own),
                .out_vc(vc_own[o])
            );

            noc_turn_table #(
                .INPUT(PORT),
                .OUTPUT(o)
            ) u_turn_low (
                .pos_x(pos_x),
                .pos_y(pos_y),
                .vc(1'b0),
                .legal(legal_low),
                .out_vc(vc_low[o])
            );

            if (o == 3) begin : g_far_x
                assign far = far_dead[0];
            end else if (o == 4) begin : g_far_y
                assign far = far_dead[1];
            end else begin : g_near
                assign far = 1'b0;
            end

            assign base = (preference != 2'd0) && !dead[o]
                       && !(far && (preference != 2'd3));

            assign usable_own[o] = base && legal_own && (!OWN_VC || preference[1]);
            assign usable_low[o] = base && legal_low;
        end
    endgenerate

    // Highest preference present
    function [4:0] best;
        input [4:0] usable;
        input [9:0] preferences;
        reg   [4:0] at_three;
        reg   [4:0] at_two;
        integer k;
        begin
            for (k = 0; k < 5; k = k + 1) begin
                at_three[k] = usable[k] && (preferences[2*k +: 2] == 2'd3);
                at_two[k]   = usable[k] && (preferences[2*k +: 2] == 2'd2);
            end
            if (|at_three)
                best = at_three;
            else if (|at_two)
                best = at_two;
            else
                best = usable;
        end
    endfunction

    wire [4:0] candidate_own = best(usable_own, entry[9:0]);
    wire [4:0] candidate_low = best(usable_low, entry[9:0]);

    wire       use_low   = FALLBACK && !(|candidate_own);
    wire [4:0] candidate = use_low ? candidate_low : candidate_own;
    wire [4:0] out_vc    = use_low ? vc_low : vc_own;

    assign any_candidate = |candidate;

    // First free candidate in port order
    wire [4:0] free;

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_free
            assign free[o] = candidate[o]
                          && !busy[2*o + out_vc[o]]
                          && available[2*o + out_vc[o]];
        end
    endgenerate

    assign want    = free & (~free + 5'd1);
    assign want_vc = |(want & out_vc);

endmodule
