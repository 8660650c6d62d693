// Pipeline stage of one mesh link, with one register each way between the
// routers at its ends (a is the lower router index, b the higher). Flit
// control, credits and ready are triplicated and voted at the router pins,
// and the flit register loads only valid flits. A checker on each direction
// flags every valid, unpoisoned flit whose syndrome is not zero.
module noc_mesh_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        a_tx_valid,
    input  wire        a_tx_vc,
    input  wire        a_tx_head,
    input  wire        a_tx_tail,
    input  wire        a_tx_poison,
    input  wire [38:0] a_tx_flit,
    input  wire [1:0]  a_rx_credit,
    input  wire        a_ready,
    output wire        a_rx_valid,
    output wire        a_rx_vc,
    output wire        a_rx_head,
    output wire        a_rx_tail,
    output wire        a_rx_poison,
    output wire [38:0] a_rx_flit,
    output wire [1:0]  a_tx_credit,
    output wire        a_peer_ready,

    input  wire        b_tx_valid,
    input  wire        b_tx_vc,
    input  wire        b_tx_head,
    input  wire        b_tx_tail,
    input  wire        b_tx_poison,
    input  wire [38:0] b_tx_flit,
    input  wire [1:0]  b_rx_credit,
    input  wire        b_ready,
    output wire        b_rx_valid,
    output wire        b_rx_vc,
    output wire        b_rx_head,
    output wire        b_rx_tail,
    output wire        b_rx_poison,
    output wire [38:0] b_rx_flit,
    output wire [1:0]  b_tx_credit,
    output wire        b_peer_ready,

    output reg         error_ab,
    output reg         error_ba
);

    wire       clk_flit_ab;
    wire       clk_flit_ba;
    reg [38:0] flit_ab;
    reg [38:0] flit_ba;
    wire [6:0] syndrome_ab;
    wire [6:0] syndrome_ba;

    // Control, credit and ready, a to b
    noc_tmr_reg #(
        .WIDTH(8)
    ) u_control_ab (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({a_ready, b_rx_credit, a_tx_poison, a_tx_tail, a_tx_head, a_tx_vc, a_tx_valid}),
        .q({b_peer_ready, a_tx_credit, b_rx_poison, b_rx_tail, b_rx_head, b_rx_vc, b_rx_valid})
    );

    // Control, credit and ready, b to a
    noc_tmr_reg #(
        .WIDTH(8)
    ) u_control_ba (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({b_ready, a_rx_credit, b_tx_poison, b_tx_tail, b_tx_head, b_tx_vc, b_tx_valid}),
        .q({a_peer_ready, b_tx_credit, a_rx_poison, a_rx_tail, a_rx_head, a_rx_vc, a_rx_valid})
    );

    // Flit registers
    noc_clock_gate u_gate_ab (
        .clk(clk),
        .enable(a_tx_valid),
        .test_mode(test_mode),
        .gated_clk(clk_flit_ab)
    );

    noc_clock_gate u_gate_ba (
        .clk(clk),
        .enable(b_tx_valid),
        .test_mode(test_mode),
        .gated_clk(clk_flit_ba)
    );

    always @(posedge clk_flit_ab) begin
        flit_ab <= a_tx_flit;
    end

    always @(posedge clk_flit_ba) begin
        flit_ba <= b_tx_flit;
    end

    assign b_rx_flit = flit_ab;
    assign a_rx_flit = flit_ba;

    // Link checkers
    /* verilator lint_off PINCONNECTEMPTY */
    noc_secded39_dec u_check_ab (
        .codeword(flit_ab),
        .corrected(),
        .syndrome(syndrome_ab),
        .error_corrected(),
        .error_uncorrectable()
    );

    noc_secded39_dec u_check_ba (
        .codeword(flit_ba),
        .corrected(),
        .syndrome(syndrome_ba),
        .error_corrected(),
        .error_uncorrectable()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_ab <= 1'b0;
            error_ba <= 1'b0;
        end else begin
            error_ab <= b_rx_valid && !b_rx_poison && (syndrome_ab != 7'd0);
            error_ba <= a_rx_valid && !a_rx_poison && (syndrome_ba != 7'd0);
        end
    end

endmodule
