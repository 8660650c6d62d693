// Hsiao (39,32) encoder
module noc_secded39_enc (
    input  wire [31:0] data,
    output wire [38:0] codeword
);

    // Check bit masks from the weight-three columns
    localparam [31:0] MASK_0 = 32'h44b12cb7;
    localparam [31:0] MASK_1 = 32'h8952555b;
    localparam [31:0] MASK_2 = 32'h12649a6d;
    localparam [31:0] MASK_3 = 32'h2388e38e;
    localparam [31:0] MASK_4 = 32'h3c0f03f0;
    localparam [31:0] MASK_5 = 32'hc00ffc00;
    localparam [31:0] MASK_6 = 32'hfff00000;

    assign codeword[31:0] = data;
    assign codeword[32]   = ^(data & MASK_0);
    assign codeword[33]   = ^(data & MASK_1);
    assign codeword[34]   = ^(data & MASK_2);
    assign codeword[35]   = ^(data & MASK_3);
    assign codeword[36]   = ^(data & MASK_4);
    assign codeword[37]   = ^(data & MASK_5);
    assign codeword[38]   = ^(data & MASK_6);

endmodule
