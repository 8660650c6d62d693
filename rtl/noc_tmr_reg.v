// Triplicated register with voted output
module noc_tmr_reg #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH-1:0] copy_a;
    wire [WIDTH-1:0] copy_b;
    wire [WIDTH-1:0] copy_c;

    noc_tmr_copy #(
        .WIDTH(WIDTH),
        .RESET_VALUE(RESET_VALUE)
    ) u_copy_a (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .d(d),
        .voted(q),
        .q(copy_a)
    );

    noc_tmr_copy #(
        .WIDTH(WIDTH),
        .RESET_VALUE(RESET_VALUE)
    ) u_copy_b (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .d(d),
        .voted(q),
        .q(copy_b)
    );

    noc_tmr_copy #(
        .WIDTH(WIDTH),
        .RESET_VALUE(RESET_VALUE)
    ) u_copy_c (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .d(d),
        .voted(q),
        .q(copy_c)
    );

    noc_vote #(
        .WIDTH(WIDTH)
    ) u_vote (
        .a(copy_a),
        .b(copy_b),
        .c(copy_c),
        .y(q)
    );

endmodule
