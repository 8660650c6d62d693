// Flit storage of one input VC.
// Every entry holds a corrected 39-bit flit, its triplicated head, tail and
// poison marks, and, for a head, the corrected route-table codeword with
// triplicated ready and unusable flags. Payload and route words sit behind
// their own clock gates. Writing a flit clears the entry's ready flag, and the
// route lookup sets it two cycles later. Entries are selected one-hot.
module noc_vc_buffer #(
    parameter DEPTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,

    input  wire                   write_enable,
    input  wire [DEPTH-1:0]       write_slot,
    input  wire [38:0]            write_flit,
    input  wire [2:0]             write_marks,

    input  wire                   store_enable,
    input  wire [DEPTH-1:0]       store_slot,
    input  wire [15:0]            store_route,
    input  wire                   store_unusable,

    input  wire [DEPTH-1:0]       front_slot,
    output reg  [2:0]             front_marks,
    output reg  [15:0]            front_route,
    output reg                    front_ready,
    output reg                    front_unusable,

    input  wire [DEPTH-1:0]       read_slot,
    output reg  [38:0]            read_flit
);

    wire [39*DEPTH-1:0] flits;
    wire [3*DEPTH-1:0]  marks;
    wire [16*DEPTH-1:0] routes;
    wire [2*DEPTH-1:0]  flags;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire write_here = write_enable && write_slot[e];
            wire store_here = store_enable && store_slot[e];
            wire flit_clk;
            wire route_clk;
            reg  [38:0] flit;
            reg  [15:0] route;

            // Payload
            noc_clock_gate u_flit_gate (
                .clk(clk),
                .enable(write_here),
                .test_mode(test_mode),
                .gated_clk(flit_clk)
            );

            always @(posedge flit_clk or negedge rst_n) begin
                if (!rst_n)
                    flit <= 39'd0;
                else
                    flit <= write_flit;
            end

            noc_tmr_reg #(
                .WIDTH(3)
            ) u_marks (
                .clk(clk),
                .rst_n(rst_n),
                .enable(write_here),
                .d(write_marks),
                .q(marks[3*e +: 3])
            );

            // Route result
            noc_clock_gate u_route_gate (
                .clk(clk),
                .enable(store_here),
                .test_mode(test_mode),
                .gated_clk(route_clk)
            );

            always @(posedge route_clk or negedge rst_n) begin
                if (!rst_n)
                    route <= 16'd0;
                else
                    route <= store_route;
            end

            noc_tmr_reg #(
                .WIDTH(2)
            ) u_flags (
                .clk(clk),
                .rst_n(rst_n),
                .enable(write_here || store_here),
                .d(write_here ? 2'b00 : {1'b1, store_unusable}),
                .q(flags[2*e +: 2])
            );

            assign flits[39*e +: 39]  = flit;
            assign routes[16*e +: 16] = route;
        end
    endgenerate

    // Read ports
    integer k;
    always @(*) begin
        front_marks    = 3'd0;
        front_route    = 16'd0;
        front_ready    = 1'b0;
        front_unusable = 1'b0;
        read_flit      = 39'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            front_marks    = front_marks | (marks[3*k +: 3] & {3{front_slot[k]}});
            front_route    = front_route | (routes[16*k +: 16] & {16{front_slot[k]}});
            front_ready    = front_ready | (flags[2*k+1] && front_slot[k]);
            front_unusable = front_unusable | (flags[2*k] && front_slot[k]);
            read_flit      = read_flit | (flits[39*k +: 39] & {39{read_slot[k]}});
        end
    end

endmodule
