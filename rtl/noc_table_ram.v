// Route-table SRAM with its BIST port
module noc_table_ram (
    input  wire        clk,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [7:0]  a_addr,
    input  wire [15:0] a_din,
    output wire [15:0] a_dout,

    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [7:0]  b_addr,
    input  wire [15:0] b_din,
    output wire [15:0] b_dout,

    input  wire        bist_en,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire [7:0]  bist_a_addr,
    input  wire [15:0] bist_a_din,
    input  wire        bist_b_men,
    input  wire        bist_b_wen,
    input  wire        bist_b_ren,
    input  wire [7:0]  bist_b_addr,
    input  wire [15:0] bist_b_din
);

    // The macro requires both delay pins tied high
    RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(a_men),
        .A_WEN(a_wen),
        .A_REN(a_ren),
        .A_ADDR(a_addr),
        .A_DIN(a_din),
        .A_DLY(1'b1),
        .A_DOUT(a_dout),
        .A_BM(16'hffff),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_a_men),
        .A_BIST_WEN(bist_a_wen),
        .A_BIST_REN(bist_a_ren),
        .A_BIST_ADDR(bist_a_addr),
        .A_BIST_DIN(bist_a_din),
        .A_BIST_BM(16'hffff),
        .B_CLK(clk),
        .B_MEN(b_men),
        .B_WEN(b_wen),
        .B_REN(b_ren),
        .B_ADDR(b_addr),
        .B_DIN(b_din),
        .B_DLY(1'b1),
        .B_DOUT(b_dout),
        .B_BM(16'hffff),
        .B_BIST_CLK(clk),
        .B_BIST_EN(bist_en),
        .B_BIST_MEN(bist_b_men),
        .B_BIST_WEN(bist_b_wen),
        .B_BIST_REN(bist_b_ren),
        .B_BIST_ADDR(bist_b_addr),
        .B_BIST_DIN(bist_b_din),
        .B_BIST_BM(16'hffff)
    );

endmodule
