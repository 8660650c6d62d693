// Turn legality and output VC for one input and output pair
module noc_turn_table #(
    parameter INPUT  = 0,
    parameter OUTPUT = 0
) (
    input  wire pos_x,
    input  wire pos_y,
    input  wire vc,
    output wire legal,
    output wire out_vc
);

    localparam [0:0] U_TURN    = (INPUT == OUTPUT);
    localparam [0:0] MESH_TURN = (INPUT >= 3) && (OUTPUT >= 3) && (INPUT != OUTPUT);

    wire dateline = !pos_x && !pos_y && MESH_TURN;

    // At (0,0) a mesh-to-mesh turn is the dateline crossing from VC0 to VC1
    assign legal  = !U_TURN && !(dateline && vc);
    assign out_vc = vc || dateline;

endmodule
