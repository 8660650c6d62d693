// Dead-port map of the 20 router ports, held in three copies that are voted
// every cycle. A bit is set by DEAD_SET, a heartbeat timeout or a mesh link
// whose error count has reached the threshold, and cleared only by DEAD_CLR.
// The two ends of a mesh link always move together. Each router gets the three
// copies of its own five bits and of the two onward links it routes around.
module noc_fault_map (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] dead_set,
    input  wire [19:0] dead_clear,
    input  wire [19:0] heartbeat_expired,
    input  wire [7:0]  link_error,
    input  wire [7:0]  threshold,
    output wire [19:0] dead,
    output reg         port_marked,
    output wire [63:0] link_error_count,
    output wire [59:0] fault_dead,
    output wire [23:0] fault_far
);

    // Global port numbers of both ends of H0, H1, V0 and V1
    localparam [19:0] LINK_LOWER = {5'd9, 5'd4, 5'd13, 5'd3};
    localparam [19:0] LINK_UPPER = {5'd19, 5'd14, 5'd18, 5'd8};

    // Onward links of each router: the V link of the other column and the H
    // link of the other row, by the lower end of the link
    localparam [19:0] ONWARD_V = {5'd4, 5'd9, 5'd4, 5'd9};
    localparam [19:0] ONWARD_H = {5'd3, 5'd3, 5'd13, 5'd13};

    wire [63:0] error_count;
    reg  [19:0] set_mask;
    reg  [19:0] clear_mask;
    reg  [3:0]  link_named;
    reg  [3:0]  link_reached;
    reg         link_set;
    reg         link_clear;
    wire [19:0] next_dead;
    wire [19:0] copy_a;
    wire [19:0] copy_b;
    wire [19:0] copy_c;

    integer k;

    // Set and clear masks
    // A timeout or threshold hit is ignored in the cycle that a write names
    // its port, because the same write clears the counter behind it. Without
    // this, DEAD_CLR could not revive a link that had reached the threshold.
    always @(*) begin
        set_mask   = dead_set | (heartbeat_expired & ~(dead_set | dead_clear));
        clear_mask = dead_clear;
        for (k = 0; k < 4; k = k + 1) begin
            link_named[k] = dead_set[LINK_LOWER[5*k +: 5]] | dead_set[LINK_UPPER[5*k +: 5]] |
                            dead_clear[LINK_LOWER[5*k +: 5]] | dead_clear[LINK_UPPER[5*k +: 5]];
            link_reached[k] = ((error_count[16*k +: 8] >= threshold) ||
                               (error_count[16*k+8 +: 8] >= threshold)) && !link_named[k];
            link_set = dead_set[LINK_LOWER[5*k +: 5]] | dead_set[LINK_UPPER[5*k +: 5]] | link_reached[k];
            link_clear = dead_clear[LINK_LOWER[5*k +: 5]] | dead_clear[LINK_UPPER[5*k +: 5]];
            set_mask[LINK_LOWER[5*k +: 5]]   = link_set;
            set_mask[LINK_UPPER[5*k +: 5]]   = link_set;
            clear_mask[LINK_LOWER[5*k +: 5]] = link_clear;
            clear_mask[LINK_UPPER[5*k +: 5]] = link_clear;
        end
    end

    assign next_dead = set_mask | (dead & ~clear_mask);

    // Triplicated dead state
    noc_tmr_copy #(
        .WIDTH(20)
    ) u_copy_a (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(next_dead),
        .voted(dead),
        .q(copy_a)
    );

    noc_tmr_copy #(
        .WIDTH(20)
    ) u_copy_b (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(next_dead),
        .voted(dead),
        .q(copy_b)
    );

    noc_tmr_copy #(
        .WIDTH(20)
    ) u_copy_c (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(next_dead),
        .voted(dead),
        .q(copy_c)
    );

    noc_vote #(
        .WIDTH(20)
    ) u_vote (
        .a(copy_a),
        .b(copy_b),
        .c(copy_c),
        .y(dead)
    );

    // Newly marked port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_marked <= 1'b0;
        else
            port_marked <= |(set_mask & ~dead);
    end

    // Link error counters, one per mesh direction
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_direction
            reg [7:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 8'd0;
                else if (link_named[l / 2])
                    count <= 8'd0;
                else if (link_error[l] && count != 8'hff)
                    count <= count + 8'd1;
            end

            assign error_count[8*l +: 8] = count;
        end
    endgenerate

    assign link_error_count = error_count;

    // Router fault pins, straight from the copies
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_router
            assign fault_dead[15*r +: 15] = {copy_c[5*r +: 5], copy_b[5*r +: 5], copy_a[5*r +: 5]};
            assign fault_far[6*r +: 6] = {copy_c[ONWARD_H[5*r +: 5]], copy_c[ONWARD_V[5*r +: 5]],
                                          copy_b[ONWARD_H[5*r +: 5]], copy_b[ONWARD_V[5*r +: 5]],
                                          copy_a[ONWARD_H[5*r +: 5]], copy_a[ONWARD_V[5*r +: 5]]};
        end
    endgenerate

endmodule
