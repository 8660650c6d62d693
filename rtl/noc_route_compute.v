// Candidate outputs of the head flit at the front of one input VC.
// The stored table entry is masked by the dead ports, the onward links and the
// turn table, and reduced to the usable outputs at the highest preference. A
// VC1 packet entering at a core or link port falls back to the VC0 rules when
// VC1 has no candidate. The first free candidate in port order becomes the
// request. The entry comes corrected from the input unit's front copy, which
// checks it again beside this logic and has the head vetoed if it fails.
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

    // Usable outputs by preference level, under the packet's own VC and under
    // VC0, with the free ones picked in parallel so the level only selects
    wire [4:0] three_own;
    wire [4:0] two_own;
    wire [4:0] one_own;
    wire [4:0] three_low;
    wire [4:0] two_low;
    wire [4:0] one_low;
    wire [4:0] free_own;
    wire [4:0] free_low;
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

            // The mesh-to-mesh turn at (0,0) is preference 1 even when the
            // neighbour is the destination's router, so it skips the onward mask
            localparam [0:0] DATELINE_TURN = (PORT >= 3) && (o >= 3);
            wire exempt = DATELINE_TURN && !pos_x && !pos_y;

            assign base = !dead[o] && !(far && (preference != 2'd3) && !exempt);

            assign three_own[o] = base && legal_own && (preference == 2'd3);
            assign two_own[o]   = base && legal_own && (preference == 2'd2);
            assign one_own[o]   = base && legal_own && (preference == 2'd1) && !OWN_VC;
            assign three_low[o] = base && legal_low && (preference == 2'd3);
            assign two_low[o]   = base && legal_low && (preference == 2'd2);
            assign one_low[o]   = base && legal_low && (preference == 2'd1);

            assign free_own[o] = !busy[2*o + vc_own[o]] && available[2*o + vc_own[o]];
            assign free_low[o] = !busy[2*o + vc_low[o]] && available[2*o + vc_low[o]];
        end
    endgenerate

    function [4:0] first;
        input [4:0] set;
        integer b;
        begin
            for (b = 0; b < 5; b = b + 1)
                first[b] = set[b] && ((set & ((5'd1 << b) - 5'd1)) == 5'd0);
        end
    endfunction

    wire       any_own  = |{three_own, two_own, one_own};
    wire [4:0] want_own = (|three_own) ? first(three_own & free_own)
                        : (|two_own)   ? first(two_own & free_own)
                        : first(one_own & free_own);
    wire [4:0] want_low = (|three_low) ? first(three_low & free_low)
                        : (|two_low)   ? first(two_low & free_low)
                        : first(one_low & free_low);

    // A VC1 packet from a core or link port with no VC1 candidate leaves on VC0
    wire use_low = FALLBACK && !any_own;

    assign any_candidate = any_own || (FALLBACK && |{three_low, two_low, one_low});
    assign want          = use_low ? want_low : want_own;
    assign want_vc       = |(want & (use_low ? vc_low : vc_own));

endmodule
