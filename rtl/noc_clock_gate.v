// Clock gate with scan test enable
module noc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GATE(enable),
        .SCE(test_mode),
        .CLK(clk),
        .GCLK(gated_clk)
    );

endmodule
