// One copy of the switch arbiter.
// Each input first picks one of its two VCs round-robin, then each output picks
// one of the inputs that chose it, round-robin from the input after the last
// one it granted. The output stage is a priority matrix worked out from the
// registered pointers alone, so a late request only passes an AND-OR to win.
// A request with no target output is a discard and needs only the input stage.
// A vetoed request takes no part, which keeps the route word's check out of
// the request logic.
(* keep_hierarchy *)
module noc_arbiter (
    input  wire [9:0]  request,
    input  wire [9:0]  veto,
    input  wire [49:0] target,
    input  wire [4:0]  input_last,
    input  wire [24:0] output_last,
    output wire [9:0]  grant,
    output wire [24:0] winner,
    output wire [4:0]  pick_high
);

    // Input stage
    wire [4:0]  pick_low;
    wire [24:0] asking_from;
    wire [4:0]  picked_null;

    genvar i;
    genvar j;
    genvar o;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_input
            wire       low  = request[2*i] && !veto[2*i];
            wire       high = request[2*i+1] && !veto[2*i+1];
            wire [4:0] low_target  = target[10*i +: 5];
            wire [4:0] high_target = target[10*i+5 +: 5];

            assign pick_high[i] = high && (!low || !input_last[i]);
            assign pick_low[i]  = low && !pick_high[i];

            assign asking_from[5*i +: 5] = ({5{pick_high[i]}} & high_target)
                                         | ({5{pick_low[i]}} & low_target);
            assign picked_null[i] = (pick_high[i] && (high_target == 5'd0))
                                 || (pick_low[i] && (low_target == 5'd0));
        end
    endgenerate

    // Output stage
    // Input j outranks input i when j lies after the last winner and i does
    // not, or when both lie on the same side and j is the lower index.
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_output
            wire [4:0]  last = output_last[5*o +: 5];
            wire [4:0]  after_last = ~(last | (last - 5'd1));
            wire [4:0]  asking;
            wire [24:0] outranks;

            for (i = 0; i < 5; i = i + 1) begin : g_ask
                assign asking[i] = asking_from[5*i + o];
            end

            for (i = 0; i < 5; i = i + 1) begin : g_row
                for (j = 0; j < 5; j = j + 1) begin : g_column
                    if (j == i) begin : g_self
                        assign outranks[5*i + j] = 1'b0;
                    end else begin : g_other
                        assign outranks[5*i + j] = (after_last[j] && !after_last[i])
                                                || ((after_last[j] == after_last[i]) && (j < i));
                    end
                end

                assign winner[5*i + o] = asking[i] && !(|(asking & outranks[5*i +: 5]));
            end
        end
    endgenerate

    // Grants
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_grant
            wire passed = picked_null[i] || (|winner[5*i +: 5]);

            assign grant[2*i]   = pick_low[i] && passed;
            assign grant[2*i+1] = pick_high[i] && passed;
        end
    endgenerate

endmodule
