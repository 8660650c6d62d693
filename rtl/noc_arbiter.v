// One copy of the switch arbiter.
// Each input first picks one of its two VCs round-robin, then each output picks
// one of the inputs that chose it, round-robin from the input after the last
// one it granted. A request with no target output is a discard and needs only
// the input stage. The winners of the output stage and the VC picked at each
// input leave beside the grants.
(* keep_hierarchy *)
module noc_arbiter (
    input  wire [9:0]  request,
    input  wire [49:0] target,
    input  wire [4:0]  input_last,
    input  wire [24:0] output_last,
    output wire [9:0]  grant,
    output wire [24:0] winner,
    output wire [4:0]  pick_high
);

    // Input stage
    wire [4:0]  pick_low;
    wire [24:0] picked_target;
    wire [4:0]  picked_null;

    genvar i;
    genvar o;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_input
            wire low  = request[2*i];
            wire high = request[2*i+1];

            assign pick_high[i] = high && (!low || !input_last[i]);
            assign pick_low[i]  = low && !pick_high[i];

            assign picked_target[5*i +: 5] = pick_high[i] ? target[10*i+5 +: 5]
                                           : pick_low[i]  ? target[10*i +: 5]
                                           : 5'd0;
            assign picked_null[i] = (pick_high[i] || pick_low[i])
                                 && (picked_target[5*i +: 5] == 5'd0);
        end
    endgenerate

    // Output stage

    generate
        for (o = 0; o < 5; o = o + 1) begin : g_output
            wire [4:0] asking;
            wire [4:0] last = output_last[5*o +: 5];
            wire [4:0] after_last;
            wire [4:0] masked;
            wire [4:0] pool;

            for (i = 0; i < 5; i = i + 1) begin : g_ask
                assign asking[i] = picked_target[5*i + o];
            end

            assign after_last = ~(last | (last - 5'd1));
            assign masked     = asking & after_last;
            assign pool       = (|masked) ? masked : asking;

            for (i = 0; i < 5; i = i + 1) begin : g_win
                assign winner[5*i + o] = pool[i] && ((pool & ((5'd1 << i) - 5'd1)) == 5'd0);
            end
        end
    endgenerate

    // Grants
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_grant
            wire passed = picked_null[i] || |(picked_target[5*i +: 5] & winner[5*i +: 5]);

            assign grant[2*i]   = pick_low[i] && passed;
            assign grant[2*i+1] = pick_high[i] && passed;
        end
    endgenerate

endmodule
