// Hsiao-style (16,11) encoder for route-table entries
module noc_secded16_enc (
    input  wire [10:0] data,
    output wire [15:0] codeword
);

    localparam [10:0] MASK_0 = 11'h4b7;
    localparam [10:0] MASK_1 = 11'h55b;
    localparam [10:0] MASK_2 = 11'h66d;
    localparam [10:0] MASK_3 = 11'h78e;
    localparam [10:0] MASK_4 = 11'h7f0;

    assign codeword[10:0] = data;
    assign codeword[11]   = ^(data & MASK_0);
    assign codeword[12]   = ^(data & MASK_1);
    assign codeword[13]   = ^(data & MASK_2);
    assign codeword[14]   = ^(data & MASK_3);
    assign codeword[15]   = ^(data & MASK_4);

endmodule
