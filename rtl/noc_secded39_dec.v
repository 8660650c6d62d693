// Hsiao (39,32) checker and single-error corrector
module noc_secded39_dec (
    input  wire [38:0] codeword,
    output wire [38:0] corrected,
    output wire [6:0]  syndrome,
    output wire        error_corrected,
    output wire        error_uncorrectable
);

    // Column of each data bit, bit 31 first
    localparam [32*7-1:0] COLUMNS = {
        7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
        7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
        7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
        7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
    };

    localparam [31:0] MASK_0 = 32'h44b12cb7;
    localparam [31:0] MASK_1 = 32'h8952555b;
    localparam [31:0] MASK_2 = 32'h12649a6d;
    localparam [31:0] MASK_3 = 32'h2388e38e;
    localparam [31:0] MASK_4 = 32'h3c0f03f0;
    localparam [31:0] MASK_5 = 32'hc00ffc00;
    localparam [31:0] MASK_6 = 32'hfff00000;

    wire [31:0] data = codeword[31:0];
    wire [38:0] flip;

    assign syndrome[0] = ^(data & MASK_0) ^ codeword[32];
    assign syndrome[1] = ^(data & MASK_1) ^ codeword[33];
    assign syndrome[2] = ^(data & MASK_2) ^ codeword[34];
    assign syndrome[3] = ^(data & MASK_3) ^ codeword[35];
    assign syndrome[4] = ^(data & MASK_4) ^ codeword[36];
    assign syndrome[5] = ^(data & MASK_5) ^ codeword[37];
    assign syndrome[6] = ^(data & MASK_6) ^ codeword[38];

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_data
            assign flip[i] = (syndrome == COLUMNS[7*i +: 7]);
        end
        for (i = 0; i < 7; i = i + 1) begin : g_check
            assign flip[32+i] = (syndrome == (7'd1 << i));
        end
    endgenerate

    assign corrected           = codeword ^ flip;
    assign error_corrected     = |flip;
    assign error_uncorrectable = (syndrome != 7'd0) && !(|flip);

endmodule
