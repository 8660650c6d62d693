// Route-table access for the top's table engine, on SRAM port B.
// A request sampled at edge t reaches the SRAM at t+1, its read data is
// registered at t+2 and acknowledged from the register loaded at t+3. A write
// in flight at t+1 is also offered to the lookup of the same table, so that a
// lookup of the same entry at that edge takes the written word.
module noc_maintenance (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_en,
    input  wire         bist_recent,

    input  wire         mnt_req,
    input  wire         mnt_we,
    input  wire [2:0]   mnt_sel,
    input  wire [7:0]   mnt_addr,
    input  wire [15:0]  mnt_wdata,
    output wire         mnt_ack,
    output reg  [15:0]  mnt_rdata,

    output wire [4:0]   sram_men,
    output wire         sram_wen,
    output wire [7:0]   sram_addr,
    output wire [15:0]  sram_din,
    input  wire [79:0]  sram_dout,
    output reg  [79:0]  sram_data,

    output wire [4:0]   write_now,
    output wire [7:0]   write_address,
    output wire [15:0]  write_data
);

    // Stage 1: request at the SRAM pins. Its data flops have no reset because
    // they only drive the macro.
    wire        s1_valid;
    wire        s1_skip;
    reg         s1_we;
    reg  [2:0]  s1_sel;
    reg  [7:0]  s1_addr;
    reg  [15:0] s1_wdata;

    noc_tmr_reg #(
        .WIDTH(2)
    ) u_stage1 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({mnt_req, bist_en || bist_recent || (mnt_sel > 3'd4)}),
        .q({s1_valid, s1_skip})
    );

    always @(posedge clk) begin
        s1_we    <= mnt_we;
        s1_sel   <= mnt_sel;
        s1_addr  <= mnt_addr;
        s1_wdata <= mnt_wdata;
    end

    // A BIST enable sampled high now still blocks the access
    wire access = s1_valid && !s1_skip && !bist_en;

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_select
            assign sram_men[p] = access && (s1_sel == p);
        end
    endgenerate

    assign sram_wen  = s1_we;
    assign sram_addr = s1_addr;
    assign sram_din  = s1_wdata;

    // Stage 2: the access just made
    wire        s2_valid;
    wire        s2_read;
    reg  [2:0]  s2_sel;
    reg  [7:0]  s2_addr;
    reg  [15:0] s2_wdata;
    wire        s2_write;

    noc_tmr_reg #(
        .WIDTH(3)
    ) u_stage2 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({s1_valid, access && !s1_we, access && s1_we}),
        .q({s2_valid, s2_read, s2_write})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_sel   <= 3'd0;
            s2_addr  <= 8'd0;
            s2_wdata <= 16'd0;
        end else begin
            s2_sel   <= s1_sel;
            s2_addr  <= s1_addr;
            s2_wdata <= s1_wdata;
        end
    end

    generate
        for (p = 0; p < 5; p = p + 1) begin : g_write
            assign write_now[p] = s2_write && (s2_sel == p);
        end
    endgenerate

    assign write_address = s2_addr;
    assign write_data    = s2_wdata;

    // Stage 3: read data straight from the macros
    wire       s3_valid;
    wire       s3_read;
    reg  [2:0] s3_sel;

    noc_tmr_reg #(
        .WIDTH(2)
    ) u_stage3 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({s2_valid, s2_read}),
        .q({s3_valid, s3_read})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_sel    <= 3'd0;
            sram_data <= 80'd0;
        end else begin
            s3_sel    <= s2_sel;
            sram_data <= sram_dout;
        end
    end

    // Stage 4: acknowledge
    noc_tmr_reg #(
        .WIDTH(1)
    ) u_stage4 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(s3_valid),
        .q(mnt_ack)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mnt_rdata <= 16'd0;
        else if (!s3_read)
            mnt_rdata <= 16'd0;
        else
            case (s3_sel)
                3'd0:    mnt_rdata <= sram_data[15:0];
                3'd1:    mnt_rdata <= sram_data[31:16];
                3'd2:    mnt_rdata <= sram_data[47:32];
                3'd3:    mnt_rdata <= sram_data[63:48];
                default: mnt_rdata <= sram_data[79:64];
            endcase
    end

endmodule
