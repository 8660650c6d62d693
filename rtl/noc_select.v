// Two-way select for a late select signal
(* keep_hierarchy *)
module noc_select #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             pick_b,
    output wire [WIDTH-1:0] y
);

    assign y = pick_b ? b : a;

endmodule
