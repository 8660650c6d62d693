// Bitwise two-of-three majority
(* keep_hierarchy *)
module noc_vote #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] y
);

    assign y = (a & b) | (a & c) | (b & c);

endmodule
