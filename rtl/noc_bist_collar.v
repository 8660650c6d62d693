// BIST collar of the five route-table SRAMs.
// The broadcast March commands are registered once and drive every macro's
// BIST pins. A read is compared two cycles after it reaches the SRAM, against
// its expected bit as sampled with the command, and a mismatch sets the sticky
// fail bit of that SRAM port. The collar also times the switch of the macros
// to their BIST pins and the hold of the traffic logic.
module noc_bist_collar (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bist_en,
    input  wire         bist_a_men,
    input  wire         bist_a_wen,
    input  wire         bist_a_ren,
    input  wire [7:0]   bist_a_addr,
    input  wire         bist_a_data,
    input  wire         bist_b_men,
    input  wire         bist_b_wen,
    input  wire         bist_b_ren,
    input  wire [7:0]   bist_b_addr,
    input  wire         bist_b_data,
    output reg  [9:0]   bist_fail,

    output wire         hold,
    output wire         recent,
    output wire         sram_allow,
    output wire         sram_bist_en,

    output reg          a_men,
    output reg          a_wen,
    output reg          a_ren,
    output reg  [7:0]   a_addr,
    output wire [15:0]  a_din,
    output reg          b_men,
    output reg          b_wen,
    output reg          b_ren,
    output reg  [7:0]   b_addr,
    output wire [15:0]  b_din,

    input  wire [79:0]  a_data,
    input  wire [79:0]  b_data
);

    // Mode timing
    wire seen_once;
    wire seen_twice;

    noc_tmr_reg #(
        .WIDTH(3)
    ) u_mode (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({bist_en, seen_once, bist_en && seen_once}),
        .q({seen_once, seen_twice, sram_bist_en})
    );

    // The traffic logic is held from the edge that samples bist_en high, as
    // it would be by rst_n, and leaves one edge after bist_en is sampled low
    assign hold       = bist_en || seen_once;
    assign recent     = seen_once || seen_twice;

    // Functional access stops at the edge that first samples bist_en high, so
    // the pin itself gates the SRAM enables. The top drives it from a flop.
    assign sram_allow = !bist_en && !seen_once;

    // Commands, which drive only the macros and are not reset
    reg a_bit;
    reg b_bit;

    always @(posedge clk) begin
        a_men  <= bist_a_men;
        a_wen  <= bist_a_wen;
        a_ren  <= bist_a_ren;
        a_addr <= bist_a_addr;
        a_bit  <= bist_a_data;
        b_men  <= bist_b_men;
        b_wen  <= bist_b_wen;
        b_ren  <= bist_b_ren;
        b_addr <= bist_b_addr;
        b_bit  <= bist_b_data;
    end

    assign a_din = {16{a_bit}};
    assign b_din = {16{b_bit}};

    // Expected data follows the read to the compare edge
    reg [2:0] check_a;
    reg [2:0] check_b;
    reg [2:0] expect_a;
    reg [2:0] expect_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_a  <= 3'd0;
            check_b  <= 3'd0;
            expect_a <= 3'd0;
            expect_b <= 3'd0;
        end else begin
            check_a  <= {check_a[1:0], bist_en && bist_a_men && bist_a_ren && !bist_a_wen};
            check_b  <= {check_b[1:0], bist_en && bist_b_men && bist_b_ren && !bist_b_wen};
            expect_a <= {expect_a[1:0], bist_a_data};
            expect_b <= {expect_b[1:0], bist_b_data};
        end
    end

    // Compare and sticky fail
    wire [9:0] mismatch;

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_table
            assign mismatch[2*p]   = check_a[2] && (a_data[16*p +: 16] != {16{expect_a[2]}});
            assign mismatch[2*p+1] = check_b[2] && (b_data[16*p +: 16] != {16{expect_b[2]}});
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 10'd0;
        else if (bist_en && !seen_once)
            bist_fail <= 10'd0;
        else
            bist_fail <= bist_fail | mismatch;
    end

endmodule
