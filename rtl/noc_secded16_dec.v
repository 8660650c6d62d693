// Route-table entry checker and single-error corrector
module noc_secded16_dec (
    input  wire [15:0] codeword,
    output wire [15:0] corrected,
    output wire [4:0]  syndrome,
    output wire        error_corrected,
    output wire        error_uncorrectable
);

    // Column of each data bit, bit 10 first (the valid bit takes 31)
    localparam [11*5-1:0] COLUMNS = {
        5'd31, 5'd28, 5'd26, 5'd25, 5'd22, 5'd21,
        5'd19, 5'd14, 5'd13, 5'd11, 5'd7
    };

    localparam [10:0] MASK_0 = 11'h4b7;
    localparam [10:0] MASK_1 = 11'h55b;
    localparam [10:0] MASK_2 = 11'h66d;
    localparam [10:0] MASK_3 = 11'h78e;
    localparam [10:0] MASK_4 = 11'h7f0;

    wire [10:0] data = codeword[10:0];
    wire [15:0] flip;

    assign syndrome[0] = ^(data & MASK_0) ^ codeword[11];
    assign syndrome[1] = ^(data & MASK_1) ^ codeword[12];
    assign syndrome[2] = ^(data & MASK_2) ^ codeword[13];
    assign syndrome[3] = ^(data & MASK_3) ^ codeword[14];
    assign syndrome[4] = ^(data & MASK_4) ^ codeword[15];

    genvar i;
    generate
        for (i = 0; i < 11; i = i + 1) begin : g_data
            assign flip[i] = (syndrome == COLUMNS[5*i +: 5]);
        end
        for (i = 0; i < 5; i = i + 1) begin : g_check
            assign flip[11+i] = (syndrome == (5'd1 << i));
        end
    endgenerate

    assign corrected           = codeword ^ flip;
    assign error_corrected     = |flip;
    assign error_uncorrectable = (syndrome != 5'd0) && !(|flip);

endmodule
