// Reset synchronizer with three voted copies
module noc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n
);

    wire [2:0] released;
    wire       voted;

    noc_sync2 u_sync_a (
        .clk(clk),
        .rst_n(rst_in_n),
        .d(1'b1),
        .q(released[0])
    );

    noc_sync2 u_sync_b (
        .clk(clk),
        .rst_n(rst_in_n),
        .d(1'b1),
        .q(released[1])
    );

    noc_sync2 u_sync_c (
        .clk(clk),
        .rst_n(rst_in_n),
        .d(1'b1),
        .q(released[2])
    );

    noc_vote #(
        .WIDTH(1)
    ) u_vote (
        .a(released[0]),
        .b(released[1]),
        .c(released[2]),
        .y(voted)
    );

    // The pin drives the reset directly in test mode. The synchronizer flops
    // sit in a scan chain, and shifting through them must not reset the logic.
    assign rst_n = test_mode ? rst_in_n : voted;

endmodule
