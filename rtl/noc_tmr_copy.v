// One copy of a triplicated register
(* keep_hierarchy *)
module noc_tmr_copy #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    input  wire [WIDTH-1:0] voted,
    output reg  [WIDTH-1:0] q
);

    // Reload the voted value when idle so that an upset copy is repaired
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            q <= RESET_VALUE;
        else if (enable)
            q <= d;
        else
            q <= voted;
    end

endmodule
