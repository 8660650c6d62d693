// Output side of one router port.
// The E6 register takes the flit of the input that the registered grant
// names, with poison added when the second correction found the stored flit
// uncorrectable. Two triplicated credit counters follow the peer's pulses
// while the port is up and drop to zero when it goes down. A grant is taken
// off its counter one edge late, from the grant register, while a separate
// triplicated flag tells the allocator at the grant edge whether a credit is
// left for the next cycle.
module noc_output_unit #(
    parameter DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         up,
    input  wire         up_next,
    input  wire         dying,

    input  wire [1:0]   tx_credit,
    input  wire [5:0]   consume,
    output wire [1:0]   available,

    input  wire         grant_valid,
    input  wire [4:0]   grant_source,
    input  wire         grant_vc,
    input  wire         grant_head,
    input  wire         grant_tail,
    input  wire         grant_poison,
    input  wire [194:0] read_flit,
    input  wire [4:0]   read_uncorrectable,

    output wire         tx_valid,
    output wire         tx_vc,
    output wire         tx_head,
    output wire         tx_tail,
    output wire         tx_poison,
    output reg  [38:0]  tx_flit
);

    localparam COUNT_WIDTH = (DEPTH <= 3) ? 2 : (DEPTH <= 7) ? 3 : 4;

    localparam [COUNT_WIDTH-1:0] FULL = DEPTH;

    // Crossbar
    reg  [38:0] flit;
    reg         damaged;
    integer     i;

    always @(*) begin
        flit    = 39'd0;
        damaged = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            if (grant_source[i]) begin
                flit    = flit | read_flit[39*i +: 39];
                damaged = damaged | read_uncorrectable[i];
            end
        end
    end

    // E6 register, control voted at the pins
    noc_tmr_reg #(
        .WIDTH(5)
    ) u_control (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(hold ? 5'd0 : {grant_valid, grant_vc, grant_head, grant_tail, grant_poison || damaged}),
        .q({tx_valid, tx_vc, tx_head, tx_tail, tx_poison})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tx_flit <= 39'd0;
        else if (hold)
            tx_flit <= 39'd0;
        else
            tx_flit <= flit;
    end

    // Credit counters
    genvar v;
    genvar k;
    generate
        for (v = 0; v < 2; v = v + 1) begin : g_vc
            wire [COUNT_WIDTH-1:0] credits;
            reg  [COUNT_WIDTH-1:0] credits_next;
            wire                   spent = grant_valid && (grant_vc == v);

            always @(*) begin
                credits_next = credits;
                if (tx_credit[v] && !spent && (credits != FULL))
                    credits_next = credits + 1'b1;
                else if (!tx_credit[v] && spent)
                    credits_next = credits - 1'b1;
                if (hold || !up)
                    credits_next = {COUNT_WIDTH{1'b0}};
            end

            noc_tmr_reg #(
                .WIDTH(COUNT_WIDTH)
            ) u_credits (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(credits_next),
                .q(credits)
            );

            // Credit left after this cycle's grant. Each copy of the flag is
            // picked late by its own copy of the grant.
            wire [1:0] left;
            wire [2:0] available_copy;

            wire open_next = !hold && !dying && up && up_next;

            assign left[0] = open_next && (credits_next != {COUNT_WIDTH{1'b0}});
            assign left[1] = open_next && (credits_next > {{(COUNT_WIDTH-1){1'b0}}, 1'b1});

            for (k = 0; k < 3; k = k + 1) begin : g_copy
                wire left_next;

                noc_select #(
                    .WIDTH(1)
                ) u_left (
                    .a(left[0]),
                    .b(left[1]),
                    .pick_b(consume[2*k + v]),
                    .y(left_next)
                );

                noc_tmr_copy #(
                    .WIDTH(1)
                ) u_available (
                    .clk(clk),
                    .rst_n(rst_n),
                    .enable(1'b1),
                    .d(left_next),
                    .voted(available[v]),
                    .q(available_copy[k])
                );
            end

            noc_vote #(
                .WIDTH(1)
            ) u_available_vote (
                .a(available_copy[0]),
                .b(available_copy[1]),
                .c(available_copy[2]),
                .y(available[v])
            );
        end
    endgenerate

endmodule
